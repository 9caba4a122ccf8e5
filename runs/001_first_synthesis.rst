First synthesis and the ring count
==================================

The first synthesis of the complete RTL was run with ``make synth`` at ``RINGS`` = 16 and, from a copy of the
RTL with only the parameter changed, at ``RINGS`` = 12. Both used the same script, constraints and slow-corner
libraries. Counts are from the project's cell count script.

======================= ========== ========== =========
Unit                    RINGS = 16 RINGS = 12 Plan
======================= ========== ========== =========
Ring manager            18,780     15,261     16,000
Prefetcher              7,775      6,311      6,000
Transmit segmenter      16,191     14,256     11,000
Receive path            19,183     17,426     15,000
Arbiter                 2,219      2,120      4,000
APB bridge and resets   2,009      1,836      1,000
Total cells             66,157     57,210     50,000
Flip-flops              21,903     18,843     12,000
Cell area (um2)         10,921     9,368      7,700
SLVT share              1.3%       1.1%       32% at most
======================= ========== ========== =========

Within the allowed range of 12 to 16, 12 rings come nearest the planned 50,000 cells, so ``RINGS`` was set to
12. The testbench reads the ring count from CONFIG, and all its runs were repeated at 12: the workload gave 16.23
cycles per transmit packet and 16.31 per receive packet, against 16.32 and 16.34 at 16 rings, so throughput is
unchanged.

The design is still 14% above the plan at 12 rings. Most of the difference is flip-flops: the receive path's
per-ring partial beats (128 bits each), the transmit segmenter's per-ring leftover bytes and descriptor state,
and the ring manager's per-ring pointers. No function was removed to reach a size.

Synthesis met 943 ps in its own layout estimate with a few picoseconds to spare. Placement timing is in the
following records.
