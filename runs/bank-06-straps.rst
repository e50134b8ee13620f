Bank 06: M5 straps of 0.216 um for the top's feed
=================================================

The bank of bank-05-outline, rebuilt from the same synthesis netlist (unchanged
since 4c76c8f) with ``make gds_bank bank_views THREADS=6`` on the flow of
commit 177e730. The one change is the width of the bank's M5 supply straps,
0.12 um to 0.216 um, at the same 4.32 um pitch and 0.072 um spacing.

Cause
-----

The bank's M5 straps are its supply pins, and the top reaches them with via
stacks from its M8 rows. A stack on a 0.12 um strap has one column of cuts,
and its rows (five) are what take the top's M6 tracks over the bank. On a copy
of the routed strip of top-be-10-eco-rounds, with the top's grid rebuilt and
the sign-off run's instance power and bump feed points (see
top-be-11-grid-and-gap), the drop to the bank pins was the largest left once
the top's own M5 straps were 0.216 um wide: 2.13% of VDD, at ``u_bank1``.
Stacks with twice the cuts read 1.81%. Twice the rows would have taken the
free M6 tracks across ``u_bank1`` from 2,362 to 1,915 (``crossing_tracks.tcl``
on the rebuilt grid), and a 0.216 um strap doubles the cuts in the rows that
one column had.

Run
---

The whole flow took 30 minutes at six threads (placement to views). The
route stage left no router marker, and the ECO stage ran three rounds
(setup 4.8, 23.8 and 23.8 ps; hold 0.3, 3.5 and 6.0 ps). The tree::

    tree built: 4366 sinks, insertion 171.3 to 240.6 ps, mean 211.9, skew 69.3
    tree balanced: 4366 sinks, insertion 212.4 to 252.1 ps, mean 227.0, skew 39.7

The SS timing view gives 186.3 to 236.6 ps from the clock pin to the flops
and SRAMs (179.8 to 235.3 ps on bank-05-outline).

A whole sign-off run (``signoff run signoff/icache_bank.toml``, 6.6 minutes)
read SIGNOFF PASS, 27 passed. It ran in a separate checkout of the branch,
where the lock comparison does not apply (``lock`` was not applicable there),
so it is not the recorded run.

====================================  =====================  =================
figure (sign-off, extracted)          bank-05-outline        this run
====================================  =====================  =================
outline                               100.872 x 85.860 um    100.872 x 85.860 um
standard-cell area                    3,088 um2              3,103 um2
setup slack, func SS                  +41.6 ps               +24.6 ps
hold slack, FF                        +5.4 ps                +6.0 ps
clock tree, pin to sinks (SS view)    179.8 to 235.3 ps      186.3 to 236.6 ps
clock skew                                                   39.5 ps
port skew, func SS                    14.6 ps (limit 47.05)  21.6 ps
static IR drop VDD / VSS              0.61% / 0.57%          0.41% / 0.40%
power                                 43.8 mW                43.8 mW
router markers after the ECO stage    0                      0
====================================  =====================  =================

The IR drop is measured from the bank's M5 pins with ideal supplies there, and
with the SRAMs' power taken from their typical Liberty and the assumed macro
power, so it is an estimate. The setup margin fell by 17 ps with the new
placement; the wider straps take 4.4% more of M5, which the bank routes on.
