Bank 04: ECO repair rounds on extracted wires
=============================================

The bank of bank-03-packed-client was taken again, with the flow of commit
5c735c7, from its routed database
(``5_route.odb``, unchanged) through the ECO stage, fill, streaming and its
views with ``make gds_bank bank_views THREADS=6``. Netlist, placement, tree
and route stage are those of bank-03. The ECO stage now repairs in bounded
rounds: round 0 on the wires that the route stage extracted, and up to three
further rounds, each on the wires that the round before it routed, extracted
in a session of its own. A round moves only the cells that it adds or
resizes and routes again only their nets, and the log gives what each round
left::

    eco round 0: setup 27.8 ps functional, hold -2.9 ps functional and -2.9 ps with scan_en free, 74 pins on 5 nets over the slew, capacitance or fanout limits, ...
    eco round 1: setup 27.8 ps functional, hold 2.7 ps functional and 2.7 ps with scan_en free, 0 pins on 0 nets over the slew, capacitance or fanout limits, ...
    eco round 2: setup 27.8 ps functional, hold 5.4 ps functional and 5.4 ps with scan_en free, 0 pins on 0 nets ...
    eco round 3: setup 27.8 ps functional, hold 6.0 ps functional and 6.0 ps with scan_en free, 0 pins on 0 nets ...

Cause
-----

The slew misses were already on the route stage's wires (362 ps on
``net961``), not only after the full reroute, and ``repair_design`` left
them, because it judges nets on its own wire estimates, which pass them.
``net961`` (118 loads, a select from ``req_valid`` into the request queue's
entries) reaches a patch of about 12 by 11 um near the north pins through
up to 2.9 kohm of M2 and M3, so its far loads saw 374 ps whatever the
driver, and ``net854`` (84 loads) missed in the same way. Both are now split by location: the loads are grouped by distance
and each group of about 24 gets a ``BUFx6f`` at its centre (five buffers on
``net961``, four on ``net854``). Three two-load nets with weak drivers on long
wires got twice the drive (two ``BUFx2`` to ``BUFx4``, one ``SDFHx1`` to
``SDFHx2``). Inside an incremental route on the routed database,
``repair_design`` stopped the first attempt with ``RSZ-0074`` in round 2, so
it is no longer called there.

``DRT-1231`` on ``u_req_queue.entry[231]_reg/SE`` came from the router's
stubborn-tile passes around the two lasting markers. That pin has a single
access point, and the router stops when a worker's box takes in the pin but
not that point. The markers themselves are not in the written database:
``drt::check_drc`` on the bank-03 ``5_eco.odb`` reports nothing near
(44.2, 94.7) um. With the new placement of the repair cells, the first
detailed route of round 0 converged to no marker in four iterations, so no
stubborn pass ran, ``DRT-1231`` did not occur and no wire was taken off
outside the changed nets. Should it stop again, the stage takes the wires
off the nets of the named cell and routes once more before it falls back to
the full reroute.

The stage also reads the extracted wires before the SDC as well as after it.
The SDC's port budgets count from the mean clock arrival at the time it is
read, so read before the wires they gave the route stage's wires a setup of
-2.8 ps where sign-off reads +27.8 ps. ``finish.tcl`` reads the SDC again on
its extracted wires for the same reason.

Results
-------

====================================  =====================  =================
figure (sign-off, extracted)          bank-03-packed-client  this run
====================================  =====================  =================
setup, func, SS (ps)                  +23.4                  +27.8
hold, func and shift, FF (ps)         -1.45                  +6.0
worst slew (ps, limit 320)            374 (46 pins over)     318.9 (SS)
hold buffers, share of cell area      7.2%                   7.3%
hold buffers added by the ECO         170                    182
router markers after the ECO          2                      0
full reroute in the ECO               yes                    no
ECO stage run time (6 threads)        about 23 min           21 min
====================================  =====================  =================

Fill, streaming and the four views took 1 min 51 s, and the whole sign-off
run 5 min 48 s. Sign-off passes every check of the layout, timing and
decks, with clock skew 79 ps, port-register skew 27 ps, IR drop 0.85%,
power 43.8 mW and utilization 56.7%.

The first whole run, with the two pending rows of bank-03 still in place,
failed only on those rows, which nothing failed under any more, and on the
missing record. With the rows removed, ``signoff run
signoff/icache_bank.toml --out build/signoff/icache_bank --record`` reads::

    SIGNOFF PASS icache_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

and wrote the bank's 21 figures to ``runs/signoff.csv`` (setup 27.83 ps,
hold 6.0 ps, power 43.8 mW, 16,295 synthesized cells, 155,060 um of wire).

Not checked
-----------

The retry after ``DRT-1231`` was not exercised, since the router did not
stop. The worst slew is 1.1 ps under the limit at SS on ``_25934_/B``, and
the rounds keep no slew margin. Hold sits at the 6 ps target, and the bank
has not yet been timed flat inside the routed top, where hold inside a
block can read a few picoseconds worse than alone.
