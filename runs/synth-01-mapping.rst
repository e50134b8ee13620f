Synthesis 01: cell mapping and threshold flavours
=================================================

The first synthesis of the bank (RTL of 07:07, before any timing fix) was
mapped four ways and each netlist was placed quickly with buffering, to choose
the mapping before the flow was built on it. Timing is at the SS corner,
0.941 ns, ideal clocks, placement parasitics.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - SLVT
     - WNS (ps)
     - TNS (ns)
   * - LVT and RVT, plain mapping
     - 15,996
     - 0%
     - -182
     - -40.3
   * - LVT, RVT and SLVT, plain mapping
     - 16,016
     - 16.0%
     - -63
     - -0.95
   * - LVT and RVT, delay script
     - 14,900
     - 0%
     - -167
     - -90.8
   * - LVT, RVT and SLVT, delay script (chosen)
     - 14,900
     - 12.8%
     - -62
     - -0.66

Without SLVT no mapping came within 160 ps of the period, so SLVT is allowed
in the mapper. The delay-oriented ABC script gave the fewest cells and the
best TNS and leaves about ten points of the 25% SLVT cap for repair and the
clock tree. Flip-flops and clock gates stay LVT. The remaining -62 ps were
RTL paths (fill controls into the tracker, data parity into the valid bits),
which went back to the RTL.

The first synthesis then gave these counts with the chosen script:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Clock gates
     - Area (um2, SRAMs included)
     - SLVT
   * - ``icache_bank``
     - 14,801
     - 3,463
     - 36
     - 5,102.5
     - 14.7%
   * - ``icache``
     - 34,213
     - 7,340
     - 124
     - 9,411.6
     - 12.7%

The bank is about 14,800 cells against the plan's estimate of 22,000 and
nothing was added to reach it. The top is about 1.9 times the plan's 18,000
cells. Most of the excess is the patch table (two copies of 16 entries of 77
match bits and their comparators), the 315-bit egress paths and about 5,900
inverters, which appear because the scan flip-flop has only an inverted
output. The top stays under its ceiling of 36,000 cells.
