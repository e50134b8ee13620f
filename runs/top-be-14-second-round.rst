Top 14: the second repair round
===============================

The layout of top-be-13-repair-round after the ECO stage's second repair
round (``5_eco2``) and a threshold round on it (``make gds_top
TOP_VT_SOURCE=5_eco2``), on the flow of commit cee8408.

Repair
------

The round read the first round's database on its own extraction (setup
-245.2 ps, hold -17.2 ps, one router marker) and sized up ten flops whose
output slew was over 280 ps. repair_design buffered 29 slew misses with 2
buffers, repair_timing resized 73 cells (44 up, 29 in flavour), cloned 10
and swapped pins on 8, and took its own estimate from -245.2 ps to
-67.8 ps. It could not buffer the detoured net of the worst path
(``RSZ-0075 makeBufferedNet failed for driver u_request_xbar.available[1]_reg/QN``).
Hold repair inserted 34 buffers (-17.2 to +6.0 ps). The round marked 197
nets to route again for 77 new, moved or resized cells, and 246 nets that
cross them (the first round: 1,092 and 1,124).

The repair ran unintended at 07:09, when ``make final_pictures`` asked for
the default finish source, which was then the second round; its route was
stopped by the kernel beside the top's sign-off run. The repair database
was kept, and its route was run again from it at 08:32.

Route
-----

``eco_detail.tcl`` with ``ECO_TARGET=5_eco2`` (ten threads, 3,576 s, peak
31.2 GB), beside the own checks and the hand-off build::

    iteration  0      1      2    3    4   5   6   7   8
    markers    8,749  1,150  865  201  94  47  47  14  0
    eco route: 3576 s, 0 stops, session peak 31.2 GB, 0 router markers on 0 nets
    worst slack min 5.41
    worst slack max -158.21

Threshold round
---------------

``5_eco3`` on the second round's database::

    5_eco2: setup -158.2 ps in functional mode, hold 5.4 ps with the scan controls free
    pass 1: 71 endpoints under 25 ps, 118 cells to SLVT, setup now -132.8 ps
    ...
    pass 4: 17 endpoints under 25 ps, 0 cells to SLVT, setup now -132.8 ps
    hold pass 1: 0 endpoints under 2 ps, 0 cells back, hold now 5.4 ps

Sign-off
--------

The whole sign-off run from main (``signoff run signoff/icache.toml``, 34
minutes at twelve cores)::

    SIGNOFF FAIL icache (not signed off): 24 passed; failed: routing; open: slack, clocks, electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

``routing`` failed only because nothing failed under its pending row any
more, and the row was removed.

=====================================  ====================  ====================
figure (sign-off, extracted)           top-be-13-repair-     this run
                                       round
=====================================  ====================  ====================
setup, func SS                         -200.2 ps (1)         -132.8 ps (6)
setup, func TT / FF                    +19.4 / +138.5 ps     +60.9 / +162.1 ps
hold, worst corner                     -17.2 ps (2)          +4.8 ps
router markers                         1                     0
DRC markers judged (147 windows)       0                     0
LVS                                    pass                  pass
slew over 320 ps, SS                   68 pins               99 pins
port-register skew, SS                 98.6 ps               98.9 ps
IR drop VDD / VSS                      1.89% / 1.61%         1.89% / 1.61%
wire length                            1,270,216 um          1,272,140 um
=====================================  ====================  ====================

The worst path is the same detoured net, and the round's sized cells put 31
more pins over the slew limit, most of them at the same scan-enable
branches of the patch comparators' clock gates.

Not run on this layout
----------------------

The own checks, ``make reports`` and ``make handoff`` were run on the layout
of top-be-13-repair-round and not again on this one, for lack of time in the
session. The clock table and port budgets of this layout will differ only
where the second round's cells changed the data paths, since the tree is
the same; that is reasoning, not a measurement. The make default is again
``TOP_VT_SOURCE=5_eco2``, so that ``make gds_top`` rebuilds this layout.
