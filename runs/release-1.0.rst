Release 1.0
===========

Release 1.0 is cut from the best routed database of each level: the bank of
bank-05-outline, which is signed off, and the top of top-be-03-outline, which
is not. The release runs of the sign-off command were made on those layouts,
each with an ``--out`` of its own, in the working build folder; a ``make
signoff`` from a fresh clone with an empty build folder was not run for this
release, because its back end takes about five hours on this machine. A fresh
clone was checked with ``.ci/run`` and an empty ``HOME`` (8 passed, 0 failed,
11 minutes).

Bank
----

``signoff run signoff/icache_bank.toml --release --out build/signoff/bank_release``::

    SIGNOFF PASS icache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top
---

``signoff run signoff/icache.toml --release --out build/signoff/top_release``::

    SIGNOFF FAIL icache (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` the pending list does not hold: every check that the
whole run of top-be-03-outline left open fails here, with the same figures
(routing, ir, drc, lvs, slack, clocks, electrical and record). The own checks
of top-be-03-outline fail on flat timing, the clock table and the bank's port
budgets, and pass on scan shift, reset simulation, Vt mix, track use and flat
utilization.

Hand-off
--------

``make handoff`` built the views of both final layouts into
``build/handoff`` in 8 minutes and read each back: 27 checksums match; the
bank's LEF (100.872 x 85.860 um, 765 pins) and the top's (581.472 x 115.560
um, 1,996 pins) read in OpenROAD with their Liberty views at SS, TT and FF
(44 and 64 ports); both GDS files read in KLayout with their top cells; each
SPEF reads in OpenSTA with no reader warning and no unannotated driver with
loads. That build copied the clock table and port-budget report of the first
outline, since ``make reports`` was still running; the hand-off was built
again once the reports of top-be-03-outline were written.
