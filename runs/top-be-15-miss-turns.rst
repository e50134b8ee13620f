Top 15: the strip of the new tracker rule and error bit, to global route
========================================================================

The top level rebuilt from synthesis in an empty build folder on the RTL of
commit 7829793, whose register block keeps the AHB error bit out of the
cache reset, with the flow of top-be-14-second-round unchanged. Synthesis
gave 34,383 cells (34,473 at 4c76c8f). The stage stops at global route: the
bank views that it reads come from the layout of bank-09-miss-turns, which
is not final, and the session had no time for the top's detailed route and
ECO rounds (about five hours on top-be-12 to top-be-14). No sign-off run was
made.

The floorplan and grid were written from the bank's placed abstract
(``BANK_VIEW_SOURCE=3_place``), so that they could start before the bank
was routed. Its LEF is written with whole layers blocked, and ``make``
kept the later abstract of the routed bank as unchanged, so the floorplan
stands on both. Placement and the clock stage read the bank's timing views
of bank-09-miss-turns' final layout.

Placement, clock stage and global route
---------------------------------------

================================  ======================  ======================
figure                            top-be-12-rebuild       this run
================================  ======================  ======================
overflow after placement          25                      17
setup at placement (estimate)     +6.5 ps                 +25.1 ps
setup on the placement's GR       -119.4 ps               -77.9 ps
register target (estimate)        517.5 ps                518.6 ps
hold buffers after the tree       5.63%                   6.07%
overflow, first route after tree  \-                      40
setup, first route after tree     \-                      -107.7 ps
overflow at the stage's end       50                      37
setup at the stage's end          -43.4 ps (-0.35 ns)     -63.7 ps (-0.52 ns)
hold at the stage's end           -29.7 ps                -4.9 ps
bank pins at SS, stage's end      312.1 to 322.8 ps       317.4 to 368.0 ps
================================  ======================  ======================

Placement used 46,836 um2 of cells, 68% of the free core. The clock stage::

    tap west: latest group 146.1 ps unchained
    tap inner_west: latest group 416.5 ps unchained
    tap spine: latest group 518.6 ps unchained
    register target 518.6 ps, bank pins 295.8 ps (estimates)
    after repair: bank pins at SS (late) 294.5 293.8 297.8 297.2 ps, at FF (early) 186.1 185.4 188.5 187.9 ps
    after repair: 8031 flops at SS 501.9 to 545.2 ps (mean 523.3), at FF 269.1 to 310.0 ps
    after repair: hold buffers 515.8 of 8499.7 um2 of cells, 6.07%

At the end of the global-route stage, on its wires, the bank pins read
366.8, 368.0, 318.3 and 317.4 ps at SS, so ``u_bank0`` and ``u_bank1``
stand about 47 ps after the declared 320 ps, where top-be-12-rebuild read
312.1 to 322.8 ps at the same point; why was not read. The stage routed on
past the overflow of 37 (``ALLOW_OVERFLOW=1``).

The overflow after placement lies in the north band over the banks, where
every earlier placement had it. The figures rest on the bank's views of a
layout with router markers and on the SRAMs' abstract views, so all are
estimates.

Not run
-------

Detailed route, the ECO rounds, the final layout, the sign-off run, the own
checks and the hand-off views of this RTL. The top last signed off whole is
that of top-be-14-second-round, on the RTL before commit 7829793.
