Integration notes
=================

The strip ``icache`` is placed once in each shader cluster, between the two
core pairs. Clients 0 and 1 connect on its north edge and clients 2 and 3 on
its south edge, the L2 on its east edge, and the fabric's AHB-Lite bus,
clocks, resets and scan on its west edge. It is delivered as a hardened block
that contains four hardened bank partitions. Its ports, registers and
protocols are specified in *Bismuthglance-IC interface*. This document states
what the chip and the neighbouring blocks must provide.

Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Planned
     - Current floorplan
   * - Die
     - 590 x 114 um
     - 638.928 x 128.250 um
   * - Signal layers
     - M1 to M7
     - M1 to M7
   * - Power mesh
     - M8 and M9
     - M8 and M9

The die in the table comes from the current floorplan
(runs/place-07-reset-stages.rst), which is taller than planned because the
east-west buses need 12.69 and 14.85 um bands along the banks. It may change
until the layout is signed off. The chip must not route over the strip on M1
to M9. Its supply comes from bumps directly above it (see Power).

Clocking
--------

``clk`` (941 ps) and ``ahb_hclk`` (2.5 ns) are asynchronous to each other and
enter at the west edge. The strip's budgets allow 30 ps of setup and 10 ps of
hold uncertainty for jitter and the source's skew. In scan shift both clocks
run at 10 ns.

The client and L2 port budgets count from the mean arrival of ``clk`` at the
strip's registers, which the strip declares for each corner. The strip's
constraints apply every port delay against that arrival
(``at_mean_arrival`` in the SDC), not against the ideal clock at the port.
The cores' fetch interfaces and the L2's port registers must be clocked with
the same arrival, within 25 ps at each corner. Any larger difference is taken
from the neighbour's own share of the period, never from the strip's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Corner
     - Target arrival
     - Declared arrival
     - Tolerance
   * - SS, 0.63 V, 100 C
     - about 530 ps
     - to be entered
     - 25 ps
   * - FF, 0.77 V, 0 C
     - about 380 ps
     - to be entered
     - 25 ps

The targets follow the top's first clock tree, which balances the top's
registers to the banks' flip-flops at about 530 ps at SS (estimates on
placement wires). The declared arrivals are the strip's measured mean arrivals
from the clock table of the signed-off layout, and replace the targets when it
is delivered.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Neighbour ports
     - Strip's outside budget
     - Neighbour's share
   * - Core into ``clN_req_*``, ``clN_ret_credit``
     - 375 ps
     - launch and wire within 375 ps
   * - Core from ``clN_req_ready``, ``clN_ret_*``
     - 420 ps
     - wire and capture within 420 ps
   * - L2 into and from ``l2_*``
     - 515 ps each way
     - within 515 ps
   * - Fabric into and from ``ahb_*``
     - 1.1 ns of ``ahb_hclk``
     - within 1.1 ns

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each
output (10 fF on the L2 outputs).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Minimum low time
     - Also resets
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``ahb_hclk`` cycles
     - The cores' fetch interfaces and the L2 port
   * - ``ahb_hresetn``
     - 4 ``ahb_hclk`` cycles and 4 ``clk`` cycles
     - The fabric's masters of the strip

Both clocks must run while either reset is low. The resets may be asserted
asynchronously, and asserted and released in any order.

``rst_n`` must reset the cores' fetch interfaces and the L2 port along with
the strip. The L2 then drops every outstanding miss of the strip and sends no
fill beat until it receives a new miss request. A core drops its fetches in
flight, since they are never returned.

After ``rst_n`` rises, client ready rises within 48 ``clk`` cycles, once the
banks have cleared their tags. AHB accesses get an ERROR response while the
cache domain is in reset and are served again from the fifth ``ahb_hclk`` edge
after ``rst_n`` rises. Software should wait for *init done* in STATUS before
it sends a command.

After ``ahb_hresetn`` rises, the fabric must start no access to the strip
before the fourth ``ahb_hclk`` edge.

Credit initialisation
---------------------

The strip's credit counters are zero after ``rst_n``. Each core must grant its
initial credits only after it first sees ``clN_req_ready`` high after the
reset, and may then grant them on consecutive cycles, one for each cycle of
``clN_ret_credit``. Credits granted earlier are ignored. A core may hold at most
16 credits with the strip, one for each free slot of its fetch buffer, and
returns one credit for each slot it frees.

For the full rate of one 32-byte return per cycle, a core must keep at least
ten credits in circulation, because a credit spent on a fetch becomes usable
again about ten cycles later when the core returns it in the cycle after the
block arrives. With fewer, the rate falls in proportion.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Ports
     - Clock
     - Chain
   * - ``scan_in[4b+3:4b]``, ``scan_out[4b+3:4b]``
     - ``clk``
     - Four chains through bank *b* (*b* = 0 to 3)
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - ``clk``
     - Top level, cache domain
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``ahb_hclk``
     - Top level, fabric domain

In shift mode ``scan_en`` and ``test_mode`` are held at 1 and both clocks run
at 10 ns. ``scan_en`` also opens every clock gate, and ``test_mode`` makes the
reset synchronizers follow the raw reset ports. Every chain inverts the shifted
data, because ASAP7's scan flip-flops have only an inverted output. In
functional operation both controls must be held at 0.

The chains are stitched by placement, and each bank's chains again along
its clock tree's leaves, so their lengths are fixed only with the delivered
netlist. The bank's four chains hold 1,090 flip-flops each
(runs/bank-02-leaf-chains.rst). The top's chains 16 to 20 follow the top's
final netlist, which does not exist yet.

Power
-----

The strip has one supply pair, 0.7 V nominal (0.63 V at SS, 0.77 V at FF).
The chip must place each rail's bumps at a 50 um pitch over the strip, each on
a 16 um pad joined to the strip's M9 straps. The strip's static IR drop is
held to 3% of the supply, 2% in the top's mesh and 1% in each bank's grid.
The top's share is checked with every bank's own power drawn at the bank's
supply pins, so the current of the whole strip passes through the top's mesh
in that check. The first sign-off run of the routed top computed no drop,
because its configuration had no feed points, which are listed since.

The SRAM power below is assumed, not measured, and rests on the abstract
SRAM views.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - SRAMs (est.)
     - Cells and clock
     - Total
   * - Each bank
     - 20 mW
     - 5.7 mW
     - 43.8 mW
   * - Top level
     - 21 mW
     - not separated
     - 51.0 mW
   * - Strip
     - 101 mW
     - not separated
     - 226.3 mW

The bank's figures come from its sign-off run on the routed bank with the
activity of the sustained bank-disjoint hit workload of the testbench
(runs/bank-03-packed-client.rst), which reads 38.2 mW for the bank's six SRAMs
at the Liberty's typical view. The strip's figure is the first sign-off run
of the routed top, before its ECO stage (runs/top-be-02-first-route.rst),
with each bank counted at its own 43.8 mW, and the top level's is that figure
less the four banks.

Hand-off views
--------------

Each level, the top ``icache`` and the bank ``icache_bank``, is handed over
with the views below. ``make handoff`` builds them from a clean checkout and
collects them in ``build/handoff`` with a list of checksums. The kit has one
RC set, so each level has one extracted SPEF, which is read at every corner.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - Final layout
   * - LEF
     - Abstract with signal pins, routing obstructions and supply pins, on M9
       for the top and on M5 for the bank
   * - Liberty
     - Timing view at SS, TT and FF, each written alone from constraints
       without a driving cell on the clock port
   * - Netlist
     - Final Verilog netlist with scan
   * - SPEF
     - Extracted parasitics of the final layout
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes
   * - Budgets
     - The bank's port budgets and the strip's port budgets with the
       declared clock arrivals
   * - Clock table
     - Insertion delay, skew, declared against achieved bank latency, and
       hold-buffer area for each instance at SS and FF
   * - SRAM power
     - The assumed power of each SRAM macro, as given under Power

Figures that rest on the abstract SRAM views (their timing, sizes and power)
are marked as estimates in every view and table that carries them.
