Runs
====

One line for each run that decided something. Slack figures are at the SS corner with 5% derates and the
clock uncertainty. Records of the runs are beside this table.

=== ================================= ============== ======== ========= ======== ======== ====== ========== ==============
No. Run                               Stage reached  WNS (ps) TNS (ps)  Hold(ps) Overflow DRC    Area (um2) Record
=== ================================= ============== ======== ========= ======== ======== ====== ========== ==============
1   first synthesis, RINGS 16 and 12  synthesis      \-       \-        \-       \-       \-     9,368      001
2   placement, RINGS 16               detail place   +0.6     0         -6.5     \-       \-     12,571     002
3   placement, RINGS 12               detail place   +96.4    0         -6.6     \-       \-     11,054     002
4   short frames, writeback queue     bench          \-       \-        \-       \-       \-     \-         003
5   route, macros off the M4 tracks   global route   +81.9    0         +12.0    0        \-     \-         004
6   route, macros on the tracks       GDS            +93.1    0         +9.7     0        0      \-         004
7   whole sign-off of run 6           sign-off       +96.4    0         +9.3     0        278    11,724     005
8   grid through M7, slew repair      sign-off, part +53.9    0         +8.0     0        0      \-         006
=== ================================= ============== ======== ========= ======== ======== ====== ========== ==============
