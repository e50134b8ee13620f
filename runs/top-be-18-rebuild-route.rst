Top 18: the strip of the new tracker rule rebuilt and routed in one session
=========================================================================

The build folder of top-be-17-rebuild was lost with the machine, so both
levels were rebuilt again from synthesis in an empty build folder, with the
RTL of commit 7829793 and the flow of commit 74a0ee1 unchanged (the clock
trunks' global routes held straight, ``flow/icache/trunk_routes.tcl``). No
script was changed for this run: the route of top-be-17-rebuild fell as
fast as top-be-16-final-bank's through its first four iterations, so the
three causes that record left unread were left for a later build and the
strip was taken through the detailed route as ``make`` builds it.

Bank
----

``make bank_views`` (synthesis to the timing views, 21 minutes), then the
whole sign-off run ``signoff run signoff/icache_bank.toml --out
build/signoff/icache_bank -j 8``, beside the top's placement::

    SIGNOFF PASS icache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal the row of bank-10-port-buffers in ``runs/signoff.csv``
(16,145 cells synthesized, cell area 3,140.5 um2, setup +17.7 ps, hold
+7.9 ps, 19,282 timed endpoints, wire length 145,720 um, power 43.74 mW),
so no new row was recorded.

Placement
---------

``make build/icache/5_route.odb`` (placement at four threads, 8 minutes; the
clock stage at eight, 9 minutes; the global-route stage at eight,
22 minutes).

======================================  ======================  ======================
figure                                  top-be-17-rebuild       this run
======================================  ======================  ======================
cells placed                            46,832 um2 (68%)        46,862 um2 (68%)
congested cells after placement         11                      25
setup at placement (estimate)           +28.9 ps                +22.6 ps
setup on the placement's global route   -118.6 ps               -86.3 ps (TNS -1.00 ns)
======================================  ======================  ======================

The inputs, scripts and thread count are those of top-be-17-rebuild, and
the placement differs from it again, as top-be-17-rebuild's differed from
top-be-16-final-bank's; each ran on a new machine, and why the placement
differs between them was not read. The 25 congested cells lie where
top-be-17-rebuild's did: 8 at x 149.9 and 158.5 um over ``u_bank1``, 7 at
x 200.1 to 201.8 um at the west fill stage's region edge, 6 at x 417.8 to
434.9 um over ``u_bank2`` and 4 at ``u_bank3``'s north-east corner (x 590.5
to 591.1 um, y 98.6 to 99.2 um, over by up to 3); none in the spine.

Clock stage
-----------

::

    bank tree 173.5 to 236.7 ps at SS
    tap west: latest group 145.9 ps unchained
    tap inner_west: latest group 416.7 ps unchained
    tap spine: latest group 514.4 ps unchained
    tap inner_east: latest group 536.5 ps unchained
    tap east: latest group 480.4 ps unchained
    register target 536.5 ps, bank pins 295.7 ps (estimates)
    after repair: bank pins at SS (late) 294.4 293.7 297.7 297.1 ps, at FF (early) 186.0 185.3 188.4 187.8 ps
    after repair: 8031 flops at SS 515.3 to 559.7 ps (mean 537.8), at FF 280.7 to 322.6 ps
    after repair: 3 memories at SS 532.3 to 543.8 ps (mean 537.8), at FF 292.1 to 300.3 ps
    after repair: hold buffers 442.0 of 8442.9 um2 of cells, 5.24%

Global-route stage
------------------

======================================  ==========================  ==========================
figure                                  top-be-17-rebuild           this run
                                        (straight trunks)
======================================  ==========================  ==========================
congested cells, first global route     16                          42
bank pins at SS, first global route     305.0 to 308.9 ps           303.9 to 309.0 ps
setup, first global route               -153.6 ps (TNS -7.09 ns)    -166.0 ps (TNS -7.49 ns)
hold endpoints under the margin on      740 (557 clock pins, up to  843 (368 clock pins, up to
the global-route wires                  27.1 ps late)               28.4 ps late)
hold buffers added there                not read                    1,112
congested cells, last route             35                          32
setup at the end of the stage           -99.3 ps (TNS -1.63 ns)     -50.6 ps (TNS -0.47 ns)
hold at the end of the stage            -4.8 ps (TNS -0.01 ns)      -5.1 ps (TNS -0.01 ns)
bank pins at SS, end of the stage       304.8 to 309.0 ps           304.8 to 309.0 ps
bank pins at FF, end of the stage       191.1 to 194.3 ps           191.1 to 194.3 ps
flops and memories at SS, same          532.2 to 588.1 ps           538.3 to 598.7 ps
======================================  ==========================  ==========================

Each global route had five or six clock nets straightened; the inner west
H-tree net, which the router again took round ``u_bank1``, was routed at
228.0 um against 109.4 um planned before it was straightened. The worst
setup paths at the stage's end are again requests into ``u_bank0`` (-50.6 ps
at ``u_bank0/req_tag[15]``, -38.1 ps at ``req_wave[0]``), then two
classify registers (-30.2 ps at ``classify_word[1]_reg/D``); the hold
misses are scan inputs of client 0's return registers (-5.1 ps at
``cl0_ret_data[75]_reg/SI``).

The 32 congested cells of the last route (``5_route.incremental.rpt``), all
horizontal: 15 at x 190.9 to 210.3 um over the east end of ``u_bank1`` and
the west fill stage's region edge (13 of them at x 200.1 to 201.8 um), 4 at
x 149.9 to 158.5 um over ``u_bank1``, 3 at x 417.8 to 434.9 um over
``u_bank2``, 5 at ``u_bank3``'s north-east corner (x 590.5 um, y 97.5 to
99.2 um, over by up to 4), one at x 250.8 um in the band and one in the
spine at x 305.5 um, y 34.8 um.

The bank pins read 11 to 15 ps under the declared 320 ps at both global
routes, as on top-be-17-rebuild: the clock stage aims them at 310 ps once
routed, with an offset of 23 ps between its estimate and the routed wires
that was read on top-be-10-eco-rounds' extraction, and on straight trunks the
offset at global route is 9 to 13 ps. Whether the offset should be read again
on this strip's extraction was not decided here.

Detailed route
--------------

``make build/icache/5_route.odb`` at 14 threads, alone on the machine, from
23:29 to 01:37 (2 h 8 min for sixteen iterations, ``ROUTE_ITERATIONS`` 15;
peak 33.2 GB)::

    iteration  0       1       2       3      4      5      6      7      8      9      10   11   12   13   14   15
    markers    47,178  19,982  19,514  5,129  3,190  1,987  1,698  1,544  1,271  1,033  646  465  311  226  142  134
    top-be-16  47,462  20,639  19,825  5,319  3,045  2,027  1,717  1,527  1,230  1,063  804  505  455  380  325  308

The route stops with 134 markers (``5_route.drc.rpt``): 66 end-of-line
keep-outs, 23 shorts, 22 metal spacings, 19 end-of-line spacings and 4 cut
spacings; 5 on M1, 72 on M2, 25 on M3, 27 on M4, 1 on M6 and 4 on the cut
layers. All 134 lie in the spine, 97 of them in x 275 to 300 um, y 75 to
100 um among the classify and patch registers (top-be-16-final-bank: 261 of
308). None lies at ``u_bank3``'s north-east corner, where top-be-16's route
left 40 and this run's global route had 5 congested cells. No antenna
violation.

Threshold round on the routed strip
-----------------------------------

``make build/icache/6_final.gds`` ran on from the route: first
``5_vt.odb`` (``eco_vt.tcl`` on the route stage's database and its own
extraction, ten threads, 19 minutes)::

    5_route: setup -135.9 ps in functional mode, hold -29.9 ps with the scan controls free
    pass 1: 239 endpoints under 25 ps, 918 cells to SLVT, setup now -60.2 ps
    pass 2: 61 endpoints under 25 ps, 65 cells to SLVT, setup now -26.3 ps
    ...
    pass 8: 16 endpoints under 25 ps, 0 cells to SLVT, setup now -22.1 ps
    hold pass 2: 83 endpoints under 2 ps, 0 cells back, hold now -29.9 ps
    5_vt: 1044 cells to SLVT; setup -22.1 ps in functional mode, hold -29.9 ps with the scan controls free

The worst setup path runs from ``g_client[3].u_classify.classify_valid_reg``
into ``u_bank0`` (-22.1 ps, TNS -0.07 ns; top-be-16-final-bank's round:
-42.1 ps). The round's report lists 579 pins over the 320 ps slew limit at
SS (top-be-16: 749), worst the scan-enable pins of the return crossbar's
cloned egress clock gates (525.7 ps at
``u_return_xbar.g_egress[1].u_egress_gate.u_icg_inner_east_1/SE``). The
round moves no wire, so the 134 router markers stand.

First repair round
------------------

The round's repair session (``eco.tcl``, ten threads, 11 minutes)::

    routed: setup -22.1 ps in functional mode, hold -29.9 ps with the scan controls free
    1 clock nets with pins over 60 ps at SS, 1 buffers to strengthen
    5_vt: 134 router markers on 99 nets
    [INFO RSZ-0038] Inserted 57 buffers in 78 nets.
    [INFO RSZ-0094] Found 11 endpoints with setup violations.
    [INFO RSZ-0046] Found 294 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 320 hold buffers.
    873 nets to route again for 390 new, moved or resized cells and the route stage's markers, and 1031 nets that cross those cells

Its first route session (``eco_detail.tcl``) stopped 9 minutes in, at 40%
of its first iteration (6,407 markers so far), on
``cl2_ret_data[158]_reg/SE`` (DRT-1231, a pin without an access point), and
listed the pin in ``5_eco.noaccess.txt`` as it should. ``make`` then did
not start the next session: the recipe looked for the session's closing
error in the session's log, and that error goes to the session's standard
error only. This was the first time the loop met a stop. The recipe now
looks for the router's DRT-1231 message in the log, which is there
(``flow/top_backend.mk``). The second session was started by hand with the
recipe's own command (``ECO_TARGET=5_eco``, ``CORNERS="SS FF"``, ten
threads) so that the repair session need not run again; it took the
wires off the listed cell's five nets and routed.

That second session stopped in the same way 9 minutes in, at 70% of its
first iteration, on ``u_regs.stage_word[15]_reg/SE``, which it added to
the list. A third session, started by hand in the same way (wires taken
off the two listed cells' nets), passed its first iteration and was
converging when this record was written (20 iterations at most,
``ECO_ROUTE_ITERATIONS``)::

    iteration  0       1      2      3      4    5    6    7    8    9    10   11
    markers    19,610  3,367  2,366  1,127  705  545  472  418  399  295  214  176
    top-be-16  33,571  6,565  4,771  2,151  1,569  1,180  907  778  697  619  408  321

(top-be-16-final-bank's round, from 308 route markers, in a fresh session
after one stop.) Its iterations from the ninth on take four to five
minutes each. When the route ends, ``make build/icache/6_final.gds`` goes on
to the second repair round, the last threshold round and finish.

Not done
--------

The top of the present RTL is not laid out to the end and not signed off.
When this record was written the first repair round's route was still
going. The second repair round, the last threshold round, finish and GDS,
a whole sign-off run of the top, the own checks, the reports and the
hand-off views of this strip had not been run.

Not read or not tried (carried from top-be-17-rebuild):

* why the global router takes the west trunk round ``u_bank1`` where the
  rows it leaves are not full (the trunk is straightened after each global
  route, so the detour no longer reaches the layout);
* whether the clock stage's offset between its bank-pin estimate and the
  routed wires (23 ps, read on top-be-10-eco-rounds) should be read again
  on straight trunks, where it is 9 to 13 ps at global route;
* the fill ports beside ``u_bank3``: this route left no marker at its
  north-east corner, though its global route had 5 congested cells there;
* why the repair rounds' routes stop on scan-enable pins without an access
  point: the three stops whose pins were read (``cl2_ret_data[158]_reg/SE``
  and ``u_regs.stage_word[15]_reg/SE`` here,
  ``u_line_server.entry_data[319]_reg/SE`` on top-be-16-final-bank) are all
  on scan-enable pins of scan flops, and each
  costs a session's pin access and most of a first iteration (about
  10 minutes here).
