Top 10: ECO rounds on the routed strip
======================================

This run takes the layout of top-be-08-routed-eco (its first ECO round,
``5_eco.odb``) through two more rounds of the top's ECO stage, as commit
67fccc2 has them, streams the third round's database and signs it off.
Placement, clock trees, global and detailed route are those of
top-be-07-long-wires.

Causes read on the second round
-------------------------------

The second round is the study recorded in top-be-08-routed-eco (branch
``eco-round2``): it sized up 8 scan flops of slow output, resized 87 cells,
inserted 26 hold buffers and read setup -18.8 ps, hold +5.7 ps and 84 pins
over the slew limit on its own extraction. Its database was read with the
stage's extraction loaded at SS (``report_checks``, and the routed length of
each net with a slew miss against its half-perimeter):

* The 84 slew misses lie on 7 nets. Two are buffers of 110 and 89 loads in
  the classify logic of the spine (``net21785``, a ``BUFx10`` at 407 ps over
  176 um of wire in a 41 um box, and ``net40663``); the others are single
  loads behind a logic gate or a bank pin, routed at two to four times their
  half-perimeter (``u_bank1/init_done`` to its repeater: 129 um for 38 um,
  438 ps). ``repair_design`` times a net by its Steiner tree, so it saw none
  of them.
* The clock-slew pins hang on the gated leaves of ``u_regs.g_patch[0]`` and
  ``g_patch[3]`` (9 loads each, 114 and 107 um of wire for 44 and 47 um),
  whose buffers are already ``BUFx24``: the first round's doubling could do
  no more there.
* The worst setup path, ``g_client[1].u_classify.classify_valid_reg`` to
  ``u_bank0/req_wave[11]``, runs through a ``BUFx8`` of 61 loads (59.8 fF),
  whose wire to the next gate took 128.9 ps. Setup repair tried to buffer
  that net and gave up (``RSZ-0075``), so it only resized cells, reached
  +4.6 ps on the extracted wires against its 15 ps margin, and the route of
  the changed nets gave back 23 ps.

Changes
-------

* The ECO stage runs in rounds, each on the extracted wires and router
  markers of the round before: ``5_eco`` from the routed database, then
  ``5_eco2`` and ``5_eco3``. ``make gds_top`` streams the third.
* From the second round on, scan flops whose output slew is over 280 ps are
  sized from ``SDFHx1`` to ``SDFHx3``.
* The third round (``flow/icache/eco_vt.tcl``) only swaps threshold
  flavours on the second round's routed database: every RVT or LVT cell on
  a path with less than 5 ps of setup slack goes to SLVT, pass after pass,
  and a swapped cell on a path that then has less than 2 ps of hold slack
  (scan controls free, both corners) would go back. A cell in another
  flavour has the same outline and pins, so no wire changes, and the
  second round's extracted wires and router markers stand for the third.

The second round's code is that of the study, so its database was taken
over from the study's build; the stage hashes were renewed, since the
scripts changed only in file names and in what the third round does.

Second round
------------

On the first round's extracted wires (setup -56.9 ps, hold +1.0 ps) the
second round sized up 8 flops, resized 87 cells for setup (21 up, 66 to a
faster flavour; repair reached +4.6 ps against its 15 ps margin), cloned 1,
inserted 26 hold buffers, and routed 175 changed and 175 crossing nets.
Its route took 18 iterations at ten threads in 75 minutes (peak 30.4 GB)::

    iteration    0      1      2    3    4    5    6   7   8   9-17
    markers      6,755  1,370  839  379  235  112  69  13  13  2

The stage's own extraction then read setup -18.8 ps, hold +5.7 ps, and 84
pins over the slew limit at SS on 7 nets.

A third round that split loads, dropped
---------------------------------------

The first third round (commit 3829e66, ``eco_split.tcl``) split loads on the
second round's extracted wires: 37 signal nets over 300 ps of slew (13
buffer clones placed at their groups of loads, 30 ``BUFx6f`` at their
drivers, most at bank output pins), the two gated leaves (a clone each),
and 4 buffers of over 16 loads on the 200 worst setup paths (9 clones).
Timed without wires on the new nets, repair read +15.1 ps after 3 resizes,
and inserted 10 hold buffers; 139 nets lost their wires with 265 that
crossed the new cells. The route took 20 iterations in 52 minutes (6,902
markers to 2, peak 30.3 GB). Its own extraction then read setup -344.1 ps
and 61 pins over the slew limit. The new nets lay in the spine's congested
north half, and the router took them round at three to seven times their
half-perimeter: the input net of the cloned decode buffer (``_10188_``,
behind an ``AO21x1``) ran 317 um for 41.8 um and read 878 ps of slew; the
net from ``u_bank1/init_done`` to its new buffer ran 221 um (175 um of it on
M7) for 45 um; the split half of ``g_patch[0]``'s leaf ran 155 um for 40 um
and read 112 ps at its pins, against 93 ps before. Only the two large
classify buffers came out under the limit. That database was set aside,
and the round was replaced by the threshold swap, which routes nothing.

Third round
-----------

With a setup margin of 5 ps (commit d00d9f8), on the second round's
extracted wires::

    5_eco2: setup -18.8 ps in functional mode, hold 5.7 ps with the scan controls free
    pass 1: 14 endpoints under 5 ps, 59 cells to SLVT, setup now 1.1 ps
    pass 2: 2 endpoints under 5 ps, 1 cells to SLVT, setup now 1.5 ps
    pass 3: 2 endpoints under 5 ps, 1 cells to SLVT, setup now 2.1 ps
    pass 4: 1 endpoints under 5 ps, 1 cells to SLVT, setup now 12.6 ps
    pass 5: 0 endpoints under 5 ps, 0 cells to SLVT, setup now 12.6 ps
    hold pass 1: 0 endpoints under 2 ps, 0 cells back, hold now 5.7 ps
    5_eco3: 62 cells to SLVT; setup 12.6 ps in functional mode, hold 5.7 ps with the scan controls free

That layout was streamed and signed off whole. The first run read ``SIGNOFF
FAIL`` only because nothing was left under the slack row of the pending
list, which was then removed; the run again (``--out
build/signoff/icache_full10``) read::

    SIGNOFF OPEN icache (not signed off): 24 passed; open: routing, ir, clocks, electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

with setup +12.6 ps and hold +5.7 ps, equal to the stage's own figures. Flat
timing of the whole strip (``make own_checks``) read -2.9 ps at SS in
functional mode (TNS -9.7 ps), from ``u_bank3/ret_head_valid_reg`` through
the bank's return pin into ``src_pop[0]_reg``: the flat path is at least
15.5 ps slower than the bank's timing view gives it, since inside the bank
an ``INVx1`` drives the pin at 222 ps of slew. The margin was raised to
25 ps (commit 67fccc2)::

    pass 1: 87 endpoints under 25 ps, 431 cells to SLVT, setup now 1.3 ps
    pass 2: 7 endpoints under 25 ps, 12 cells to SLVT, setup now 1.9 ps
    pass 3: 5 endpoints under 25 ps, 1 cells to SLVT, setup now 12.4 ps
    pass 4: 2 endpoints under 25 ps, 1 cells to SLVT, setup now 13.0 ps
    pass 5: 2 endpoints under 25 ps, 1 cells to SLVT, setup now 17.0 ps
    pass 6: 2 endpoints under 25 ps, 0 cells to SLVT, setup now 17.0 ps
    hold pass 1: 0 endpoints under 2 ps, 0 cells back, hold now 4.8 ps
    5_eco3: 446 cells to SLVT; setup 17.0 ps in functional mode, hold 4.8 ps with the scan controls free

Each threshold round took 14 minutes. The two endpoints left under 25 ps
have no RVT or LVT cell left on their paths. The slew misses are those of
the second round, since they lie in the wires.

Sign-off
--------

``make gds_top`` streamed the third round's database (3 minutes). The whole
sign-off run (``--out build/signoff/icache``, 20 minutes) read::

    SIGNOFF OPEN icache (not signed off): 24 passed; open: routing, ir, clocks, electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

=========================================  =====================  ======================
figure (sign-off, extracted)               top-be-08-routed-eco   this run
=========================================  =====================  ======================
router markers                             4                      2
DRC (147 of 732 windows), LVS              pass                   pass
setup, func SS / TT / FF                   -56.9 ps, 54 endp.     +17.0 / +145.7 / +204.2 ps
setup, shift SS                            met                    +5.54 ns
hold, worst corner                         met                    +4.6 ps (FF)
signal slew over 320 ps, SS / TT / FF      92 / 45 / 88 pins      76 / 67 / 76 pins
clock slew over 60 ps, TT                  3 pins (92.5 ps)       3 pins (90.0 ps)
port-register skew                         met                    met
IR drop VDD / VSS                          2.17% / 2.17%          2.18% / 2.17%
=========================================  =====================  ======================

The stage's own extraction matched sign-off's setup to 0.1 ps. The two
router markers are the two of top-be-08's four that none of the routes
removed: M3 spacing between VDD and ``net37216`` at the north-east corner of
``u_bank3`` (591.0, 104.0) um, and M4 spacing between the overlay SRAM
``g_sram[0]`` and the read-data net ``g_sram[1].rdata[0]`` at (259.0, 57.9)
um. The slew misses lie on the seven nets read on the second round; more
pins cross the limit at TT (67, was 45), since the second round's new routes
lengthened some of them. The clock-slew pins are still those of
``g_patch[0]``'s gated leaf. The VDD peak moved to the top's cells beside
``u_bank1``'s north-east corner (224.4, 102.9) um, with the leakage of the
swapped cells.

Own checks and reports
----------------------

``make own_checks`` and ``make reports RUN=top-be-10-eco-rounds
COMMIT=67fccc2`` on this layout and its sign-off run's parasitics read:

=========================================  =====================  ======================
figure                                     top-be-08-routed-eco   this run
=========================================  =====================  ======================
flat setup, func SS / FF                   -71.5 ps / met         +2.3 / +183.3 ps
flat hold, func FF / SS                    +1.0 / +7.7 ps         +4.8 / +7.9 ps
flat setup and hold, shift                 met                    met (hold +4.8 ps FF)
bank pins, SS (declared 320 ps)            339.4 to 354.9 ps      339.4 to 355.3 ps
bank pins, FF (declared 245 ps)            247.3 to 262.5 ps      247.3 to 262.8 ps
top's flops and SRAMs, SS                  510.2 to 655.7 ps      510.2 to 655.7 ps
banks' flops, SS                           552.6 to 621.5 ps      552.6 to 622.1 ps
flat skew SS / FF (limit 100 ps)           145.4 / 130.8 ps       145.5 / 130.8 ps
hold buffers, top / bank                   6.75% / 5.95%          6.77% / 5.95%
bank port budgets, late, func SS / FF      -304.9 / -36.8 ps      -225.3 / -8.2 ps
bank port budgets, late, shift SS / FF     -990.8 / -628.5 ps     -991.0 / -629.1 ps
bank port budgets, early                   -9.3 ps                -9.3 ps
SLVT share, top / strip                    6.5% / 6.6%            7.3% / 7.0% of 134,656 cells
track use over the banks                   59.4% (u_bank1)        59.4% (u_bank1)
flat utilization                           55.7%                  55.7%
scan chains, reset simulation              pass                   pass
=========================================  =====================  ======================

Flat timing now passes in both modes at SS and FF; its worst path at SS is
the request path from ``g_client[1].u_classify.classify_valid_reg`` into
``u_bank0``, through a hold buffer inside the bank (+2.3 ps). The clock is the tree of
top-be-07-long-wires, which no ECO round changed: ``u_bank1``'s pin misses
the declared latency by 10.3 ps beyond the 25 ps match, the latest leaf is
still the line-server SRAM ``g_sram[2]`` at 655.7 ps, and the flat skew is
145.5 ps.

``make handoff`` then rebuilt the views of both levels from this layout and
the reports above: 27 checksums match and every read-back passed (the top's
LEF 605.664 x 115.560 um with 1,996 pins, its GDS with 232 cells and the
four banks).

IR drop: the feed-point model
-----------------------------

The grid stage models each bump as one feed point on each M9 strap under
its 16 um pad, at the bump's centre. A sign-off run of the IR check alone on
top-be-08-routed-eco (``--only ir``, with a copy of the configuration that
spread each point over five points 3.2 um apart along its strap, across the
pad) read 2.05% on VDD and 2.13% on VSS, against 2.17% for each with one
point. The drop lies in the mesh between the bumps, not at the feed points,
so the model was left as it is, and the top's share needs a denser mesh or
a finer bump grid, which means a new grid stage and a new route.

Not run
-------

A ``make signoff`` from a fresh clone. The DRC deck ran on the 147 windows
that the sign-off command drew, not on the whole die. The clock tree, the
grid and the global route are those of top-be-07-long-wires: the
resistance-aware global route of top-be-09-resistance-aware was not routed,
and no new grid for the top's IR share was built.
