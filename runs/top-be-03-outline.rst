Top 03: the strip at the 67,240 um2 outline
===========================================

The top was rebuilt on the bank of bank-05-outline (100.872 x 85.860 um),
from synthesis's netlist (unchanged since 4c76c8f), with ``make gds_top`` on
the flow of commit 16673b7 (placement and the clock stage at 4 threads, the
global-route stage at 8, detailed routing at 14 with six iterations). The
die is 581.472 x 115.560 um (67,195 um\ :sup:`2`): the bands keep their 47
and 55 rows, the channels narrow to 6.048 um, and the spine takes the
127.872 um that the ends, banks and channels leave (65% of its free area).

Placement
---------

Three placements were judged at global route, each with the bank's placed
views and then the final ones.

=====================================  ========  ========  ========
figure                                 first     second    third
=====================================  ========  ========  ========
global-route overflow after placement  1,122     209       28
overflow on M6                         727       66        9
setup WNS, placement estimate          -97 ps    +10 ps    +0.8 ps
setup WNS, global-route wires          not read  -78 ps    -241 ps
track use over ``u_bank2``             79.4%     70.1%     58.8%
=====================================  ========  ========  ========

In the first, the congested cells lay along x = 360 to 380 um, the west end
of ``u_bank2``, at every height, and 1,892 nets crossed that line against
1,314 over ``u_bank1``. The fill bus crossed it 880 times for 256 bits::

    driver _38125_ (349.6, 90.9)
    place18832/A (350.4, 100.3) BUFx2_ASAP7_75t_L
      place18831/A (349.4, 105.2) BUFx3_ASAP7_75t_L
        u_fill_spine.out_data\[7\]_reg/D (231.9, 107.6) SDFHx1_ASAP7_75t_L
      u_bank2/fill_data[7] (411.7, 99.4) icache_bank
    u_bank3/fill_data[7] (518.6, 99.4) icache_bank

The fill register stands in the east end's region, but the inverter behind
its QN (the scan flops have only QN) was free, and the placer drew it to the
centre of its loads in the spine, so each bit ran west across ``u_bank2`` and
``u_bank3``, back east to their pins, and west again to the spine stage. The
regions now keep their flops' QN inverters (second column); every input also
got a port buffer there. The rest of the overflow lay in the north band over
the west end of ``u_bank2`` and in the spine's north-west corner, where the
fill stage for banks 0 and 1 shared the band with client 0's pins. That stage
moved to the north band over ``u_bank1``'s logic column, between its loads
(third column).

The third placement's global-route slack came from the request path to
``u_bank0``: its 4:1 request mux stood at x = 320 um, at the spine's east side,
and one ``BUFx2`` drove 243 um to the bank's pin, routed over 435 um (145 um
of it on M2). At placement the path had +47 ps and nothing pulled the mux
west.

Clock and global route
----------------------

The clock stage took 6 minutes (38 on the first outline, whose trunk chains
were longer). Estimated on M6, the tree reached the bank pins at 272.6 to
276.1 ps at SS without a chain at the root, and the top's flops at 465.1 to
543.6 ps (mean 491.6 ps) against a target of the declared 275 ps plus the
bank's mean insertion. Hold buffers came to 5.9% of the top's cell area.

On global-route wires the tree read much later toward the east, as on the
first outline::

    global route: bank pins at SS (late) 301.0 302.5 345.7 328.4 ps      (clock on M2 to M7)
    global route: bank pins at SS (late) 284.8 299.0 341.2 325.6 ps      (clock on M4 to M7)

On the first outline the same estimate gave 310 to 357 ps and the extracted
wires 271 to 292 ps, so the global router's detours on the clock are not
taken for the routed tree's. The tree now keeps to M4 to M7.

The stage's setup repair by sizing, Vt and pin swaps on the routed layers
took the global-route slack from -206 ps (TNS -7.9 ns after the slew repair)
to -37.7 ps (TNS -0.07 ns) in a few minutes. A first attempt that also
buffered, with a slew margin of 20 ps on the routed layers, was stopped after
20 minutes inside ``repair_design``, where every repeater reran the
incremental global route (``updateDirtyRoutes``). After hold repair on the
placement's estimate and the full global route, the stage ended at::

    global route after repair: 42 congested cells
    worst slack max -57.54     tns max -328.91

which misses the bar for detailed routing (no overflow, setup within 47 ps)
by 42 cells and 10 ps. It was routed on (``ALLOW_OVERFLOW=1``) for want of
time for a fourth floorplan.

Detailed route
--------------

Seven iterations at 14 threads took 118 minutes (peak 31 GB) and left 5,046
markers, against 568 on the first outline::

    iteration   0       1       2       3      4      5      6
    markers     49,516  22,565  22,996  9,431  6,884  5,746  5,046

4,786 of them lie at x = 280 to 300 um over the whole height, along the pin
edge of the two stacked overlay SRAMs at the spine's west side (1,748 on M2,
1,282 on M3, 1,232 on M4; 2,163 end-of-line keep-outs and 1,354 shorts). At
this outline the two overlays stack to 93.6 um in a 113.4 um core, so their
1,000 pins face a column of spine logic at 65% density, with the line
server's wide buses beside the return crossbar. The next floorplan must give
that pin edge room: the overlays side by side, or a wider pin strip with the
spine's density lowered elsewhere.

The ECO stage was not run. Its detailed route on the first outline read a
guide for every net (810,510) and ran pin access and track assignment over
all of them, although only 3,819 nets had lost their wires, and stood at 1.59
M markers after nine minutes; the guides written by the global-route stage
stay in the database, and the router took every guided net as one to route
on top of the wires already there. That is read from the stage's log and not
proved by an experiment. The final layout is streamed from the routed
database (``TOP_FINISH_SOURCE`` = 5_route).

Sign-off and own checks
-----------------------

A whole sign-off run of the top (``--out build/signoff/icache``, about 20
minutes) on this layout read::

    SIGNOFF OPEN icache (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, record

``levels`` passed on the bank of bank-05-outline, and ``goals`` on the die
area. The own checks ran on the sign-off run's netlists and parasitics:
reset simulation, scan shift (21 chains, 25,550 flops, longest 2,006), Vt mix
(SLVT 6.8%), track use (59.1% over ``u_bank2``) and flat utilization (56.6%)
pass; flat timing, the clock table and the bank's port budgets fail.

==========================================  =====================  =====================
figure (sign-off unless named)              top-be-02-first-route  this run
==========================================  =====================  =====================
die                                         81,942 um2             67,195 um2
setup, func SS                              -225 ps, 498 ends      -101.6 ps, 100 ends
setup TNS, func SS                          -24.6 ns               -3.5 ns
hold, FF                                    -53 ps, 568 ends       -41.2 ps, 1,443 ends
removal, shift                              -48 ps                 -14.2 ps
port-register skew                          50.7 ps (miss)         within 47.05 ps
clock slew, TT                              134.6 ps, 24 pins      110.3 ps, 124 pins
signal slew over 320 ps, SS                 681 pins               1,087 pins
inputs without a port buffer                43                     0 (4 scan outputs)
router markers after detailed route         568                    5,046
shorts (LVS)                                65                     217
DRC markers                                 23                     492
IR drop VDD / VSS                           not computed / 8.56%   7.94% / 9.56%
flat setup, func SS (own check)             -329.4 ps              -245.6 ps
flat hold, FF (own check)                   -53.0 ps               -41.2 ps
bank pins, SS / FF (clock table)            271-292 / 203-223 ps   312-322 / 237-247 ps
latest arrival, SS                          565 ps                 618.8 ps
flat skew, SS / FF                          125.4 / 109.0 ps       147.5 / 129.2 ps
hold buffers, top / bank                    6.07% / 7.26%          5.94% / 5.95%
==========================================  =====================  =====================

The clock missed its new budget. On the extracted wires the bank pins arrive
37 to 47 ps after the 275 and 200 ps declared, and the top's flops up to
618.8 ps: the M6 estimate was too fast for a tree that the router put on M4
to M7, the first outline's M5 estimate too slow for one on M2 to M7. The
declaration and the register target must come from the routed tree, checked
on this layout's extraction, before the next clock stage. The worst slew pins
(4.09 ns at ``u_reset.east_stage4_reg/SETN``) and the 110 ps clock slew at the
east end were not analysed further in this run.

Not run: the ECO stage, a fourth floorplan, and a detailed route from a
global route without overflow. The release run of the top
(``signoff run signoff/icache.toml --release``) is recorded in
runs/release-1.0.rst.
