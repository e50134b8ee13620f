Top 16: the strip of the new tracker rule on the signed-off bank
================================================================

The top level of the RTL of commit 7829793 (34,383 cells synthesized), on
the views of the bank of bank-10-port-buffers, which signs off, with the
flow of top-be-15-miss-turns unchanged. The floorplan and grid of
top-be-15-miss-turns stand (the bank's abstract is unchanged, so ``make``
kept them); placement and every later stage ran again, since the bank's
timing views changed.

Placement
---------

``make build/icache/5_groute.odb`` (placement at four threads, the clock
and global-route stages at eight).

======================================  ======================  ======================
figure                                  top-be-15-miss-turns    this run
======================================  ======================  ======================
cells placed                            46,836 um2              46,849 um2 (68%)
congested cells after placement         17                      20
setup at placement (estimate)           +25.1 ps                +7.6 ps
setup on the placement's global route   -77.9 ps                -101.3 ps
======================================  ======================  ======================

Clock stage
-----------

::

    bank tree 173.5 to 236.7 ps at SS
    tap west: latest group 146.1 ps unchained
    tap inner_west: latest group 413.9 ps unchained
    tap spine: latest group 521.1 ps unchained
    tap inner_east: latest group 538.0 ps unchained
    tap east: latest group 480.4 ps unchained
    register target 538.0 ps, bank pins 295.7 ps (estimates)
    after repair: bank pins at SS (late) 294.4 293.7 297.7 297.1 ps, at FF (early) 186.0 185.3 188.4 187.8 ps
    after repair: 8031 flops at SS 487.5 to 561.4 ps (mean 540.3), at FF 269.7 to 322.7 ps
    after repair: hold buffers 451.1 of 8434.3 um2 of cells, 5.35%

The inner east tap's latest group set the register target, 19.4 ps later
than on top-be-15-miss-turns (518.6 ps, set by the spine tap).

Global-route stage
------------------

======================================  ==========================  ==========================
figure                                  top-be-15-miss-turns        this run
======================================  ==========================  ==========================
congested cells, first global route     40                          35
bank pins at SS, first global route     324.2 to 364.2 ps           316.9 to 328.9 ps
setup, first global route               -107.7 ps                   -127.6 ps (TNS -13.6 ns)
setup after sizing, global route        \-                          +10.2 ps
hold buffers of the last repair         \-                          1,639
congested cells, last route             37                          48
setup at the end of the stage           -63.7 ps (TNS -0.52 ns)     -23.9 ps (TNS -0.19 ns)
hold at the end of the stage            -4.9 ps                     -42.0 ps (TNS -0.39 ns)
bank pins at SS, end of the stage       317.4 to 368.0 ps           318.4 to 325.9 ps
flops and memories at SS, same          \-                          512.3 to 651.6 ps
======================================  ==========================  ==========================

On top-be-15-miss-turns the two west bank pins read about 47 ps late at this
point. The guides of that run's database show why: the net from
``clk_htree_inner_west`` (x 222.7 um) to ``clk_htree_channel_west``
(x 115.8 um), which should run straight along y 57.8 um, went down over
``u_bank1`` to y 35 um and y 20 um and back (its guide boxes add up to 342 um,
against 133 um for its east twin), and the channel buffer's input arrived at
321.3 ps against 272.9 ps on the east side. On the M6 guides of that
database the row it avoided carried one to three nets over ``u_bank1``, so
the detour is not explained by the congestion that the route left at its
end. In this run the same net routed straight and the four pins read
within 7.5 ps of each other; nothing was changed to that end, so the detour
can come back in another placement.

The setup misses at the end of the stage are requests into ``u_bank0``
(-23.9 ps at ``u_bank0/req_wave[11]``) and the L2 request path; the hold
misses are scan inputs of ``bank_init_done[0]_reg`` and
``u_regs.tag_count[12]_reg`` (-42.0 ps and -40.5 ps) and the data input of
``u_regs.tag_count``. The shortfall pass of the stage found 1,185
endpoints under the margin on the routed layers, with capture clock pins
up to 69.0 ps later than the placement's estimate. The stage routed on past
the overflow of 48 (``ALLOW_OVERFLOW=1``).

Detailed route
--------------

``make build/icache/5_route.odb`` at 14 threads, alone on the machine:
sixteen iterations (``ROUTE_ITERATIONS`` 15) took 4 h 24 min, peak 33.3 GB
(top-be-12-rebuild: 2 h 15 min from 25 placement overflows). A first start
of the same route in an earlier session was ended by the session's end at
its 13th iteration, with the same marker counts up to there::

    iteration  0       1       2       3      4      5      6      7      8      9      10   11   12   13   14   15
    markers    47,462  20,639  19,825  5,319  3,045  2,027  1,717  1,527  1,230  1,063  804  505  455  380  325  308
    top-be-12  45,134  19,475  19,053  4,818  2,656  1,604  1,269  1,034  865    725    423  296  219  114  87   81

The route stops with 308 markers (``5_route.drc.rpt``): 142 end-of-line
keep-outs, 71 shorts and 3 cut shorts, 39 metal spacings, 32 end-of-line
spacings and 21 cut spacings; 6 on M1, 108 on M2, 76 on M3, 74 on M4, 13 on
M5, 7 on M6 and 24 on the cut layers. 268 lie in the spine at x 287.3 to 348.9 um, y 44.3 to 100.5 um,
261 of them in x 275 to 300 um, y 75 to 100 um among the classify and patch
registers, where top-be-12-rebuild left 79 of its 81. The other 40 lie at
x 591.1 to 599.8 um, y 94.5 to 101.8 um, between the north-east corner of
``u_bank3`` and the die's east edge, on the east tap's register clock, a
fill-clock leaf, ``fill_data[157]`` and repair buffers' nets (top-be-12:
one marker there). No antenna violation. The markers follow the
global-route stage's 48 congested cells, against 37 on top-be-15 and the
25 after placement on top-be-12; the stage's last hold repair added 1,639
buffers to a spine that the placement left at 68%.

Threshold round on the routed strip
-----------------------------------

``make build/icache/5_vt.odb`` (``eco_vt.tcl`` on the route stage's
database and its own extraction, ten threads, 22 minutes)::

    5_route: setup -116.2 ps in functional mode, hold -45.8 ps with the scan controls free
    pass 1: 292 endpoints under 25 ps, 1247 cells to SLVT, setup now -46.5 ps
    pass 2: 54 endpoints under 25 ps, 45 cells to SLVT, setup now -31.8 ps
    pass 3: 35 endpoints under 25 ps, 28 cells to SLVT, setup now -28.2 ps
    ...
    pass 10: 21 endpoints under 25 ps, 4 cells to SLVT, setup now -28.2 ps
    hold pass 1: 255 endpoints under 2 ps, 23 cells back, hold now -45.8 ps
    ...
    hold pass 4: 242 endpoints under 2 ps, 0 cells back, hold now -45.8 ps
    5_vt: 1346 cells to SLVT; setup -42.1 ps in functional mode, hold -45.8 ps with the scan controls free

The worst setup path runs from ``g_client[3].u_classify.classify_valid_reg``
into ``u_bank0`` (-42.1 ps; top-be-12-rebuild's threshold round: -29.3 ps).
The round's report lists 749 pins over the 320 ps slew limit at SS, worst
the scan-enable pins of the return crossbar's cloned egress clock gates
(525.1 ps at ``u_return_xbar.g_egress[3].u_egress_gate.u_icg_inner_east_1/SE``),
the class that ``icache:electrical`` already lists on top-be-14. The round
moves no wire, so the 308 router markers stand.

First repair round, repair only
-------------------------------

``make build/icache/5_eco.odb`` (ten threads) ran the round's repair
session (``eco.tcl``, 20 minutes) and wrote ``5_eco.repair.odb``::

    routed: setup -42.1 ps in functional mode, hold -45.8 ps with the scan controls free
    4 clock nets with pins over 60 ps at SS, 4 buffers to strengthen
    5_vt: 308 router markers on 197 nets
    [INFO RSZ-0038] Inserted 58 buffers in 74 nets.
    [INFO RSZ-0094] Found 16 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 518 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 560 hold buffers.
    1413 nets to route again for 629 new, moved or resized cells and the route stage's markers, and 1474 nets that cross those cells

The round's route (``eco_detail.tcl``) was first started in an earlier
session and ended after five minutes by that session's end.

First repair round's route
--------------------------

Started again from the repair database (``eco_detail.tcl`` with
``ECO_TARGET=5_eco``, ten threads, flow of commit b838b32), the route
stopped 18 minutes in, at 70% of its first iteration, on
``u_line_server.entry_data[319]_reg/SE`` (DRT-1231, a pin without an access
point). The flow then took the wires off that cell's nets and called the
router again in the same session. That second start read::

    iteration  0       1       2       3       4       5       6       7       8       9       10
    markers    51,680  24,692  22,950  20,297  19,558  19,146  18,925  18,832  18,809  18,663  18,567

against 20,024 after the first iteration of the same round on
top-be-13-repair-round, whose route did not stop. The markers were
spread over M2 to M7 (2,454 shorts on M2, 2,026 on M4, 711 on M6 after
the tenth iteration), not gathered at the stopped cell. The route was
stopped in its twelfth iteration, since it no longer converged. The
restarts of top-be-11-grid-and-gap's first round, also in one session,
had read 46,246 markers after a second start. What in the router's
state a stopped call leaves to the next one was not read; the flow no
longer restarts in the session (commit dc706da): a stop lists the pins
in ``5_eco.noaccess.txt`` and fails the session, and the next session
reads the repair database again, takes the wires off the listed cells'
nets (five nets here) and routes. ``make`` runs up to six such sessions.

The route of a fresh session (``eco_detail.tcl`` of commit dc706da, the
stopped pin listed by hand, since the stopped session predates the list;
ten threads, its first iteration beside the stopped sign-off run below,
peak about 31 GB) did not stop on a pin and converged::

    iteration  0       1      2      3      4      5      6    7    8    9    10   11   12   13
    markers    33,571  6,565  4,771  2,151  1,569  1,180  907  778  697  619  408  321  229  189

Its iterations from the eighth on took about ten minutes each, against
three to five on top-be-13-repair-round, whose route began from 81
markers and had 151 at its ninth iteration. The route was still in its
fifteenth iteration (of 20) when this session's work had to land, and
was stopped there, so ``5_eco.odb`` still does not exist. The
repair database and the pin list (``5_eco.noaccess.txt``) stay in the
build folder; the route is started again from them with
``ECO_TARGET=5_eco`` and ``eco_detail.tcl`` (about three hours at ten
threads at this pace).

The change of dc706da touches only the route procedures, which the
threshold round (``eco_vt.tcl``) and the repair session (``eco.tcl``) do
not call, so the content stamps of ``5_vt`` and ``5_eco`` in the build
folder were written again for the new scripts and ``5_vt.odb`` dated after
them, so that ``make`` does not run those two sessions again.

Sign-off of the threshold round's layout, stopped
-------------------------------------------------

While that route ran, the threshold round's layout was streamed
(``finish.tcl`` with ``FINISH_SOURCE=5_vt``, five minutes) and given to
``signoff run signoff/icache.toml -j 5``, its out-of-memory score raised so
that the route would survive. The kernel ended the run's main process
35 minutes in (7.7 GB, with the route at 31 GB), during the DRC and routing
checks, so the run gave no verdict and no report; mutants, DRC, routing,
clocks, IR drop, goals and the rest did not report. What it printed before::

    PASS  size, structure, design, crossings, equiv, placement, grid, macros, power, parasitics, corners
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  lvs          shorts: 55 shorts (at the route stage's markers)
    OPEN  electrical   slew over 320 ps on 715 pins at SS, 478 at TT, 536 at FF, worst
                       u_return_xbar.g_egress[3].u_egress_gate.u_icg_inner_east_1/SE 0.525 ns
    FAIL  slack        setup/func/SS -42.1 ps, g_client[3].u_classify.classify_valid_reg to
                         u_bank0/req_wave[9], 10 of 18,672 endpoints
                       hold/func/SS -17.9 ps (21 endpoints), TT -25.9 ps, FF -45.8 ps (160 endpoints),
                         worst u_regs.tag_count[15]_reg to bank_init_done[0]_reg/SI
                       removal/shift/FF -16.6 ps, rst_n to u_reset.bank_stage4[0]_reg/RESETN, 2 endpoints

The bench, coverage and equivalence items are the first sign-off results
of the top's present RTL; the layout items are those of a strip that
has not had its repair rounds, which exist to mend its hold misses,
markers and slew.

Not done
--------

The strip of this run is not finished and not signed off. The first
repair round's route was stopped at its fifteenth iteration (189 markers
after the fourteenth) so that the session's work could land. The second repair round ``5_eco2``, the threshold round ``5_eco3``, the
finish of the repaired strip and a whole sign-off run of it have not been
run; on top-be-12-rebuild the first repair round took 81 markers to 1 and
the second to none. The own checks, the reports and the hand-off remain
those of the RTL before commit 7829793 (top-be-13-repair-round,
top-be-14-second-round), as do the reasons in ``signoff/pending``. The
cause of the global-route stage's 48 congested cells and of the 40 markers
at ``u_bank3``'s north-east corner was not read.
