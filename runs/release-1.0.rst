Release 1.0
===========

Release 1.0 is cut from the best routed database of each level, built by
the flow of commit cee8408: the bank of bank-08-power-vias, which is signed
off, and the top of top-be-13-repair-round, which is not. The release runs
were made on those layouts in the working build folder, each with an
``--out`` of its own. A ``make signoff`` from a fresh clone with an empty
build folder was not run for this release: the top's back end alone takes
about five hours on this machine (detailed route 2 h 15 min, the repair
round's route 77 minutes), and the machine runs one such route at a time.

An earlier cut from the layouts of bank-05-outline and top-be-03-outline
was recorded under this name before the RTL freeze; it is replaced by this
one.

Bank
----

``signoff run signoff/icache_bank.toml --release --out build/signoff/bank_release``
(from main at 42df42d, the layout of bank-08-power-vias)::

    SIGNOFF PASS icache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top
---

The top's ``--release`` run was not made. Its whole run on
top-be-13-repair-round reads::

    SIGNOFF FAIL icache (not signed off): 22 passed; failed: drc, lvs; open: routing, slack, clocks, electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

``drc`` and ``lvs`` failed there only on their pending rows, which are now
removed. With ``--release`` the pending list does not hold, so routing (one
router marker), slack (setup -200.2 ps at SS, hold -17.2 ps at FF), clocks
(port-register skew 98.6 ps), electrical (slew on 68 pins), goals (die area)
and record would fail. The own checks on that layout fail flat timing, the
clock table and the bank's port budgets, and pass scan shift, reset
simulation, Vt mix, track use and flat utilization
(runs/top-be-13-repair-round.rst).

Hand-off
--------

``make handoff`` built the views
of both layouts into ``build/handoff`` (about 35 minutes beside the second
repair round's route) and read each back::

    27 checksums match
    LEF build/handoff/icache_bank/icache_bank.lef: block icache_bank, 100.872 x 85.860 um, 765 pins
    LEF build/handoff/icache/icache.lef: block icache, 605.664 x 115.560 um, 1996 pins
    Liberty icache_SS: cell icache, 64 of 64 ports
    gds build/handoff/icache/icache.gds: 230 cells, top cell icache
    icache: layout 0.000 0.000 605.664 115.560 um, abstract 605.664 x 115.560 um
    SPEF build/handoff/icache/icache_SS.spef at SS: 0 reader warnings, 0 unannotated drivers with loads (705 without), 0 partially annotated

Every read-back passed at both levels and all three corners. The top's
wrapper check, which links the view with ideal clocks, reads a worst hold
slack of -41.4 ps at FF; that figure has no clock tree in it and is not a
sign-off figure. The clock table and port-budget report in the folder are
those of ``make reports`` on top-be-13-repair-round (commit 42df42d).
