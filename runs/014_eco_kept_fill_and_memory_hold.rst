ECO with the frozen fill kept and 20 ps of hold at the memories
===============================================================

Run 19 is a series of ECO builds (``make eco``) on the frozen routed database of runs 17 and 18, each judged by
the ECO's own checks, and the last one by the sign-off's ``frozen``, ``equiv``, ``slack`` and ``electrical``
checks of ``signoff/hia_eco.toml`` (``--only``, ``-j 8``). The frozen layout was not rebuilt: its build was copied
from the release run's folder, and make found every stage's inputs unchanged and only streamed the GDS again.

Fill
----

The 1.0 ECO took out all 329,264 fill cells before legalizing the replaced inverters and filled again after
routing, so 45,092 fill cells came back at another place or with another master. The ECO still lifts the fill
before legalization, because the core is full of cells and fill and a locked fill would leave no site free.
After routing, each frozen fill cell now goes back under its own name where no cell of the ECO covers any of
its sites, and the filler fills only the gaps that are left, under names of its own (``ECO_FILLER_*``).

.. code-block:: text

   class       start   banned    legal  unmoved    moved  resized  removed    added    share
   logic       68233    11456    56777    56349      428      195        0     1246    99.2%
   taps         4191        0     4191     4191        0        0        0        0   100.0%
   fill       329264        0   329264   311904        -        -    17360    10993    94.7%
   all        401697    11456   390241   372453      428      195    17360    12239    95.4%
   PASS unmoved/logic 99.2% of 56777 legal logic cells unmoved in build/eco/final.def (at least 90%)
   PASS unmoved/all   95.4% of all 390241 legal instances unmoved, fill and taps included (at least 90%)
   PASS unmoved/taps  4191 of 4191 tap cells unmoved (all of them)

The check now holds both shares to 90% and every tap cell in place. ``make eco-release-1-0`` rebuilds the 1.0
ECO from the scripts of commit ``da5e210`` on the same frozen database, and its DEF came out byte for byte the
1.0 ECO's. On it the check fails the second bar, as it must:

.. code-block:: text

   PASS unmoved/logic 99.6% of 56777 legal logic cells unmoved in build/eco_1_0/final.def (at least 90%)
   FAIL unmoved/all   88.4% of all 390241 legal instances unmoved, fill and taps included (at least 90%)

A new bad case moves one tap cell by a site and fails ``unmoved/taps``; the case with every other row shifted
now fails both shares.

Hold at the memories
--------------------

``make check-eco-memory-hold`` times every memory input at FF in one session with only the FF corner loaded,
in both modes, on parasitics extracted by the ECO's rules. Of the 1,256 memory inputs, 744 have a hold check and
512 (write masks) are driven by tie cells, which the check requires of every pin without a check. On the frozen
layout, as signed off, it reads the sign-off's worst hold path.

=========================================== =========== ======================= ==========================
Build                                       Worst, FF   Inputs under 20 ps      Note
=========================================== =========== ======================= ==========================
``hia``, frozen, installed kit              +7.5 ps     90 of 744, both modes   bad case of the check
1.0 ECO, updated kit                        +9.2 ps     101 of 744, both modes
repair to 26 ps on estimates                +17.2 ps    4                       fill kept from here on
repair to 34 ps on estimates                +15.2 ps    2
the same with a second repair pass          +13.5 ps    3                       pass taken out again
hold stage on the routed database           +27.0 ps    0                       frozen check failed
the same with the clock tree locked         +26.9 ps    0                       final
=========================================== =========== ======================= ==========================

The repair takes the memories to a wider margin through extra hold uncertainty on their clock pins, set in the
repair session only. That cleared the memories on global-route estimates, but extraction took up to 10 ps off a
few inputs. The worst was ``waddr_in[4]`` of ``u_rx_path/u_stage_b0_hi``, driven by one ``INVx4`` into four
memories: 25.3 ps on estimates after the repair and 15.2 ps extracted, from a faster launch clock, a shorter
wire delay and a faster inverter. A second repair pass on the new global routes found one endpoint and made the
memories worse, so it was taken out. A new stage, ``hold``, now extracts the routed layout with the updated
rules and puts one ``BUFx2_ASAP7_75t_R`` in front of each memory input still under 24 ps:

.. code-block:: text

   memory input u_rx_path/u_stage_b0_hi/u_macro/waddr_in[4] at 18.6 ps: hold buffer memory_hold10443
   memory input u_rx_path/u_stage_b1_hi/u_macro/waddr_in[4] at 18.7 ps: hold buffer memory_hold10445
   memory input u_rx_path/u_stage_b1_lo/u_macro/waddr_in[4] at 10.2 ps: hold buffer memory_hold10447
   router violations after the memory hold buffers: 0
   PASS hold/func          fast: worst 26.9 ps at u_rx_path/u_stage_b0_lo/u_macro/waddr_in[5], 0 of 744 pins under 20 ps
   PASS hold/shift         fast: worst 26.9 ps at u_rx_path/u_stage_b0_lo/u_macro/waddr_in[5], 0 of 744 pins under 20 ps

The stage reads the slack with both corners loaded, each with its own SPEF, and its figures differ from the
check's single-corner session by a few ps (10.2 against 15.2 ps at the worst input in the build before). The
check's session is the one that judges.

A miss, and its fix
-------------------

With the wider margin, the sign-off's ``frozen`` check failed one clock tree item:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 141 s
           fail clock_tree: 1 changes: clkbuf_5_10__f_clk (was BUFx8_ASAP7_75t_SL on clkbuf_leaf_9_clk.Y at
           93.636 11.88 R0, is BUFx8_ASAP7_75t_SL on clkbuf_leaf_9_clk.Y at 93.582 11.88 R0)

The resizer legalizes its new buffers as it goes, and 342 cells that it did not resize moved by a site or two
during the repair, this tree buffer among them. The repair now locks the 1,056 drivers of clock nets and frees
them afterwards. On that build:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 94 s
   PASS  frozen       6 of 6 items passed, 151 s
   PASS  electrical   13 of 13 items passed, 269 s
   PASS  slack        39 of 39 items passed, 272 s
   figures: period_ns=0.943 setup_slack_ns=0.056359 hold_slack_ns=0.008546

=============================== ================== ================== ================================
Figure                          1.0 ECO, run 15    ECO, run 19        Note
=============================== ================== ================== ================================
Setup, SS                       +56.2 ps           +56.4 ps           sign-off ``slack``
Hold, FF                        +9.2 ps            +8.5 ps            sign-off ``slack``
Worst memory input hold, FF     +9.2 ps            +26.9 ps           ``make check-eco-memory-hold``
Legal logic cells unmoved       99.6%              99.2%
All legal instances unmoved     88.4%              95.4%              fill and taps included
Hold buffers added              358                1,246              three of them in the hold stage
=============================== ================== ================== ================================

The overall hold slack at FF fell by 0.7 ps. Its worst path does not end at a memory, and it stays under 10 ps
as in 1.0. The final build's stages took 8 s (swap), 47 s (repair), 37 s (route), 23 s (hold) and 17 s (finish) at
four threads. The whole sign-off of this ECO is run 20.

The builds of this run were made on a machine that was later replaced, and their logs went with it. Run 20
rebuilt the final build from committed files on the new machine and repeated every figure and log line quoted
here for it (the unmoved table, the three hold buffers, both memory hold verdicts and the sign-off's slack).
