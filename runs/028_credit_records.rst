Credit records, closing packets and the receive queue
=====================================================

Four faults were found at the ports of release 1.3 (design review, rows D14 to D17). A receive ring enabled
again with its HopID granted a second credit while the switch still held the first, so a switch that sent on
every credit it held lost its second packet in RX_OVERRUN. A transmit ring's enable cleared its credit count,
and a credit that came back while the ring was disabled was dropped, so a ring that held its path's whole room
never sent again. A frame cut short by a failed read or a disable never sent EOF_PDF, and the receiver joined
the next frame to it. Receive of one-packet frames slowed to (L + 29) / 4 cycles per packet with write
responses after L cycles, because four closed buffers waited for their B responses.

The fixes are credit records for each direction, one per ring (``hia_ring_mgr_credit`` on transmit,
``hia_rx_grant`` on receive), a closing packet with EOF_PDF and Length 1 for a frame cut short, and a receive
writeback queue of eight. A review of the new design by reading and by a simulation of the transmit credit unit
alone then showed R6 to R8, which were fixed before the recorded run: an enable took a record of an idle HopID
while records that never held one were left, a walk over the records could restart and delay a second enable,
and the count at 255 lost or miscounted a credit that met a take or a restore.

A second testbench, ``hia_tb_extra``, checks the new rules at the ports. On release 1.3's RTL each of its runs
fails at the first broken rule:

.. code-block:: text

   BENCH FAIL switch holds 2 receive credits under HopID 123, staging takes one (cycle 405)
   BENCH FAIL transmit ring 0 STATUS.CREDIT 0 after a disable and an enable, expected 8 (cycle 783)
   BENCH FAIL transmit packet 1 on HopID 301 has Length 256 and PDF 2, expected the closing packet (Length 1, PDF a) (cycle 1148)
   FIGURE rx_slow_write_packet_cycles_L60 22.00
   FIGURE rx_slow_write_packet_cycles_L96 31.00

The locked testbench's switch forgets the receive credit of an idle ring's HopID and waits for a new one at
the next enable, and its reference model expects no closing packet, so three of its runs fail on the new RTL.
The sign-off's function checks at ``2641144`` read:

.. code-block:: text

   OPEN  bench        13 of 16 items passed, 257 s
           fail run/test=registers: BENCH FAIL traffic did not complete within 40000 cycles (cycle 85989, ...)
           fail run/test=errors: BENCH FAIL transmit ring 0 frame 2 packet 0: pdf 4 length 1, expected pdf 0 length 256 ...
           fail run/test=disable: BENCH FAIL transmit ring 3 frame 0 packet 0: pdf 6 length 1, expected pdf 4 length 256 ...
   OPEN  coverage     1 of 2 items passed, 204 s
   OPEN  mutants      0 of 1 items passed, 320 s
           error run: with no mutant on, run test=registers of hia_tb does not pass on the RTL as Yosys reads it ...

The same three runs fail at 16 rings and at 833 ps, and on both netlists in the gate-level check (18 of 24
items). They stand in ``signoff/pending`` with the coverage and mutant checks, which need every run to pass.

Run 37 built every level's layout from ``2641144``, before the fixes of R6 to R8, to judge the new RTL at
routing. Every level met its period with the flow's repair alone:

======================================== ================ ================ ==========================================
Figure                                   Release 1.3      Run 37           Source
======================================== ================ ================ ==========================================
Synthesized cells, ``hia``               57,882           61,032           synthesis report
Flip-flops, ``hia``                      18,975           19,604           synthesis report
Starting utilization, ``hia``            54.1%            57.3%            floorplan check (54 +-2)
Setup / hold, ``hia``, flow's report     +65.6 / +7.5 ps  +66.0 / +8.2 ps  flow's final report, SS and FF
Setup / hold, ``hia_eco``, flow's report +56.4 / +8.5 ps  +56.6 / +9.5 ps  the same
Setup / hold, ``hia_fast``               +69.0 / +10.4 ps +39.5 / +6.2 ps  sign-off ``slack``
Setup / hold, ``hia16``                  +69.6 / +9.0 ps  +42.1 / +10.5 ps sign-off ``slack``
Locked runs passing                      12 of 12         9 of 12          sign-off ``bench``
Second testbench runs passing            0 of 5           5 of 5           sign-off ``bench`` (extra bench)
======================================== ================ ================ ==========================================

Release 1.3's slack figures are the whole sign-offs of run 35, and its ``hia`` and ``hia_eco`` figures in the
table are the same sign-off's, not the flow's report. The starting utilization is outside the floorplan
check's band of 54 +-2 at every level (57.7% for ``hia_fast`` and 57.5% for ``hia16`` in CI), because the
outline stays as fixed at freeze. It stands in ``signoff/pending`` as a miss of the project's own check.

Not checked here: the records when every record holds a HopID, a HopID moved to a ring while the ring that held
it is still busy, and the meeting of a returned credit and a take at a count of 255 in one cycle, which the
ports do not show. The run's layouts were not signed off whole.
