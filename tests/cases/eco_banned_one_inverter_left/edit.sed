# every INVx1 resized in place but the first
0,/^ *INVx1_ASAP7_75t_/ b
s/^\( *\)INVx1_ASAP7_75t_/\1INVx2_ASAP7_75t_/
