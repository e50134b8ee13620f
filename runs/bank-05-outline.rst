Bank 05: the bank at the 67,240 um2 outline
===========================================

Four banks at the first outline took 44,500 um\ :sup:`2` of the 67,240
um\ :sup:`2` that the RTL-freeze figure allows the whole strip, because the
bank was sized for 53% of its own core with the SRAMs counted whole, and its
logic column was 32% full. The bank was rebuilt from synthesis's netlist
(unchanged since 4c76c8f) with ``make gds_bank bank_views THREADS=6`` on the
flow of commit b78b7bf.

Outline
-------

The height is now set by the data SRAMs (84 um): 312 rows beside them, one
whole row clear of their halo along the north edge, and a margin row along
each long edge, 318 rows or 85.860 um. With 314 to 317 rows the grid stage's
own check stopped::

    [ERROR PSM-0069] Check connectivity failed on VDD.

on the column's rails, although every rail had its via stacks to the M5
straps. The logic column is sized for the cells at 55%, which gives 100.872
um. The tag stacks at the north end of the column then left the north pin
rows one narrow path round each side, and the route stage's global route
stopped with 413 overflows after the tree (``GRT-0116``; 295 horizontal,
nearly all within x = 30 to 70 um, y = 60 to 85 um). With the stacks halfway
up the column it routed with none.

Clock
-----

The tree of the first bank spread 67 ps on placement wires. Each clock gate's
group was within 20 ps, but a gate with one branch (``ICGx2``) clocked its
flops at 178 to 203 ps and the large gates (``ICGx5``) theirs at 204 to 242 ps.
The clock stage now adds delay buffers (``BUFx4``, about 26 ps a stage at SS)
at the input of every gate, and of the stand-in of the ungated flops and
SRAMs, until its group's mean is within 13 ps of the latest group's mean
before balancing. A first version raised the target each round with the
group that overshot it and ended at 320 to 358 ps. With the target fixed it
added 62 buffers::

    tree built: 4366 sinks, insertion 170.2 to 236.9 ps, mean 210.5, skew 66.8
    tree balanced: 4366 sinks, insertion 209.2 to 249.6 ps, mean 225.8, skew 40.4

The SS timing view written from the extracted bank gives 179.8 to 235.3 ps
from its clock pin to its flops and SRAMs (55 ps).

Results
-------

The ECO stage ran four rounds (setup 10.7, 42.0, 42.0 and 41.8 ps, hold 0.9,
4.9, 5.3 and 6.0 ps). A whole sign-off run then passed every check but the
record, whose figures were those of bank-04; the run with ``--record`` wrote
the new row.

====================================  =====================  =================
figure (sign-off, extracted)          bank-04-eco-rounds     this run
====================================  =====================  =================
outline                               112.968 x 98.550 um    100.872 x 85.860 um
die area                              11,133 um2             8,661 um2
standard-cell area                    3,156 um2              3,088 um2
setup slack, func SS                  +27.8 ps               +41.6 ps
hold slack                            +6.0 ps                +5.4 ps
hold buffers                          7.3%                   6.0%
clock tree, pin to sinks (SS view)    144.8 to 227.1 ps      179.8 to 235.3 ps
port skew, func SS                                           14.6 ps (limit 47.05)
static IR drop VDD / VSS              within 1%              0.61% / 0.57%
power                                 43.8 mW                43.8 mW
router markers after the ECO stage    0                      0
====================================  =====================  =================

The IR drop is measured from the bank's M5 pins with ideal supplies there, and
with the SRAMs' power taken from their typical Liberty and the assumed macro
power, so it is an estimate. The top's drop comes on top of it.
