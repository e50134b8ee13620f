Top 13: the first repair round routed, and power vias inside the memories' bars
===============================================================================

The routed strip of top-be-12-rebuild, taken on from the first repair
round's database (``5_eco.repair.odb``, written at commit 89f537b's flow),
with the bank of bank-08-power-vias. The flow scripts of the route and the
rounds are unchanged, so the stage hashes held and nothing before the
repair round was built again.

Repair round's route
--------------------

The round's route (``eco_detail.tcl`` with ``ECO_TARGET=5_eco``, ten
threads) was cut at its 13th iteration by the end of the previous build
session, and was run again from the repair database. It ran its 20
iterations in 4,610 s (peak 31.6 GB)::

    iteration  0       1      2      3    4    5    6    7    8    9    10  11  12  13  14  15 .. 20
    markers    20,024  2,573  1,630  591  324  258  195  195  183  151  99  76  76  11  7   1  .. 1
    eco route: 4610 s, 0 stops, session peak 31.6 GB, 1 router markers on 2 nets

The iterations after the 13th took the 76 markers among the spine's
classify and patch registers, which the route stage had left after its 15
iterations, down to one: a metal spacing on M3 between net ``_16408_`` and
the VSS via stack under the strap at x = 288.46 um, (288.46, 96.10) um.

On its own extraction the round reads::

    worst slack min -17.19
    worst slack max -245.18

Setup got worse by 216 ps, on one path. The repair had moved the repeater
``wire25204`` by 1.1 um in legalization, so its input net ``net18769`` lost
its wires. That net runs 79 um (half perimeter) from ``place18769``
(BUFx2, (314.4, 97.6) um) to ``wire25204`` ((245.0, 107.3) um) through the
north band over ``u_bank1``, and its new route carries 57 fF, about three
and a half times what its half perimeter gives. At SS it takes 189 ps of
wire delay with 239 ps of slew at the driver, on the path from
``u_request_xbar.available[1]_reg`` to ``u_bank1/req_wave[3]``. This is the
same loss that the first repair round of top-be-11-grid-and-gap met: a net
routed again in the ECO goes round the band's congestion.

=====================================  ====================  ====================
figure (flow's extraction, SS)         threshold round       repair round
                                       (top-be-12-rebuild)   (this run)
=====================================  ====================  ====================
setup WNS, functional mode             -29.3 ps              -245.2 ps
setup TNS                              -0.04 ns              -1.13 ns
setup endpoints failing                2                     29
hold, scan controls free               -29.0 ps              -17.2 ps
pins over the 320 ps slew limit        331                   69
router markers                         81                    1
=====================================  ====================  ====================

Apart from the one path, the failing endpoints are 23 of the spine's
``classify_word``, ``classify_dest`` and ``classify_sram`` registers (-73.9
to -4.8 ps) and five more bank pins (-77.7 ps at ``u_bank0/req_tag[0]`` to
-0.4 ps).

Threshold round
---------------

``5_eco3`` (``eco_vt.tcl`` on the repair round's database,
``TOP_VT_SOURCE=5_eco``)::

    5_eco: setup -245.2 ps in functional mode, hold -17.2 ps with the scan controls free
    pass 1: 37 endpoints under 25 ps, 46 cells to SLVT, setup now -200.2 ps
    ...
    pass 6: 8 endpoints under 25 ps, 0 cells to SLVT, setup now -200.2 ps
    hold pass 1: 2 endpoints under 2 ps, 0 cells back, hold now -17.2 ps
    5_eco3: 74 cells to SLVT; setup -200.2 ps in functional mode, hold -17.2 ps with the scan controls free

The swaps mend every other path, and the worst stays on the detoured net,
whose delay is in the wire.

The second repair round (``5_eco2``) was not run: its route would take the
nets of every moved cell through the same band again, and the session did
not have the two hours that a round takes.

Sign-off of the threshold round's layout
----------------------------------------

``make gds_top TOP_VT_SOURCE=5_eco TOP_FINISH_SOURCE=5_eco3`` streamed the
layout with the narrowed power vias of bank-08-power-vias (1,464 of them at
the top, over the overlay and patch SRAMs). The whole sign-off run from
main (``signoff run signoff/icache.toml``, 47 minutes at eight cores)::

    SIGNOFF FAIL icache (not signed off): 22 passed; failed: drc, lvs; open: routing, slack, clocks, electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

``drc`` and ``lvs`` failed only because nothing failed under their pending
rows any more, and both rows were removed:

* ``drc``: no judged marker in the 147 of 732 windows drawn (1,093 of
  M4.W.3 and 6 among the router markers on top-be-12-rebuild).
* ``lvs``: no short and no open of 61,366 nets (13 shorts).

=====================================  ====================  ====================
figure (sign-off, extracted)           top-be-12-rebuild     this run
                                       (threshold round)
=====================================  ====================  ====================
setup, func SS                         -29.3 ps (2)          -200.2 ps (1)
setup, func TT / FF                                          +19.4 / +138.5 ps
hold, FF                               -29.0 ps (98)         -17.2 ps (2)
output hold                            -0.3 ps               met
router markers                         81                    1
DRC markers judged (147 windows)       1,099                 0
LVS shorts                             13                    0
slew over 320 ps, SS                   331 pins              68 pins
clock slew, TT                         53.3 ps               53.5 ps
port-register skew, SS                 98.7 ps               98.6 ps
IR drop VDD / VSS                      1.53% / 1.44%         1.89% / 1.61%
wire length                                                  1,270,216 um
=====================================  ====================  ====================

The IR drop rose by 0.36 and 0.17 points with the same feed points, and
its VDD peak stays at a repair buffer beside ``u_bank1``'s north-east
corner ((224.4, 103.4) um). Whether the repair round's cells there or the
narrowed vias raised it was not separated. Both rails stay under the top's
2%. Port skew did not move, since the ECO rounds leave the tree as it is;
its two causes are traced in ``signoff/pending`` (icache:clocks).

Own checks and reports
----------------------

``make own_checks`` and ``make reports RUN=top-be-13-repair-round
COMMIT=cee8408`` (the latter with a scratch ``SCRIPTS_DIR``, side by side)
on this run's sign-off outputs:

==========================  =================================================  ======
check                       figure                                             result
==========================  =================================================  ======
reset simulation            no unknown control bit, RTL and netlist            pass
scan shift                  21 chains, 25,550 flops, longest 2,006             pass
flat utilization            55.4% of the core                                  pass
Vt mix                      SLVT 8.1% top, 6.6% bank, 7.3% of 134,430 cells    pass
track use over the banks    59.4% over ``u_bank1`` (limit 75%)                 pass
flat timing                 func setup -256.4 ps SS, hold -17.2 ps FF          fail
clock table                 latest 669.1 ps SS, skew 255.6 / 204.0 ps          fail
port budgets                late -445.5 ps SS func, early -31.2 ps SS          fail
==========================  =================================================  ======

The flat setup miss is the request into ``u_bank1`` above, timed to the
bank's own register (``u_bank1/head_wave[3]_reg``). The bank pins meet the
declared latency in all four instances (312.6 to 319.5 ps at SS, 229.7 to
234.8 ps at FF); hold buffers are 5.72% of a bank's cell area and 7.02% of
the top's. The clock table and port budgets are in ``doc/reports``.

Not done
--------

The second repair round (``5_eco2``) was prepared on this round's database
(34 hold buffers, 73 resized cells, 10 clones; its own estimate -67.8 ps
setup and +6.0 ps hold) and its route was started after this record's
sign-off run. The top's ``--release`` run was not made, since the whole run
above already fails; the bank's release run passed (runs/release-1.0.rst).
