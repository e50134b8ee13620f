Integration notes
=================

The strip ``icache`` is placed once in each shader cluster, between the two
core pairs. It is delivered as a hardened block that contains four hardened
bank partitions (``icache_bank``, instances ``u_bank0`` to ``u_bank3``) around
a spine of shared logic. Clients 0 and 1 connect on its north edge, clients 2
and 3 on its south edge, the L2 on its east edge, and the fabric's AHB-Lite
bus, clocks, resets and scan on its west edge. Its ports, registers and
protocols are specified in *Bismuthglance-IC interface*. This document states
what the chip and the neighbouring blocks must provide, and what the strip
delivers.

Outline and layers
------------------

The outline is 70,000 um\ :sup:`2`, 4.1% over the 67,240 um\ :sup:`2` that
53% flat utilization gives the frozen design, because the strip did not
route at that figure (*Bismuthglance-IC specification*, section Floorplan).
Its height is the bank's height and two routing bands, and the spine takes
the width that the ends, banks and channels leave, rounded down to whole
0.432 um steps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Die
     - 605.664 x 115.560 um, 69,991 um\ :sup:`2`
   * - Core
     - 603.504 x 113.400 um, with a margin of 1.080 um round it
   * - Bank outline
     - 100.872 x 85.860 um
   * - South band, below the banks
     - 12.690 um (47 rows of 0.27 um)
   * - North band, above the banks
     - 14.850 um (55 rows)
   * - Core height
     - 85.860 + 12.690 + 14.850 = 113.400 um

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Region, west to east
     - Width
     - Contents
   * - West end
     - 10.800 um
     - AHB slave, synchronizers, reset stages, clock entry
   * - ``u_bank0``, channel, ``u_bank1``, channel
     - 2 x (100.872 + 6.048) um
     - Banks placed MY
   * - Spine
     - 152.064 um
     - Ingress, classify, crossbars, sequencer, registers and the line-SRAM
       server with its three SRAMs
   * - Channel, ``u_bank2``, channel, ``u_bank3``
     - 2 x (6.048 + 100.872) um
     - Banks placed R0
   * - East end
     - 12.960 um
     - L2 request slots and arbiter, outstanding bits, fill port and fill
       register
   * - Core width
     - 603.504 um
     - 10.800 + 4 x 100.872 + 4 x 6.048 + 152.064 + 12.960 um

The banks stand between the bands, from y = 13.770 to 99.630 um. The top
routes signals on M1 to M7 and each bank on M1 to M5. M8 and M9 carry the
strip's power mesh. The chip must not route over the strip on any layer,
and the abstract blocks M1 to M9 over the whole outline.

Pins
----

Pins are placed by the floorplan on the routing tracks of their layer and
spread evenly over their span, the north and south rows clear of the M5 supply
straps. Each is 0.4 um deep from the die edge. The spans below are those of
the placement at the current outline (top-be-06-wide-spine), measured from the die's
south-west corner. Within one client's span the bits of its buses are
interleaved by index, single-bit ports first, so bit *n* of all that client's
buses lies in one group.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 10 28

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span
   * - North
     - M5
     - ``cl0_*``
     - 383
     - x = 225.804 to 301.692 um
   * - North
     - M5
     - ``cl1_*``
     - 383
     - x = 301.836 to 377.724 um
   * - South
     - M5
     - ``cl2_*``
     - 383
     - x = 225.804 to 301.692 um
   * - South
     - M5
     - ``cl3_*``
     - 383
     - x = 301.836 to 377.724 um
   * - East
     - M4
     - ``l2_req_*`` (miss request and its ready)
     - 66
     - y = 1.500 to 57.084 um
   * - East
     - M4
     - ``l2_fill_*``
     - 262
     - y = 58.188 to 114.348 um
   * - West
     - M4
     - ``ahb_*`` (``ahb_hclk`` and ``ahb_hresetn`` among them),
       ``scan_en``, ``test_mode``
     - 90
     - y = 1.404 to 57.180 um
   * - West
     - M4
     - ``clk``
     - 1
     - y = 57.804 um
   * - West
     - M4
     - ``rst_n``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - 43
     - y = 58.716 to 113.820 um

The client pins lie over the spine (x = 225.720 to 377.784 um), each client on
one half, so the cores' fetch buses meet the strip between ``u_bank1`` and
``u_bank2``. The L2 request pins take the south half of the east edge, because
the miss requests leave the banks on their south edges, and the fill pins the
north half. The exact shapes are in the abstract.

Clocking
--------

``clk`` (941 ps) and ``ahb_hclk`` (2.5 ns) are asynchronous to each other and
enter at the west edge. The strip's budgets allow 30 ps of setup and 10 ps of
hold uncertainty for jitter and the source's skew. In scan shift both clocks
run at 10 ns.

The cache clock runs from its port along the strip's centreline to the spine's
centre and from there by an H-tree to each bank's clock pin. The top's
registers hang on leaf trees from the same tree. The fabric clock has a
separate small tree in the west end.

Declared bank latency
~~~~~~~~~~~~~~~~~~~~~

Each bank is hardened against a declared clock latency from the strip's
``clk`` port to the bank's ``clk`` pin, 320 ps at SS and 245 ps at FF. The top
must meet it within 25 ps in all four instances at each corner. The bank's
own constraints count its port budgets from the mean clock arrival at its
registers, 212 ps after its pin at SS and 129 ps at FF (bank-05-outline, estimates on
the abstract SRAM views), so a change of the declaration leaves the hardened
bank as it is. The declaration follows the routed tree of top-be-03-outline.
The top's clock stage tunes a chain at the tree's root to it, on wires
estimated as M7 and less the offset read on the extracted wires of
top-be-10-eco-rounds. The routed strip of top-be-13-repair-round reaches the
bank pins at 312.6 to 319.5 ps at SS and 229.7 to 234.8 ps at FF, within the
25 ps match in all four instances (top-be-10-eco-rounds: 339.4 to 355.3 ps
at SS, ``u_bank1`` outside it).

Arrival at the ports
~~~~~~~~~~~~~~~~~~~~

The client and L2 port budgets count from the mean arrival of ``clk`` at the
top's registers, not from the ideal clock at the port. Both SDC files take
it at each corner with ``at_mean_arrival``. The cores' fetch interfaces and the
L2's port registers must be clocked with the same arrival, within 25 ps at each
corner. Any larger difference is taken from the neighbour's share of the
period, not from the strip's.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Limit
   * - Mean arrival at the strip's port registers, which the cores and
       the L2 must match
     - 529.6 ps
     - 339.0 ps
     - within 25 ps
   * - Arrival over the top's flip-flops and SRAMs
     - 413.5 to 669.1 ps
     - 251.6 to 455.5 ps
     - at most 595 ps
   * - Arrival over the banks' flip-flops and SRAMs
     - 512.9 to 567.7 ps
     - 351.7 to 393.6 ps
     - at most 595 ps
   * - Skew over every flip-flop and SRAM pin of both levels
     - 255.6 ps
     - 204.0 ps
     - at most 100 ps
   * - Arrival at the four banks' clock pins
     - 312.6 to 319.5 ps
     - 229.7 to 234.8 ps
     - within 25 ps of the declaration
   * - Declared bank latency
     - 320 ps
     - 245 ps
     -

The arrivals are those of the routed strip of top-be-13-repair-round, on its
sign-off extraction (``make reports``, doc/reports/clock_table.rst and
doc/reports/port_budgets.rst); the mean arrival at the port registers is the
sign-off run's (407.6 ps at TT). The bank pins meet the declaration, but the
top's latest leaves pass 595 ps by 74.1 ps at SS and the skew over both
levels is 255.6 ps, so these figures will move when the top's tree is
rebuilt. Early lie the registers below the west clock gate of the register
block's held-write stage, late the spine's leaves. The SRAM timing under
them is the abstract views', and the figures are estimates.

The bank's port budgets, checked in each of its four placed contexts on the
same layout, miss in every session: the worst late margin is -445.5 ps at SS
and -191.1 ps at FF in functional mode (``u_bank1``, on a request net that
the first ECO repair round's route took round the congested north band),
and -947.0 ps at SS and -594.0 ps at FF in shift mode (``rst_n`` and the
scan ports), and the worst early margin is -31.2 ps at SS and -7.4 ps at FF
(``u_bank3``). The report gives each bank and port group.

The AHB budgets count in the same way from the mean arrival of ``ahb_hclk`` at
the fabric-domain registers. On the routed layout of the previous outline
(top-be-02-first-route) it was 83 ps at SS and 50 ps at FF.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Neighbour ports
     - Outside the strip
     - Clock
   * - Core into ``clN_req_*``, ``clN_ret_credit``
     - 375 ps
     - ``clk``
   * - Core from ``clN_req_ready``, ``clN_ret_*``
     - 420 ps
     - ``clk``
   * - L2 into and from ``l2_*``
     - 515 ps each way
     - ``clk``
   * - Fabric into and from ``ahb_*``
     - 1.1 ns
     - ``ahb_hclk``

The neighbour's launch or capture and its wire must fit in the figure. The
budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each
output (10 fF on the L2 request outputs).

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The cache reset's release then crosses the
strip through a stage at the spine and a last stage beside each group of
loads (the top logic, the L2 port and each bank). All these stages are cleared
straight from ``rst_n``, so the whole strip enters reset at once and leaves it
at one edge. The other registers are reset synchronously, so both clocks must
run while either reset is low. The two resets may be asserted and released in
any order and may overlap.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum low time
     - Alone, it
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``ahb_hclk`` cycles
     - Clears the cache-domain registers of the top and the banks. Drops
       all fetches, credits, miss requests, fills and commands in progress, and
       resets the L2 port. The SRAM contents are kept, but the tags are
       cleared by a walk of the 32 sets, and the overlay and all patch
       entries are disabled. The fabric side answers AHB accesses with ERROR
       until the cache domain is out of reset
   * - ``ahb_hresetn``
     - 4 ``ahb_hclk`` cycles and 4 ``clk`` cycles
     - Returns the AHB slave to idle and drops its request. Fetching, the
       registers and a running command are not touched. A register write
       whose request had reached the cache side takes effect whole, and
       otherwise not at all

``rst_n`` needs one ``clk`` edge in the strip. The fabric side needs up to
three ``ahb_hclk`` edges to see it, and 16 ``clk`` cycles leave the cores and
the L2 a margin. ``ahb_hresetn`` must last until the cache side has seen the
withdrawn request through its synchronizer, three ``clk`` edges. At the
functional clocks the longer of the two terms is 16 ``clk`` cycles (15.1 ns)
for ``rst_n`` and 4 ``ahb_hclk`` cycles (10 ns) for ``ahb_hresetn``. The
release sequence and the first legal access are given in *Bismuthglance-IC
interface*, section Resets.

``rst_n`` must also reset the cores' fetch interfaces and the L2 port. The L2
then drops all outstanding misses of the strip and sends no fill beat until it
receives a new miss request. A core drops its fetches in flight, which are not
returned. After ``ahb_hresetn`` the fabric must start no access to the strip
before the fourth ``ahb_hclk`` edge.

Reset tests
~~~~~~~~~~~

The testbench holds each reset for its minimum length at the functional
clocks. Its clients, L2 and AHB models fail a run when ``clN_req_ready``,
``clN_ret_valid`` or ``l2_req_valid`` is high during ``rst_n``, when the AHB
slave is not idle during ``ahb_hresetn``, or when client ready rises before
the 38th ``clk`` edge after the release or is still low after the 39th. Each
client grants its credits from the first edge at which it sees ready, and
raises its next fetch from the first edge after the release, so the first
fetch is taken at the first edge at which ready is high.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - Cases
   * - ``+test=resets``
     - Ten rounds in mid-traffic, each followed by checks that the overlay
       is off, the counters and registers are at their reset values and a
       resident line misses. ``rst_n`` alone with an AHB read during it
       (ERROR). ``rst_n`` alone with an access at the first ``ahb_hclk``
       edge after the release (ERROR) and one at the fifth (served).
       ``ahb_hresetn`` alone, with fetching going on and a write started two
       ``ahb_hclk`` edges after the release. A command written before init
       done. An invalidate cut by ``rst_n``. Both resets, the fabric reset
       starting at a random point of the cache reset. Both resets in scan
       test mode. ``rst_n`` between the two beats of a fill, four times,
       with the stale beats dropped and counted
   * - ``+test=reset_sweep``
     - ``rst_n`` in each of 32 ``clk`` cycles of an AHB register write's
       crossing. ``ahb_hresetn`` in each of 32 cycles of a register write's
       crossing and of 24 cycles of a command's crossing, with the write
       taking effect whole or not at all
   * - Four-state reset simulation (``scripts/reset_sim.sh``)
     - Both resets together at their minimum lengths from an unknown state,
       with idle inputs, on the RTL and on the final netlists. No control
       output may be unknown over the 400 ``clk`` cycles after the release

The bench does not model a metastable synchronizer stage, so the release at
the 39th edge is accepted but not produced. A reset alone starts from the
state that traffic left, and only the four-state simulation starts from an
unknown state, with both resets together. ``rst_n`` is not swept over the
cycles of a command's crossing, only placed at a random cycle of one. Test
mode is exercised in one round.

Credit initialisation
---------------------

The strip's credit counters are zero after ``rst_n``. Each core must grant its
initial credits only after it first sees ``clN_req_ready`` high after the
reset, and may then grant them on consecutive cycles, one for each cycle of
``clN_ret_credit``. Credits granted earlier are ignored. A core may hold at
most 16 credits with the strip, one for each free slot of its fetch buffer,
and returns one credit for each slot it frees.

For the full rate of one 32-byte return per cycle, a core must keep at least
ten credits in circulation, because a credit spent on a fetch becomes usable
again about ten cycles later when the core returns it in the cycle after the
block arrives. With fewer, the rate falls in proportion.

Scan and test controls
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Port
     - ``func``
     - ``shift``
     - Effect when 1
   * - ``scan_en``
     - 0
     - 1
     - The scan flip-flops take their scan inputs, and the clock gates are
       held open
   * - ``test_mode``
     - 0
     - 1
     - The reset synchronizers and the seven reset stages pass ``rst_n`` and
       ``ahb_hresetn`` straight through

In shift mode both clocks run at 10 ns, and each scan port has 3.0 ns outside
the strip against the mean clock arrival of its chain's clock. In functional
mode ``scan_in[15:0]`` and ``scan_out[15:0]`` are false paths, and the top's
scan ports carry the client budgets (375 ps in, 420 ps out).

All flip-flops are on chains except the eleven with an asynchronous clear
(the two stages of each reset synchronizer and the seven reset stages). The
chains are stitched by placement, and each bank's chains again along the
leaves of its clock tree. Each flip-flop of a chain inverts the data it
passes on, because ASAP7's ``SDFH`` cells have only an inverted output.

.. list-table::
   :header-rows: 1
   :widths: 16 14 46 24

   * - Chains
     - Clock
     - Path
     - Flip-flops each
   * - 0 to 15
     - ``clk``
     - Bank *b* holds chains 4\ *b* to 4\ *b* + 3, through its ports
       ``scan_in[3:0]`` and ``scan_out[3:0]``
     - 1,090
   * - 16, 18
     - ``clk``
     - Top level
     - 2,006
   * - 17, 19
     - ``clk``
     - Top level
     - 2,005
   * - 20
     - ``ahb_hclk``
     - Top level, fabric domain
     - 88

The chains hold 25,550 flip-flops. The lengths are those of the stitch at the
current outline (bank-05-outline and top-be-06-wide-spine). A full load takes
2,006 shift cycles, 20.1 us at 10 ns. The scan shift simulation passed all 21
chains on the routed layouts of top-be-06-wide-spine, top-be-07-long-wires,
top-be-08-routed-eco and top-be-10-eco-rounds.

Power
-----

The strip has one supply pair, 0.7 V nominal (0.63 V at SS, 0.77 V at FF). It
is fed from the chip's bumps directly above it on its M9 straps, which the
abstract carries as its supply pins. The SRAM power below is assumed, not
measured, and all power and IR-drop figures rest on the abstract SRAM views and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - SRAM
     - Assumed, each
     - Count
     - Total
   * - ``fakeram_256x128``
     - 6 mW
     - 8 (2 a bank)
     - 48 mW
   * - ``fakeram_32x46``
     - 2 mW
     - 16 (4 a bank)
     - 32 mW
   * - ``fakeram7_64x256``
     - 7 mW
     - 3 (top level)
     - 21 mW
   * - All
     -
     - 27
     - 101 mW

.. list-table::
   :header-rows: 1
   :widths: 24 16 18 16 26

   * - Level
     - SRAMs assumed
     - Cells and clock
     - Total (est.)
     - Run
   * - Each bank
     - 20 mW
     - 5.6 mW
     - 43.8 mW
     - bank-05-outline
   * - Top level
     - 21 mW
     - 24.9 mW
     - 54.9 mW
     - top-be-13-repair-round
   * - Strip
     - 101 mW
     - 47.3 mW
     - 230.1 mW
     - top-be-13-repair-round

The power is that of the sustained bank-disjoint hit workload of the
testbench (``+test=workload``) at TT in functional mode, with activity from a
simulation without cell delays. The sign-off power adds each SRAM's assumed
figure to the energy that the kit's typical Liberty gives the same SRAM for
the workload's accesses, 18.2 mW over a bank's six SRAMs and 9.0 mW over the
top's three. The strip's figure is the top's sign-off power on
top-be-13-repair-round, which counts each bank at the 43.8 mW of its own
sign-off run; the top's cells and clock are that figure less the four banks
and the top's SRAMs. It is about 330 mA at 0.7 V.

Bump feed points
~~~~~~~~~~~~~~~~

Each rail's bumps lie on a 50 um grid, and the VSS grid is offset from the VDD
grid by half a pitch in both directions. Each bump is a 16 um pad, and feeds
the strip only where an M9 strap of its rail runs under the pad, which is two
or three straps at the mesh's 6 um pitch. In the strip's coordinates the chip must
place the bumps as follows, so the strip's origin must lie on the chip's bump
grid with this phase.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Rail
     - Bump centres
     - Bumps
     - Feed points
   * - VDD
     - x = 25 to 575 um and y = 25 and 75 um, every 50 um
     - 24
     - 64, on the M9 straps
   * - VSS
     - x = 50 to 550 um and y = 50 and 100 um, every 50 um
     - 22
     - 58, on the M9 straps

The grid stage writes the feed points for the top's IR-drop analysis, which
models each bump as these points.

IR drop
~~~~~~~

The static drop of 3% per rail is shared between the levels, because their
drops add.

.. list-table::
   :header-rows: 1
   :widths: 18 18 30 34

   * - Grid
     - Limit
     - Measured from
     - Drop (est.)
   * - Each bank
     - 1% (7 mV)
     - The bank's M5 supply pins
     - VDD 0.41%, VSS 0.40%, bank-08-power-vias
   * - Top level
     - 2% (14 mV)
     - The bump feed points to the bank pins and the top's cells
     - VDD 1.89% (13.2 mV), VSS 1.61% (11.3 mV), top-be-13-repair-round

The top's analysis draws each bank's sign-off power at the bank's supply pins,
so the current of the whole strip passes through the top's mesh in it. On the
grid of top-be-03-outline the top's drop was 7.94% and 9.56%, worst in the
south band over ``u_bank1``, whose cells drew through their M5 straps to the
ring. The grid now has wide M8 rows under every bump and a pair in each band
(see the specification's power section). Its estimate on the placed strip was
1.9% and 2.0% per rail. Sign-off read 3.68% and 2.63% on the routed strip
of top-be-04-spine-bands and 3.29% and 2.77% on that of top-be-06-wide-spine,
both worst at the top's cells in the north band at the north-east corner of
``u_bank1`` (224.4, 101.3 um), beside the overlay SRAM stack. On
top-be-07-long-wires it read 2.17% on each rail, VDD at ``u_bank1``'s load
and VSS at the overlay SRAM ``g_sram[0]``, and the same after its first ECO
round (top-be-08-routed-eco). After the third round (top-be-10-eco-rounds),
whose threshold swaps added leakage, VDD read 2.18% at the top's cells beside
``u_bank1``'s north-east corner (224.4, 102.9 um). With each bump's feed
points spread over its 16 um pad, the drop of top-be-08-routed-eco read
2.05% and 2.13%, so the drop lay in the mesh between the bumps rather than
at the feed points. With M5 straps of 0.216 um at both levels and M8 rows of
2 um (top-be-12-rebuild) the top's drop is 1.53% and 1.44%, and 1.89% and
1.61% after the first ECO repair round (top-be-13-repair-round), within the
top's 2% share; its VDD peak stays beside ``u_bank1``'s north-east corner.

Hand-off views
--------------

Each level, the strip ``icache`` and the bank ``icache_bank``, is handed over
from its final layout. ``make handoff`` builds the views from a clean
checkout and collects them in ``build/handoff``, one folder a level, with a
generated ``README.txt`` and a list of checksums (``SHA256SUMS``). It then
reads each view back in the tool that uses it, and fails when a read-back
fails.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Files
     - Source
   * - Layout
     - ``icache.gds`` with the four banks merged, ``icache_bank.gds``
     - The finish stage of each level
   * - Abstract
     - ``icache.lef`` (signal pins on M4 and M5, blocked on M1 to M9),
       ``icache_bank.lef`` (pins on M5, blocked on M1 to M5)
     - ``write_abstract_lef`` on the final database
   * - Timing view
     - ``icache_SS.lib``, ``icache_TT.lib``, ``icache_FF.lib`` and the same
       for ``icache_bank``
     - ``write_timing_model``, one corner a session
   * - Netlist
     - ``icache.v``, ``icache_bank.v``
     - The finish stage, with scan and without fill and tap cells
   * - Parasitics
     - ``icache_SS.spef``, ``icache_TT.spef``, ``icache_FF.spef`` and the
       same for ``icache_bank``
     - ``flow/handoff/extract.tcl``, one corner a session
   * - Constraints
     - ``icache.func.sdc``, ``icache.shift.sdc``, the same for
       ``icache_bank``, and ``icache_bank.budgets.toml``
     - ``constraints/`` and the bank's sign-off budgets
   * - Clock table and port budgets
     - ``reports/clock_table.rst``, ``reports/port_budgets.rst``
     - Copied from ``doc/reports``
   * - SRAM power
     - ``sram_power.txt``
     - ``flow/handoff/sram_power.py``

The clock table gives insertion delay, skew, declared against achieved bank
latency and hold-buffer area for each instance at SS and FF. The bank's views
are those that the top was built against, and must come from the bank's final
layout (``BANK_VIEW_SOURCE=6_final``), or the hand-off stops. The timing views
are written from each level's functional SDC with no driving cell on the clock
ports, because ``write_timing_model`` would otherwise count that driver into
every arc. The top's views are timed on the parasitics of their corner and
the bank's on those of its finish stage, which are the same values. Each
abstract's supply pins carry every shape of the level's grid, from the M1
rails up to its top layer (M9 on the top, M5 on the bank).

The kit's extraction rules hold one RC model, so the three parasitics files of
a level carry the same resistances and capacitances. Neither the rules nor the
technology LEF give vias a resistance. The sign-off command's extraction gives
each cut layer one, so its parasitics differ from the handed-over files on
vias.

The SRAM power table takes each macro's figure from the ``[power]`` table of
the level's sign-off limits, which the power and IR-drop checks also read, and
counts the macros in the final netlists. A macro without a figure, or a figure
for a macro that no netlist places, stops the hand-off. The clock table and
the port-budget report come from a separate generator and are only copied. The
hand-off stops when either is missing.

The SDC files count the port budgets from the mean clock arrival through
``at_mean_arrival``, which ``/opt/signoff/sdc.tcl`` defines. That file must be
present wherever the SDC files are read.

The kit's SRAMs have an abstract, one typical timing view and no layout. The
timing views at all corners, the clock table, the port-budget report and the
SRAM power rest on them and are estimates, and ``README.txt`` marks them so.
The GDS files hold the SRAMs as empty cells.

Read-back
~~~~~~~~~

The read-back takes the copies in the hand-off folder. Each check is a make
step.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Step
     - Tool
     - Fails on
   * - ``handoff_check_sums``
     - ``sha256sum``
     - A file that differs from its line in ``SHA256SUMS``.
   * - ``handoff_check_views_LEVEL``
     - OpenROAD
     - A port of the level's netlist that is missing from the LEF or from the
       Liberty at any corner, or has another direction there. A missing supply
       pin. A wrapper that ties every port to the block and does not link. No
       constrained path through the view at some corner under the level's
       functional SDC.
   * - ``handoff_check_gds_LEVEL``
     - KLayout
     - A file that does not read. A top cell other than the level's. Other
       than four ``icache_bank`` and three ``fakeram7_64x256`` in the top, or
       two ``fakeram_256x128`` and four ``fakeram_32x46`` in the bank. An
       empty cell other than an SRAM. An outline other than the abstract's.
   * - ``handoff_check_spef_LEVEL_CORNER``
     - OpenSTA
     - A reader error or warning. A driver with loads that the file leaves
       unannotated or partly annotated. The top's banks are read as the
       bank's timing view of the same corner.

Drivers without a load have no wire and no parasitics. On the top these are
the outputs of the clock tree's load cells (``clkload*``) and the unread input
ports (``clN_req_addr[4:0]`` and ``ahb_htrans[0]``), and on the bank the unused
bit 45 of each tag SRAM's read data. They are listed in each step's log and not
counted as faults.

``make handoff_cases`` runs each check once on a bad input and expects it to
fail with the message below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Step
     - Bad input
     - Message
   * - ``handoff_case_sums``
     - ``tests/cases/handoff_wrong_sums.txt``, a checksum list with a wrong
       sum for ``README.txt``
     - ``README.txt: FAILED``
   * - ``handoff_case_lef``
     - ``tests/cases/icache_bank_missing_pins.lef``, an abstract with only
       the clock and supply pins
     - ``LEF has no pin``
   * - ``handoff_case_lib``
     - ``tests/cases/icache_bank_truncated.lib`` as the slow view, cut short
       inside the clock pin
     - ``icache_bank_SS.lib line``
   * - ``handoff_case_gds``
     - The top's GDS with the bank's cell emptied by
       ``tests/cases/handoff_gds_empty_bank.py``
     - ``empty cell icache_bank``
   * - ``handoff_case_spef``
     - ``tests/cases/icache_bank_truncated.spef``, which ends after the
       clock net
     - ``does not annotate icache_bank``

The views are written next to each level's stage files. ``TOP_VIEW_DIR`` and
``BANK_VIEW_DIR`` write them elsewhere, and ``HANDOFF_DIR`` and
``HANDOFF_CHECK_DIR`` move the folder and the read-back logs.

Limits
------

The bank is signed off at its current outline (bank-08-power-vias): its
whole sign-off run and its release run pass. The top level is not signed
off. It is routed at an outline of 69,991 um\ :sup:`2`, over the
67,240 um\ :sup:`2` goal, and its whole sign-off run stays open on the
limits below (top-be-13-repair-round, the layout of the hand-off views).
A second ECO repair round on that layout (top-be-14-second-round) routes
with no marker, meets hold at every corner and misses setup by 132.8 ps at
SS on 6 endpoints, with slew over 320 ps on 99 pins; its views have not
been built. All figures rest on the abstract SRAM views.

.. list-table::
   :header-rows: 1
   :widths: 24 54 22

   * - Limit
     - Figure
     - Run
   * - Die area
     - 69,991 um\ :sup:`2` against the goal of 67,240 um\ :sup:`2`
     - top-be-13-repair-round
   * - Timing
     - Setup -200.2 ps at SS on one endpoint, a request into ``u_bank1``
       whose net the first ECO repair round's route took round the
       congested north band, and met at TT and FF; hold -17.2 ps at FF on
       two shift paths. Flat with the routed banks, setup -256.4 ps at SS
       and hold -17.2 ps at FF
     - top-be-13-repair-round
   * - Clock insertion and skew
     - Latest arrival 669.1 ps at SS against 595 ps; skew 255.6 ps at SS and
       204.0 ps at FF over all flip-flops and SRAM pins of both levels,
       against 100 ps. The bank pins meet the declared latency in all four
       instances. Port-register skew 98.6 ps at SS against 47.05 ps
     - top-be-13-repair-round
   * - Clock slew
     - 53.5 ps at TT against 60 ps, met
     - top-be-13-repair-round
   * - Signal slew
     - Over 320 ps on 68 pins at SS, worst 0.75 ns at the scan-enable pins
       of the patch comparators' cloned clock gates
     - top-be-13-repair-round
   * - Routing
     - 1 router marker, beside a supply via stack in the spine. DRC (in the
       windows that the sign-off command draws) and LVS pass
     - top-be-13-repair-round
   * - Congestion
     - 25 global-route overflows after placement and 50 congested cells
       after repair at global route, most in the north band over the inner
       banks
     - top-be-12-rebuild
   * - ECO stage
     - A threshold round, one round of repair and route, and a second
       threshold round. The repair round's route took a net through the
       congested band, which the threshold round cannot mend
     - top-be-13-repair-round
   * - Top IR drop
     - VDD 1.89% and VSS 1.61% against 2%, met
     - top-be-13-repair-round
   * - Hit latency
     - 8 cycles, equal to the cores' bound, with no spare stage
     - ``+test=workload``
   * - Testbench
     - Bank mutant 9 and control mutants 94, 101 and 107 survive the
       sign-off draw, which runs the bank without its contract. Control 94
       is proved unreachable under the bank's contract, and the other three
       rest on a proof of the victim choice under the top's drain rule and
       an argument from it to their netlists. Every top mutant and 19 of
       the 20 top control mutants are caught, and control mutant 102 is
       proved equivalent
     - ``make proofs``, mutant runs at commit cee8408
