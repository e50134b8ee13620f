Top 08: the ECO stage on the routed strip
=========================================

This run takes the routed database of top-be-07-long-wires (``5_route.odb``)
through the top's ECO stage as commit 89212e4 has it, streams the result and
signs it off. Placement, clock trees and global route are those of
top-be-07-long-wires.

Cause
-----

On top-be-06-wide-spine the ECO stage held every net that its repair did
not touch as a special net, with the wiring near the changed nets copied
into special wires, and routed only the changed nets. Its first iteration
read 49,469 markers, and the second had reached 41 GB when it was stopped.
The router cannot rip up a special wire, so each conflict between a new net
and held wiring stays a marker, and the copied shapes filled the memory.

Changes
-------

* The stage's route is a plain detailed route of the whole database. Nets
  whose pins changed or moved, nets whose M1 and M2 wiring crosses a new or
  moved cell, and the nets with the route stage's markers lose their wires
  and get new guides from an incremental global route. The router keeps
  every other wire and rips one up only where it must, as the bank's ECO
  stage does. A pin without an access point (``DRT-1231``) takes its cell's
  nets out and the route runs again, twice at most.
* Repair and route run in two sessions. With both corners' extracted
  wires loaded the repair session held 27 GB, and with the router's workers
  beside it the first attempt reached 37 GB in the first iteration and was
  stopped.
* Clock pins over 60 ps of slew at SS, which bounds the typical corner's
  figure from above, get twice the drive on their tree buffer.
* ``make gds_top`` streams the ECO stage's database.

Repair
------

On the extracted wires of the routed strip the stage read::

    routed: setup -143.9 ps in functional mode, hold -18.6 ps with the scan controls free
    6 clock nets with pins over 60 ps at SS, 6 buffers to strengthen
    route stage: 93 router markers on 61 nets

Four leaf buffers went from ``BUFx12`` to ``BUFx24``; the two H-tree band
buffers were already the largest. ``repair_design`` found 72 slew
violations and inserted 58 buffers. Setup repair (margin 15 ps) resized 293
cells, 240 of them to a faster threshold flavour, cloned 3 and inserted 2
buffers, and hold repair (margin 6 ps) inserted 791 buffers for 597
endpoints. Legalization moved no cell more than 30.1 um. In all 900 cells
were new, moved or resized, and 1,853 nets lost their wires with 1,552
more that crossed those cells.

Route
-----

21 iterations at ten threads took 87 minutes, with a session peak of 31.1
GB::

    iteration    0       1      2      3    4    5    6    7    8    9    10   11   12  13  14  15  16-20
    markers      23,390  3,751  2,632  916  538  359  231  174  137  132  102  101  55  55  14  14  4

The stage's own extraction then read setup -56.9 ps and hold +1.0 ps.

Sign-off
--------

The whole sign-off run (``--out build/signoff/icache``, 33 minutes) read::

    SIGNOFF FAIL icache (not signed off): 21 passed; failed: drc, lvs; open: routing, ir, slack, clocks, electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

DRC and LVS failed only because nothing was left under their pending rows,
which were then removed. The run again with those rows gone
(``--out build/signoff/icache_full8``, 33 minutes) read::

    SIGNOFF OPEN icache (not signed off): 23 passed; open: routing, ir, slack, clocks, electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

=========================================  =====================  ======================
figure (sign-off, extracted)               top-be-07-long-wires   this run
=========================================  =====================  ======================
router markers                             93                     4
DRC markers (147 of 732 windows)           9 in 4 rules           none
LVS shorts                                 11                     none
setup, func SS                             -143.9 ps, 130 endp.   -56.9 ps, 54 endp.
                                           (TNS -4.8 ns)          (TNS -1.09 ns)
hold                                       -18.6 ps FF, 220 endp. met at every corner
signal slew over 320 ps, SS                354 pins (0.50 ns)     92 pins (0.49 ns)
clock slew over 60 ps, TT                  4 pins (115.2 ps)      3 pins (92.5 ps)
port-register skew                         met                    met
IR drop VDD / VSS                          2.17% / 2.17%          2.17% / 2.17%
=========================================  =====================  ======================

The four router markers are M3 spacing against the rails at the north-east
corner of ``u_bank3`` (591.0, 104.0) um and at the classify registers
(288.3, 97.2) um, M4 spacing at the pins of the overlay SRAM ``g_sram[1]``
(259.0, 57.9) um, and M6 spacing against VSS at (297.0, 90.4) um. The worst
setup path is still ``g_client[1].u_classify.classify_valid_reg`` to
``u_bank0/req_wave[6]``. The repair cleared it by 15 ps on the routed wires,
and the route of the new and crossing nets gave back 72 ps. The clock-slew
pins hang on the gated leaf of ``u_regs.g_patch[0]``, whose driver the
stage doubled, so the wire itself, routed round the spine's congestion,
sets the slew. Among the slew misses are flop outputs such as
``g_client[0].u_classify.patch_line[393]_reg/QN`` (0.46 ns on the stage's
own extraction), which the bank's ECO stage would size up and the top's
does not yet.

Own checks and reports
----------------------

``make own_checks`` and ``make reports RUN=top-be-08-routed-eco
COMMIT=89212e4`` on this layout and the first sign-off run's parasitics
read:

=========================================  =====================  ======================
figure                                     top-be-07-long-wires   this run
=========================================  =====================  ======================
flat setup, func SS                        -159.9 ps (TNS -27.8)  -71.5 ps (TNS -5.4 ns)
flat hold, func FF / SS                    -18.6 / -9.1 ps        +1.0 / +7.7 ps
flat hold, shift FF / SS                   -18.6 / -9.1 ps        +1.0 / +7.7 ps
bank pins, SS (declared 320 ps)            339.1 to 350.5 ps      339.4 to 354.9 ps
bank pins, FF (declared 245 ps)            247.0 to 258.0 ps      247.3 to 262.5 ps
top's flops and SRAMs, SS                  510.2 to 656.5 ps      510.2 to 655.7 ps
banks' flops, SS                           550.9 to 615.3 ps      552.6 to 621.5 ps
flat skew SS / FF (limit 100 ps)           146.2 / 131.4 ps       145.4 / 130.8 ps
hold buffers, top / bank                   6.12% / 5.95%          6.75% / 5.95%
bank port budgets, late, func SS / FF      -393.8 / -34.6 ps      -304.9 / -36.8 ps
bank port budgets, late, shift SS / FF     -987.4 / -626.1 ps     -990.8 / -628.5 ps
bank port budgets, early                   -9.3 ps                -9.3 ps
track use over the banks                   59.4% (u_bank1)        59.4% (u_bank1)
flat utilization                           55.6%                  55.7%
SLVT share of the strip                    6.5%                   6.6% of 134,627 cells
scan chains, reset simulation              pass                   pass
=========================================  =====================  ======================

The flat setup miss lies inside ``u_bank0`` at its head registers, behind
the request pins. The clock is unchanged apart from ``u_bank1``'s pin,
4.4 ps later, so that it now misses the declared latency by 34.9 ps against
a match of 25 ps. The latest leaf is still the line-server SRAM
``g_sram[2]`` (see top-be-09-resistance-aware for the cause).

``make handoff`` then rebuilt the views of both levels from this layout and
the reports above: 27 checksums match and every read-back passed.

A second round
--------------

A second round ran on a copy of this run's ECO database, with the ECO stage
of the branch ``eco-round2`` (commit 3bc4ad2), which also sizes up scan
flops whose output slew on the extracted wires is over 280 ps at SS. It
sized up 8 flops, resized 87 cells for setup (repair reached +4.6 ps, short
of its 15 ps margin at ``u_bank0/req_valid``), inserted 26 hold buffers,
and routed 175 changed and 175 crossing nets in 18 iterations (75 minutes,
peak 30.4 GB, 6,755 markers to 2). On the stage's own extraction it read
setup -18.8 ps (this run -56.9 ps), hold +5.7 ps and 84 pins over the slew
or capacitance limits (112). That layout was neither streamed nor signed
off, and these figures are estimates until it is. The ECO stage of the main
branch now runs it as its second round (runs/top-be-10-eco-rounds.rst).

Not run
-------

A second round in the stage itself, and a sign-off run of the second
round's layout; a ``make signoff`` from a fresh clone. The DRC deck ran on
the 147 windows that the sign-off command drew, not on the whole die.
