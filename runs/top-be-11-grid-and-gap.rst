Top 11: supply grid into the banks, overlay SRAMs apart, clock targets from the routed strip
=============================================================================================

This run rebuilds the top from its floorplan on the bank of bank-06-straps,
for the classes that top-be-10-eco-rounds could not close by ECO: the IR
drop, the router marker at the stacked overlay SRAMs, and the clock's late
leaves. The synthesis netlists of both levels are unchanged. The flow is on
the branch ``top-be-11`` (commits 177e730 and after), since the flow on the
main branch is the one that made the signed-off layout of
top-be-10-eco-rounds.

Causes read on top-be-10-eco-rounds
-----------------------------------

**IR drop.** Each study took the sign-off run's layout (``layout/final.odb``),
removed the supply wires, built the grid again with pdngen, and ran the
sign-off run's own solver script (``ir/VDD.tcl``, ``ir/VSS.tcl``: instance
power, bump feed points, layer resistances) on the copy. The copy with the
grid as built read the sign-off figures exactly (2.18% and 2.17%), so the
copies measure the grid and nothing else. Setting a group of layers near
zero resistance showed where the drop lies:

==========================================  ============  ============
layers near zero resistance                 VDD           VSS
==========================================  ============  ============
none (the grid as built)                    2.18%         2.17%
M1 to M4 and their vias                     2.14%         1.78%
M5 to M7 and V5 to V7                       0.95%         1.07%
M5 alone                                    1.64%         1.62%
V5 to V7, M6 and M7 (the stacks)            1.91%         1.43%
M8, V8, M9                                  1.44%         1.45%
M8 alone                                    1.71%         1.63%
M9 and V8                                   1.61%         1.65%
==========================================  ============  ============

M8 and M9 carry no signal, but neither can be made wider: the technology LEF
gives M8 a maximum width of 2 um, the rows are 1.8 um already, and the
sign-off deck wants 1 um between long M9 edges (M9.S.8), which the 2 um
straps at a 6 um pitch keep. An M8 ECO alone (rows 2.2 times as conductive)
read 2.03% and 1.98%, short of the 2% share. So the grid changed below M8,
which means a new route. Rebuilt grids:

======================================================  ============  ============  ==================
grid (top M5 width, M8 row, stack rows core/bank)       VDD           VSS           free M6 tracks
                                                                                    across u_bank1
======================================================  ============  ============  ==================
0.12 um, 1.8 um, 5/5 (as built)                         2.18%         2.17%         2,362
0.12 um at half the pitch, 1.8 um, 5/5                  2.16%         1.82%         not counted
0.216 um, 2.0 um, 5/5                                   2.13%         1.69%         2,379
0.216 um, 2.0 um, 5/8                                   1.96%         1.62%         1,946
0.216 um, 2.0 um, 10/10                                 1.81%         1.59%         1,915
0.12 um, 2.0 um, 5/10                                   2.14%         2.18%         1,930
======================================================  ============  ============  ==================

With the top's M5 straps at 0.216 um, the worst VDD point moves from the
top's cells beside ``u_bank1`` to ``u_bank1`` itself, and what is left lies
in the stacks into the banks: more cut rows there cut the M6 tracks over the
banks by a fifth, where the buses across the inner banks need them. Two
columns of cuts in the same rows take no M6 track, and a bank strap of 0.216
um gives them (bank-06-straps). Stacks of the core grid and of the overlay
SRAMs made no difference at either width (5 and 10 rows read the same).

**Router marker at the overlay SRAMs.** The stacked SRAMs ``g_sram[0]`` and
``g_sram[1]`` abutted. The SRAM's first output pin ``rd_out[0]`` lies 0.048 um
above its lower edge on M4, and the other SRAM's M4 obstruction, a wide
shape, needs 0.072 um (the LEF's spacing table for M4 wider than 0.025 um).
The marker at (259.0, 57.9) um stood through every route of top-be-08-routed-eco
and top-be-10-eco-rounds, since the pin itself is the violating shape.

**Clock.** Per sink at SS, the routed strip's extracted arrivals against the
clock stage's estimate of the same tree (``4_cts.odb``, clock wires as M7):

====================================  ===============  ===============  ===============  ===============
estimate's clock-wire layer           M7 (the flow's)  M6               M5               M4
====================================  ===============  ===============  ===============  ===============
top pins, mean routed minus estimate  +38.7 ps         +22.9 ps         +0.4 ps          -15.1 ps
same, standard deviation              13.9 ps          14.2 ps          19.4 ps          21.4 ps
clock-gate groups, mean error range   -13.3 to +77.5   -17.8 to +61.0   -56.4 to +41.8   -78.4 to +26.7
bank pins, estimate (routed 339.2     319.3 to 323.2   331.2 to 335.1   365.2 to 370.7   381.9 to 387.3
to 355.1)
====================================  ===============  ===============  ===============  ===============

M7 keeps the least scatter, so the estimate stays, and the clock stage aims
at targets less the measured offsets: the bank pins 10 ps before the declared
320 ps less 23 ps (so that ``u_bank1``, 35.8 ps after its estimate, stays
inside the 25 ps match and its latest sink under 595 ps), and the top's
registers at the banks' mean sink (the view's mid-range, plus 32 ps that the
flat timing puts the banks' sinks after the view's range, less the 39 ps
offset). A target below the latest tap's unchained arrival is raised to it,
since that tap cannot be made earlier. The late clock-gate groups are the
leaves that the router took round the spine's congestion (top-be-09-resistance-aware).

Changes (branch ``top-be-11``)
------------------------------

* Bank: M5 straps 0.216 um (bank-06-straps).
* Top grid: M5 straps 0.216 um, M8 rows 2.0 um; stacks unchanged.
* Floorplan: the overlay SRAMs stand one row (0.27 um) apart.
* Clock stage: targets as above.
* Global route: the resistance-aware routes of top-be-09-resistance-aware
  (clock nets and the tenth of nets with least slack on the layers of least
  resistance), which put the bank pins within 7.3 ps of each other and the
  latest leaf 35 ps earlier at the same congestion there.
* ECO rounds: a port pin closer to a supply wire than wide metal's 0.072 um
  moves along its edge to the nearest clear track (see Detailed route).

Placement, clock stage and global route
---------------------------------------

``make build/icache/5_groute.odb`` (placement and grid at four threads, the
global-route stage at eight). The floorplan check (``make check_floorplan``
at the placement) passed. The grid stage found 64 feed points on each rail, as
before.

======================================  ======================  ======================
figure                                  top-be-07-long-wires    this run
                                        (its global route is
                                        top-be-10's)
======================================  ======================  ======================
overflow after placement                33                      10
setup at placement (estimate)           +13.0 ps                +12.5 ps
setup on the placement's global route   -90.4 ps                -97.0 ps
bank pins at SS, clock stage estimate   319.3 to 323.2 ps       293.7 to 297.7 ps
flops at SS, clock stage estimate       501.4 to 561.5 ps       505.5 to 551.1 ps
hold buffers after the clock stage      4.88%                   5.42%
congested cells, first global route     45                      20
bank pins at SS, first global route     352.4 to 394.1 ps       314.3 to 352.8 ps
setup after sizing, global route        +10.1 ps                +10.6 ps
hold endpoints under the margin on      1,077 (up to 74.7 ps    548 (370 clock pins,
the global-route wires                  late)                   up to 70.6 ps late)
congested cells, last route             48                      33
setup at the end of the stage           -59.9 ps (TNS -0.43 ns) -90.8 ps (TNS -0.93 ns)
hold at the end of the stage            -17.6 ps (TNS -1.38 ns) -6.3 ps (TNS -0.02 ns)
bank pins at SS, end of the stage       362.8 to 387.6 ps       313.9 to 321.2 ps
flops and memories at SS, same          532.1 to 645.0 ps       529.1 to 658.4 ps
======================================  ======================  ======================

The 33 congested cells lie in the north band over ``u_bank1`` (19), over
``u_bank2`` (9) and at the east end's north-east corner (5), where the
earlier runs had theirs. The setup misses at the end of the stage are the
requests into ``u_bank0`` (-82.7 ps at ``req_wave[3]``) and the enable of a
patch comparator's clock gate (-90.8 ps): the bank pins now come about 55 ps
earlier than on top-be-07-long-wires, and every path into a bank loses that,
as top-be-09-resistance-aware found. The database misses the rule of no
overflow, as every top placement has, and was routed so that the grid and
the tree could be read on extracted wires.

Detailed route
--------------

Sixteen iterations at 14 threads took 83 minutes (top-be-07-long-wires: 2 h
18 min)::

    iteration    0       1       2       3      4      5      6    7    8    9    10   11   12   13   14   15
    markers      46,623  18,741  19,454  4,751  2,106  1,361  917  646  503  436  190  155  132  94   75   46

Of the 46 markers, 8 are M5 spacing between a client pin and a VDD strap's
end in the die margin (0.060 um where the wide strap needs 0.072 um); the
pins lie in the floorplan's strap ranges' 0.05 um margin, which the 0.12 um
straps had not met at these tracks. No marker lies at the overlay SRAMs. Of
the rest, 29 lie among the classify registers at (288 to 298, 89 to 103) um,
8 at the north-east corner of ``u_bank3`` and one at (306.0, 73.2) um, the
places of the earlier runs' markers. The ECO stage clears the first kind by moving the eight pins
one track (0.048 um) away from the strap, since both shapes are fixed and no
route can; the floorplan's margin is left as it is, so that the placement
and route stay as built.

On the routed database's own extraction (the ECO stage's first step), setup
read -143.4 ps and hold -30.3 ps (top-be-07-long-wires: -143.9 and -18.6 ps).

Clock and IR drop on the routed strip
-------------------------------------

Clock arrivals at SS on the same extraction, per sink, with the bank's SS
view (an own probe, not the clock table):

======================================  ======================  ======================
figure                                  top-be-10-eco-rounds    this run, routed
======================================  ======================  ======================
bank pins                               339.2 to 355.1 ps       299.1 to 307.9 ps
top's flops and SRAMs                   510.2 to 655.7 ps       513.6 to 636.7 ps
same, mean                              568.9 ps                556.4 ps
routed minus clock stage estimate       +38.7 ps (13.9 ps sd)   +27.9 ps (15.4 ps sd)
======================================  ======================  ======================

Every bank pin now lies within the declared 320 ps and its 25 ps match. The
latest top sinks are the fill spine's gate copies beside ``u_bank1`` (up to
636.7 ps) and one return crossbar gate copy (615.8 ps): 287 of the top's
8,034 pins on ``clk`` stand over 595 ps. With the banks' own 212 to 267 ps, the flat spread would be
about 125 ps against 100.

The sign-off solver's scripts of top-be-10-eco-rounds, run on this run's
routed database with that run's instance power (names that no longer exist,
mostly repair buffers, get none, so the figures are estimates), read 1.49%
of VDD and 1.56% of VSS (1.43% and 1.44% on the placement). The worst points
are the overlay SRAMs.

ECO stage, first round
----------------------

The first round's repair (``make build/icache/5_eco.odb``, ten threads)
moved the eight pins and marked 1,323 nets to route again for 624 new, moved
or resized cells and the route stage's markers, and 1,545 nets that cross
those cells. Its detailed route stopped three times on a pin without an
access point (DRT-1231), on scan flops of a client's return data and of the
classify registers (``cl0_ret_data[225]_reg/SE``,
``g_client[0].u_classify.patch_mask[138]_reg/SI`` and ``patch_mask[234]_reg/SE``),
after 42,047, 15,394, 46,246 and 19,533 markers in its iterations, and the
stage failed, since it allowed two restarts. It now allows eight
(commit 3291ed2 on the branch), and the round was started again at the
end of this session; its result is not part of this record.

Not done
--------

The ECO rounds, the finish stage, both sign-off runs from the main branch,
the own checks, the clock table and port budgets, and the hand-off views of
this layout. The bank's run is not in ``runs/signoff.csv`` until it is run
from the main branch with the lock compared.
