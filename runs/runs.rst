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
9   M6 and M7 straps over memories    sign-off, part +74.7    0         +7.7     0        0      \-         007
10  scan enable groups by place       sign-off, part +60.9    0         +8.4     0        \-     \-         007
11  whole sign-off of run 10          sign-off       +65.6    0         +7.5     0        0      11,773     008
12  drc, second draw of windows       sign-off, drc  \-       \-        \-       \-       0      \-         008
13  frozen layout on the updated kit  sign-off, part +60.0    0         +9.6     \-       \-     \-         009
14  clean make signoff, outline goal  sign-off       +65.6    0         +7.5     0        0      11,773     010
15  ECO, first build                  sign-off       +56.2    0         +9.2     0        0      11,971     011
16  record and release in one run     refused        \-       \-        \-       \-       \-     \-         012
17  both levels, recorded             sign-off       +65.6    0         +7.5     0        0      11,773     012
18  release 1.0, both levels          sign-off       +65.6    0         +7.5     0        0      11,773     013
19  ECO, frozen fill, memory hold     sign-off, part +56.4    0         +8.5     0        0      \-         014
20  both levels, recorded, 1.1        sign-off       +65.6    0         +7.5     0        0      11,773     015
21  release 1.1, both levels          sign-off       +65.6    0         +7.5     0        0      11,773     016
22  hia_fast trial at 833 ps          detail place   +11.4    0         +29.8    \-       \-     11,395     017
23  hia_fast, the flow as it stands   sign-off, part +34.7    0         +1.3     0        \-     \-         018
24  hia_fast, memory hold in repair   GDS            +33.7    0         +9.8     0        0      \-         018
25  hia_fast, scan enable sizes kept  GDS            +70.6    0         +10.8    0        0      \-         018
26  whole sign-off of hia_fast        sign-off       +69.0    0         +10.4    0        0      11,986     019
27  three levels, recorded, 1.2       sign-off       +69.0    0         +10.4    0        0      11,986     020
28  release 1.2, three levels         sign-off       +69.0    0         +10.4    0        0      11,986     021
29  hia16 trial, 16 rings, 438 rows   detail place   +58.1    0         +29.8    \-       \-     13,206     022
30  hia16 first full pass             sign-off       +78.0    0         +3.9     0        0      13,942     023
31  hia16, port registers' hold 20 ps sign-off, part +69.6    0         +9.0     0        \-     \-         024
32  make signoff, four levels         sign-off       +69.6    0         +9.0     0        0      13,957     025
33  four levels, recorded, cut off    sign-off, part \-       \-        \-       \-       \-     \-         \-
34  four levels, recorded, cut off    not known      \-       \-        \-       \-       \-     \-         \-
35  four levels, recorded, 1.3        sign-off       +69.6    0         +9.0     0        0      13,957     026
36  release 1.3, four levels          sign-off       +69.6    0         +9.0     0        0      13,957     027
37  four layouts, credit records      sign-off, part +39.5    0         +6.2     0        \-     \-         028
38  four levels, recorded, credits    sign-off       +82.4    0         +0.3     0        0      12,258     029
39  three layouts, HopID records      route          +55.6    0         +1.1     0        \-     \-         030
40  four levels, recorded, HopIDs     sign-off       +61.6    0         +4.8     0        0      12,169     031
41  three layouts, clock gates        route          +55.3    0         +7.2     0        \-     \-         032
42  four levels, recorded, failed     sign-off       +98.5    0         +8.4     0        0      11,732     033
43  four levels, recorded, cut off    sign-off, part +61.8    0         +10.1    0        0      11,753     034
44  four levels, recorded, gates      sign-off       +87.7    0         +7.4     0        0      11,749     035
45  three layouts, memory bands       sign-off, part +78.4    0         +10.1    0        \-     \-         036
46  four levels, recorded, bands      sign-off       +76.5    0         +4.5     0        0      11,736     037
=== ================================= ============== ======== ========= ======== ======== ====== ========== ==============

The rows of runs 17 and 18 give the figures of ``hia``; those of ``hia_eco`` in the same runs equal run 15's.
The rows of runs 20 and 21 give ``hia``; their ``hia_eco`` figures equal run 19's.
Runs 22 to 26 are the speed grade ``hia_fast`` at 833 ps on the updated kit. Run 22's slack is the placement
report's with ideal clocks, and runs 24 and 25 give the flow's own extracted report. The rows of runs 27 and 28
give ``hia_fast``; their ``hia`` and ``hia_eco`` figures equal run 20's.
Runs 29 and 30 are the sixteen-ring derivative ``hia16`` at 943 ps on the updated kit. Run 29's slack is the
placement report's with ideal clocks. Run 30's whole sign-off passed every check but ``record``, which has no
row for the derivative yet. Run 31 ran the sign-off's ``slack`` check alone.
Run 32's row gives ``hia16``; its ``hia``, ``hia_eco`` and ``hia_fast`` figures equal run 27's.
Runs 33 and 34 were ``SIGNOFF_RECORD=1 make signoff`` on clean clones of ``13b3fb0`` and ``68ecb8c``. Each
was cut off when its machine was shut down, run 33 during the whole sign-off of ``hia16`` after the three
earlier levels had passed theirs, run 34 at a stage not known, and their logs and build folders were lost with
the machines. Neither wrote the record. Run 35 repeated run 34 at the same commit.
Run 35's and run 36's rows give ``hia16``; their ``hia``, ``hia_eco`` and ``hia_fast`` figures equal run 27's.
Run 37's row gives the sign-off's ``slack`` of ``hia_fast``, the tightest level, on layouts of ``2641144``.
Run 38's row gives ``hia``; the figures of the other levels are in its record.
Run 39's row gives the flow's final report of ``hia``; those of ``hia_fast`` and ``hia16`` are in its record.
Run 40's row gives ``hia``; the figures of the other levels are in its record.
Run 41's row gives the flow's final report of ``hia``, second variant; the other levels and the first variant
are in its record.
Run 42's row gives ``hia``, which failed ``electrical``; the other levels are in its record.
Run 43's row gives ``hia``; it was stopped before the whole runs of ``hia_fast`` and ``hia16``.
Run 44's row gives ``hia``; the figures of the other levels are in its record.
Run 45's row gives the sign-off's ``slack`` of ``hia16``'s first variant; the other levels and the second
variant are in its record.
Run 46's row gives ``hia``; the figures of the other levels are in its record.

Run 10's slack figures are the flow's own report after routing. Sign-off passed electrical and slack on that
layout, and the run was stopped during its clocks check, before it printed figures, to start run 11, the whole
sign-off of the same layout.
