# the tree builder of laypnr trades skew for slack unless -max_skew bounds it
set clock_tree_options [list -max_skew $clock_max_skew]
