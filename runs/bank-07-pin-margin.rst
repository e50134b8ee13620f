Bank 07: pins clear of the wide straps, at a fixed eight threads
=================================================================

The bank rebuilt from its synthesis netlist (unchanged since 4c76c8f) on the
flow of commit 8a81395, with ``make gds_bank bank_views`` in an empty build
folder. It is the flow of bank-06-straps (0.216 um M5 straps at a 4.32 um
pitch) with two changes:

* The pin rows keep a pin's centre 0.084 um from a strap's edge (0.05 um
  before): the technology LEF's spacing table wants 0.072 um between a
  shape wider than 0.025 um and any other, and a pin is 0.024 um wide. With
  0.05 um, 12 of the bank's pins stood 0.060 um from a 0.216 um strap, and at
  the top 8 client pins stood as close to a strap's end and were router
  markers (top-be-11-grid-and-gap). The bank's router and its sign-off run
  had raised no marker at those pins.
* The bank's stages run at a fixed eight threads (six in bank-06-straps),
  so that their results repeat.

The floorplan check's pin test now keeps 0.072 um beside a supply shape
wider than 0.025 um (0.024 um before, which saw neither case). Run on the
grid database of this commit's flow with the old 0.05 um margin
(``DB=2_pdn.odb``, a scratch checkout), it failed as it should::

    FAIL pins clear of straps: 12 pins within spacing of a supply wire {cmd_tag[14]} {fill_data[152]} ...

and on this run's placement it passes (``make check_floorplan_bank``, every
item passed).

Run
---

The whole flow took 31 minutes at eight threads (floorplan 22:49, final
layout 23:20). Detailed route: no marker after 7 iterations in 10 minutes.
The ECO stage ran three rounds (setup 22.4, 18.3 and 18.3 ps; hold 2.3, 4.7
and 6.1 ps; 42 and 4 nets routed again). The tree::

    tree built: 4366 sinks, insertion 173.4 to 233.4 ps, mean 212.2, skew 60.0
    tree balanced: 4366 sinks, insertion 204.4 to 239.1 ps, mean 223.4, skew 34.7
    hold buffers: 171.0 of 3027.4 um2 of standard cells, 5.6%

The SS timing view gives 170.3 to 222.8 ps from the clock pin to the flops
and SRAMs (``min_clock_tree_path`` and ``max_clock_tree_path``).

The whole sign-off run from the main branch (``signoff run
signoff/icache_bank.toml --record``, 7 minutes, lock compared) read::

    SIGNOFF PASS icache_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

and wrote its figures to ``runs/signoff.csv``.

====================================  =====================  =====================
figure (sign-off, extracted)          bank-06-straps         this run
                                      (branch checkout)
====================================  =====================  =====================
standard-cell area                    3,103 um2              3,031 um2
setup slack, func SS                  +24.6 ps               +18.7 ps
hold slack, FF                        +6.0 ps                +6.1 ps
clock tree, pin to sinks (SS view)    186.3 to 236.6 ps      170.3 to 222.8 ps
clock skew                            39.5 ps                42.6 ps
port skew, func SS                    21.6 ps (limit 47.05)  26.3 ps
clock slew at TT                                             50.4 ps (limit 60)
static IR drop VDD / VSS              0.41% / 0.40%          0.41% / 0.40%
power                                 43.8 mW                43.8 mW
wire length                                                  143,213 um
router markers after the ECO stage    0                      0
====================================  =====================  =====================

The IR drop is measured from the bank's M5 pins with ideal supplies there,
and power and IR drop rest on the SRAMs' typical Liberty and the assumed
macro power, so both are estimates. The setup margin is 6 ps below
bank-06-straps' and 23 ps below bank-05-outline's; the top reads the bank
through these views, and flat timing puts a bank's sinks about 32 ps after
the view's range (top-be-11-grid-and-gap).

A weakness found after this run
-------------------------------

The top's sign-off run of top-be-12-rebuild found 1,093 markers of the deck's
rule M4.W.3 (an M4 shape whose height is an even multiple of the 0.024 um
minimum) in the windows it drew, each the 0.096 um M4 pad of pdngen's via
``via4_5_216_96_2_1_250_58`` under a 0.216 um strap, over the banks among
other places. A scratch grid of this bank's floorplan has that via at 1,847
places. This bank's own sign-off run drew 36 of the bank's 99 DRC windows
and met none of them, so its DRC pass does not cover this via; the bank's
grid needs the same fix as the top's (see ``signoff/pending``, icache:drc).
