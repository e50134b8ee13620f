Top 07: repeaters on the long wires, copies of spread clock buffers, hold on the routed layers' clocks
=====================================================================================================

The floorplan, grid and bank views are those of top-be-06-wide-spine (die
605.664 x 115.560 um). This run changes the top's placement, clock and
global-route stages (commit af2a321) at the causes read on the routed strip
of top-be-06-wide-spine, and routes the result with more iterations.

Causes read on top-be-06-wide-spine
-----------------------------------

Each probe read the routed database and its extracted wires in OpenROAD.

* **Setup.** The worst path (-105.7 ps) ended on ``u_bank0/req_wave[14]``
  behind a ``BUFx3`` at (310.7, 101.8) um in the spine, whose net ran 237 um
  to the pin at (73.5, 99.2) um with no repeater: 70.8 fF, 240 ps of wire and
  0.72 ns of slew at the pin. Of the 3,060 bank pins, 1,555 read over 150 ps
  of slew at SS and 508 over 320 ps, up to 2.69 ns on ``u_bank3``'s scan
  inputs, and 372 signal nets spanned more than 150 um. No limit binds such a
  net: the bank's timing view sets no slew limit on its inputs, and the
  driver's own pin meets its limit however long the wire, so repair never
  buffered them.
* **Clock slew.** The 24 clock pins over 60 ps at TT hang on tree nets whose
  sinks lie on both sides of a bank. One net below the tap beside
  ``u_bank1`` (``clknet_2_0_0_clk_tap_inner_west_out_regs``) reached eight
  sinks in the north and south bands over 189.8 um (half-perimeter with its
  driver) and read 104 to 131.7 ps; three more of that tap spanned 65 to 77
  um and read 59.5 to 68.1 ps, and one gated leaf of 54 um read 102.9 ps on
  one pin.
* **Hold.** The misses at FF are one-stage paths whose capture clocks came
  later than the clock stage's estimate: the patch registers' scan inputs
  and the patch memory's inputs, whose clock buffer reads 90 ps into the
  memory's 25 fF clock pin. Hold was repaired on the placement's estimate,
  and the global-route wires then read -30.8 ps.
* **Router markers.** Of the 485 markers, 164 lie in one 5 um square at
  (285 to 290, 95 to 100) um among the classify registers and their clock
  buffers, and 165 at (590 to 595, 95 to 105) um, the north-east corner of
  ``u_bank3``, where the fill bus leaves the east end for the north band.
  The global route already had an overflow of three tracks there.

Changes
-------

* Placement repairs with ``-max_wire_length 80`` (um), and so does the
  global-route stage's pass on the placement's estimate. On the routed
  layers that repair had not finished after ten minutes, since every new
  repeater reroutes its nets, so it runs there without the limit.
* The clock stage splits the sinks of every tree net that spread over 50 um
  into parts of at most 40 um. The tree buffer moves to the centre of its
  largest part, and each other part gets a copy of it, fed from the same net,
  so that no sink gets another stage.
* After the global-route stage's hold repair and reroute, each endpoint under
  the hold margin on the global-route wires gets the difference between its
  slack there and on the placement's estimate as hold uncertainty on its
  capture clock pin, the repair runs again on the estimate, and the
  uncertainties come off. A repair on the global-route parasitics themselves
  reroutes every buffer's nets, and 787 endpoints had not finished a first
  pass after 20 minutes.
* The detailed route runs 16 iterations instead of 9.

Placements and clock trees compared
-----------------------------------

Four builds shared the floorplan; each was judged on its own global route.
Build b placed with a limit of 120 um; c and d took a's placement.

=================================  ================  ================  ================  ================
figure                             a: 80 um, extra   b: 120 um, extra  c: 80 um, no      d: 80 um, copies
                                   buffer per part   buffer per part   split             (routed)
=================================  ================  ================  ================  ================
buffers from repair at placement   6,741 + 672       4,224 + 238       as a              as a
placed setup (estimate)            +13.0 ps          +17.5 ps          as a              as a
overflow after placement           33                45                as a              as a
setup on placement's global route  -90.4 ps          -92.6 ps          as a              as a
flops at SS, clock stage estimate  505.9 to 585.2    506.0 to 585.9    512.1 to 565.4    501.4 to 561.5
memories at SS, same               542.2 to 592.1    542.2 to 592.1    528.7 to 535.3    527.8 to 545.8
flops and memories, global route   532.1 to 698.9    not read          532.1 to 618.2    532.1 to 634.9
setup after sizing, global route   +9.4 ps           +10.2 ps          +0.2 ps           +10.1 ps
=================================  ================  ================  ================  ================

The placer's spread between builds is about ten overflows (top-be-05-centre-spread),
so a and b differ within it, and both placements overflowed more than
top-be-06-wide-spine's (8). An own buffer for each part put the latest sink
80 ps later on the global-route wires, and build a, b and c were stopped in
the global-route stage. Build d went on:

=================================  ======================  ======================
global-route stage                 top-be-06-wide-spine    d
=================================  ======================  ======================
congested cells, first route       25                      45
setup, before repair               -136.4 ps               -118.3 ps
setup after sizing                 not read                +10.1 ps
hold endpoints under the margin
on the global-route wires after    not read                1,077 (880 clock pins,
the estimate's repair                                      up to 74.7 ps late)
hold buffers of the second pass    none                    1,436
congested cells, last route        20                      48
setup at the end of the stage      -63.1 ps                -59.9 ps (TNS -0.43 ns)
hold at the end of the stage       -30.8 ps                -17.6 ps (TNS -1.38 ns)
bank pins at SS, global route      340.7 to 360.7 ps       362.8 to 387.6 ps
flops and memories at SS, same     532.3 to 628.3 ps       532.1 to 645.0 ps
=================================  ======================  ======================

The 48 congested cells lie in the north band over ``u_bank1`` (34), over
``u_bank2`` (7) and at the east end's corner (7). Of the 647 nets whose
pins lie more than 10 um on either side of x = 185 um, over ``u_bank1``,
454 have most of their pins north of the centreline and 193 south: the fill
bus and ``u_bank0``'s request, command and half its return data all reach
pins on the banks' north edges. The database misses
the rule of no overflow, and was routed so that the changes could be read
on extracted wires.

Detailed route and sign-off
---------------------------

Sixteen iterations at 14 threads took 2 h 18 min, the first nine 97
minutes against 73 for top-be-06-wide-spine's nine, and the last seven four
to eight minutes each::

    iteration    0       1       2       3      4      5      6    7    8    9    10   11   12   13   14   15
    markers      32,383  13,836  13,816  2,847  1,295  1,017  861  820  725  536  387  320  231  163  111  93

Of the 93 markers, 78 lie within 10 um of (290, 95) um among the classify
registers, 60 of them in one 5 um square, and 12 are M5 spacing markers at
the die's north and south edges over the spine, as in top-be-06-wide-spine.
The east end's corner, with 165 markers there, has none. The markers still
fell by a fifth or more an iteration at the end.

The finish stage's report, on its own extraction with the bank views, read
setup -143.9 ps (TNS -5.16 ns) and hold -18.6 ps (TNS -1.65 ns), against
-105.7 and -31.5 ps on top-be-06-wide-spine. The worst paths still end on
``u_bank0``'s request pins::

    g_client[1].u_classify.classify_valid_reg/CLK    574.7 ps (clock)
    place19076/Y (BUFx6f, 61 loads, 60.4 fF)          881.2
    _49503_/Y (OA222x2)                              1077.6
    place18765/Y (BUFx3, 20.9 fF)                    1182.5
    wire25162/Y, wire25161/Y, wire31669/Y, wire25160/Y  1250.3, 1305.1, 1333.5, 1409.1
    u_bank0/req_wave[15]                             1424.8 (required 1280.9, slack -143.9)

The four repeaters on the 240 um to ``u_bank0`` take 280 ps, the same as
the bare wire of top-be-06-wide-spine took with its driver, so at 80 um
apart on the layers that the router gave them they gain nothing. The path
also starts 19 ps later (574.7 against 555.8 ps) and loses 196 ps behind a
decoder buffer with 61 loads across the spine, which the global-route stage
only sizes. The slew at the bank pins is now at most 85.6 ps (was 0.72 ns).

The whole sign-off run (``--out build/signoff/icache``, 40 minutes) read::

    SIGNOFF OPEN icache (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, goals, record

=========================================  =====================  ===================
figure (sign-off, extracted)               top-be-06-wide-spine   this run
=========================================  =====================  ===================
router markers                             481                    93
DRC markers                                29 in 4 rules          9 in 4 rules
LVS shorts                                 69                     11
setup, func SS                             -105.7 ps, 71 endp.    -143.9 ps, 130 endp. (TNS -4.8 ns)
hold, FF                                   -31.5 ps, 408 endp.    -18.6 ps, 220 endp. (TNS -1.7 ns)
hold, SS                                   not read               -9.1 ps, 3 endp.
signal slew over 320 ps, SS                314 pins (0.54 ns)     354 pins (0.50 ns)
port buffer load over 92.16 fF             2 pins                 none
clock slew over 60 ps, TT                  24 pins (131.7 ps)     4 pins (115.2 ps)
port-register skew                         47.7 ps FF, 2 regs     met
IR drop VDD / VSS                          3.29% / 2.77%          2.17% / 2.17%
=========================================  =====================  ===================

Every DRC marker, LVS short and router marker but the twelve at the die's
edges lies at the classify registers near (290, 95) um. The IR peaks moved
from the top's cells beside the overlay SRAM stack to ``u_bank1``'s load
(VDD) and the overlay SRAM ``g_sram[0]`` (VSS). The worst hold paths now end
on the patch SRAM's inputs, and the setup misses are those of the path
above.

The own checks (``make own_checks`` on this layout and the sign-off run's
parasitics) read:

=========================================  =====================  ===================
figure                                     top-be-06-wide-spine   this run
=========================================  =====================  ===================
flat setup, func SS                        -229.4 ps              -159.9 ps (TNS -27.8 ns)
flat hold, func FF                         -31.5 ps               -18.6 ps
flat hold, shift SS / FF                   -20.4 / -31.5 ps       -9.1 / -18.6 ps
track use over the banks                   56.3% (u_bank1)        59.4% (u_bank1)
flat utilization                           54.4%                  55.6%
SLVT share of the strip                    6.7%                   6.5%
scan chains, reset simulation              pass                   pass
=========================================  =====================  ===================

The flat setup miss lies inside ``u_bank0`` at its head registers, behind
the late request pins. The clock table (``make reports``, the same
parasitics) moved the other way:

=========================================  =====================  ===================
figure                                     top-be-06-wide-spine   this run
=========================================  =====================  ===================
bank pins, SS (declared 320 ps)            325.1 to 336.1 ps      339.1 to 350.5 ps
bank pins, FF (declared 245 ps)            233.4 to 243.6 ps      247.0 to 258.0 ps
top's flops and SRAMs, SS                  509.3 to 614.6 ps      510.2 to 656.5 ps
banks' flops, SS                           536.9 to 600.9 ps      550.9 to 615.3 ps
flat skew SS / FF (limit 100 ps)           105.3 / 104.1 ps       146.2 / 131.4 ps
hold buffers, top / bank                   5.75% / 5.95%          6.12% / 5.95%
=========================================  =====================  ===================

The bank's port budgets in its four placed contexts (``make reports``) miss
by up to -393.8 ps at SS and -34.6 ps at FF in functional mode (was -356.4
and -115.6 ps), -987.4 and -626.1 ps in shift mode (was -782.2 and -522.3
ps), and by -9.3 ps early at FF (was -10.1 ps).

``u_bank1``'s pin now misses the 25 ps match by 5.5 ps at SS. The global
route had already put the bank pins 20 to 30 ps later than on
top-be-06-wide-spine (362.8 to 387.6 against 340.7 to 360.7 ps), on the same
trunk and H-tree, so the tree's wires took longer paths through the more
congested bands. The top's latest leaf came 95 ps after the clock stage's
estimate (656.5 against 561.5 ps, where top-be-06-wide-spine's came 45 ps
after), and the cause was not found. The layout is kept, since its routing,
DRC, LVS, hold, IR and clock-slew figures are the closest to sign-off so
far, and its setup, signal-slew and clock-arrival misses are listed with
these figures.

``make handoff`` then rebuilt the views of both levels from this layout and
the reports above, and every read-back passed.

Not run
-------

The ECO stage on this layout; a ``make signoff`` from a fresh clone. Build
b was stopped in the global-route stage and not routed, and builds a and c
as well, so the clock copies were compared with the other two variants at
the global route only.
