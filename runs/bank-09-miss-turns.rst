Bank 09: the bank of the new tracker rule, built from synthesis
===============================================================

The bank rebuilt from synthesis in an empty build folder on the RTL of
commit 7829793, whose tracker asks the L2 for its waiting entries in turn
rather than lowest first (two more flops and a rotated priority choice).
Synthesis gave 16,151 cells (LVT 4,657, RVT 9,431, SLVT 2,057), against
16,295 for the netlist of 4c76c8f that bank-07-pin-margin laid out. The
flow is that of bank-08-power-vias, with the placement change below. The
stage ends short of a layout that can be signed off: its ECO stage leaves
router markers, and no sign-off run was made on it.

First route: the pin rows crowded
---------------------------------

On the unchanged flow the clock stage inserted 1,815 hold buffers
(228.9 um2, 7.3% of the standard cells; bank-07-pin-margin: 5.6%), and the
route stage's global route stopped on 61 overflowing gcells (``GRT-0116``)::

    tree built: 4370 sinks, insertion 174.7 to 246.3 ps, mean 213.8, skew 71.6
    tree balanced: 4370 sinks, insertion 219.9 to 263.8 ps, mean 239.2, skew 43.9
    M2 18, M3 19, M4 20, M5 4 overflowing, all at x 75 to 90 um, y 80 to 86 um

The overflow map and a picture of the global-routed database showed the
cause. The input ports' hold buffers stand next to their pins, and the rows
under the north edge's pin row were packed solid from x 17 to 84 um. At the
east end of that row the data memory closes the edge, so routes there have
no way out. Of the hold buffer chains, 369 start at an input port. A route
past the overflow was tried once (``global_route -allow_congestion``):
detailed routing fell from 9,715 markers to 295 in six iterations and then
stayed at 287 to 295 for eight more (M4 and V4 shorts), so it was stopped
and that change taken back.

Fix
---

Global placement now keeps the rows under the north pin row, 4.32 um deep
across the logic column, at half density (a partial placement blockage of
50%, removed once global placement has ended), so that the hold buffers of
the clock stage find room beside their pins (``flow/icache_bank/place.tcl``).

==================================  =================  =================
figure                              first route        this run
==================================  =================  =================
placed setup (estimate)             \-                 +36.1 ps
hold buffers after the tree         1,815 (7.3%)       1,066 (5.7%)
tree, balanced                      219.9 to 263.8 ps  207.0 to 253.9 ps
global-route overflow after tree    61                 0
setup and hold after repair (GR)    \-                 +11.2 and +6.0 ps
detailed route                      287 markers        0 markers
                                    (stopped)          (7 iterations, 17 min)
==================================  =================  =================

The ECO stage's extraction of the routed bank read setup +5.3 ps and hold
+2.4 ps, with eight input ports that meet logic with no buffer.

ECO stage: markers left
-----------------------

In the first repair round, ``repair_timing`` reported 17 cells sized up, 36
threshold swaps and pin swaps on 8 cells, and the round inserted 13 hold
buffers and the eight port buffers (its own count: 16 cells with a new
master, 71 nets routed again). Its route stopped once on a pin without access
(``DRT-1231``, a scan-enable pin at x 71.6 um that the round did not move);
after the restart the router left 184 markers on 111 nets, which no later
iteration and no later round removed::

    eco round 1: setup -25.6 ps functional, hold 3.5 ps ..., 111 nets with router markers
    eco round 2: setup 17.8 ps functional, hold 6.2 ps ..., 111 nets with router markers

The markers lie at x 35 to 45 um and y 65 to 80 um, most of them M3 spacing
to the supply via stacks of the M5 strap pair at x 40.0 to 40.5 um, and M2
shorts, on nets that include the 120-pin ``net896`` and ``net898``. They
were already there before the stop: the first pass of the round's route
counted 83 markers at half its work and 184 at 60%, and the stop came
after. The nets that the restart frees (those of the flop at x 71.6 um,
among them its clock leaf and scan-enable nets of 20 pins each) lie far
from that window.

Two changes were each tried once and taken back, since neither removed the
markers:

* routing every signal wire again along the kept guides after the restart
  left the same 184 markers on the same 111 nets;
* a repair that kept every cell's footprint and pins (``repair_timing
  -match_cell_footprint -skip_pin_swap -skip_gate_cloning``), since the
  round had sized up two NAND2 cells and moved one of them under the strap
  in that window: the round then sized 8 cells and routed 58 nets again,
  stopped on the same pin, and left 178 markers in the same window
  (543, 184, 180, then 178 for twenty iterations).

The sized cells are therefore not the cause. A detailed route pass on the
route stage's database as written, with no edit and only the memories' V4
blockages that the stages add, stopped on the same scan-enable pin
(``DRT-1231``) at once, so that stop at least belongs to routing the saved
database again, not to the round's edits. Why the ECO stage's route
leaves markers in that window while the route stage left none there has
not been found.

Not run
-------

No sign-off run was made on this bank, since its final layout carries the
184 markers. Its views were written from that layout, and the top level of
top-be-15-miss-turns was placed and given its clock trees on them. The
bank last signed off is that of bank-08-power-vias, on the RTL before
commit 7829793.
