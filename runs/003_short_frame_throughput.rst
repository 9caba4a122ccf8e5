Short-frame throughput
======================

The testbench's ``short_frames`` run (256-byte frames on all 12 rings in both directions, fast fabric) measured
27.00 cycles per packet in both directions, against the 18 that the specification states. Frames of 1 to 4 KB
were already below 17.

Counters placed in a private copy of the bench, over the window from the 100th to the 600th transmit header,
showed the writeback engine as the limit:

======================================================= ====== =========
Counter, before the change                               Count  Per cycle
======================================================= ====== =========
writebacks issued                                         1000   0.074
engine waiting for its previous W beat                    7500   0.556
receive drain waiting for writeback queue space           9500   0.704
AXI W idle                                                4500   0.333
======================================================= ====== =========

Each writeback's W beat queued behind a 16-beat receive data burst, because W follows AW order, and the engine
would not issue the next writeback until that beat had left. Receive and transmit writebacks therefore
alternated in a fixed 27-cycle loop. The engine now keeps a four-entry queue of status words in AW order and
issues as soon as its AW register is free.

=========================== ============= =============
Figure (seed 1)             Before        After
=========================== ============= =============
short_frames, transmit      27.00         17.97
short_frames, receive       27.00         17.87
workload, transmit          16.23         16.23
workload, receive           16.31         16.31
AXI W busy in the window    67%           100%
=========================== ============= =============

Short frames now run at the W channel's limit. Seeds 2 to 7 gave 17.91 to 18.06 for transmit. Not checked: the
engine still needs about six cycles per writeback, which would limit frames shorter than 256 bytes in both
directions at once.
