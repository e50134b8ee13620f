# Bismuthglance-IC

Bismuthglance-IC is the shared instruction cache strip of one GPU shader
cluster: a 32 KB, 4-way cache with 64-byte lines that serves four shader cores,
built in ASAP7 at 1.0625 GHz. Four identical hardened bank partitions
(`icache_bank`, each 8 KB with its tags, miss tracker and return queue) sit in
a 5:1 strip around a spine (`icache`) that holds the request and return
crossbars, a locked 4 KB trap-handler overlay, a 16-entry patch table, an
AHB-Lite slave and the invalidation sequencer. The strip has 27 SRAMs.

![placed strip](doc/pictures/icache_place.png)

The design is **not signed off**. Both levels are placed; clock trees,
routing, GDS and the sign-off runs of the layout are still to come, and every
open item stands in `signoff/pending` and `tb/pending`.

## Targets and results

Each figure names the run or check that measured it. Timing is at the SS
corner after placement, with wire estimates and ideal clocks, on the bank's
placed timing view and the SRAMs' typical-only Liberty, so every timing,
area and power figure of the layout is an estimate until the routed sign-off
runs exist.

| target | requirement | measured | source |
|---|---|---|---|
| hit bandwidth, bank-disjoint hits | at least 136 GB/s | 136 GB/s (128 bytes per cycle) | bench `+test=workload`, `signoff run --only bench` |
| hit latency, port to port | at most 8 cycles | 8 cycles | bench `+test=workload` |
| bank cells | about 22,000, at most 44,000 | 16,074 synthesized (`RQ_DEPTH` 6) | `runs/bench-01-rq-depth.rst` |
| top cells | about 18,000, at most 36,000 | 34,304 synthesized | `make synth` |
| strip as placed | about 106,000 cells, 27 SRAMs | 105,568 cells, 27 SRAMs | `scripts/vt_mix.py` on `place-04-final` |
| SLVT share | at most 25% of cells | 8.3% over the strip | `scripts/vt_mix.py` on `place-04-final` |
| flat utilization | 53% at the start | 47.9% (die 634.6 x 118.5 um) | `scripts/flat_utilization.tcl` on `place-04-final` |
| track use over the inner banks | under 75% | 75% and 70% (floorplan check), 61% and 57% (pin-box count) | `runs/place-04-final.rst` |
| bank setup slack, placed | no worse than -47 ps | +60 ps | `runs/place-04-final.rst` |
| top setup slack, placed | no worse than -47 ps | -271 ps, TNS -6.2 ns (AHB read-back mux) | `runs/place-05-copies.rst` |
| top global-route overflow | none | 3,529 | `runs/place-05-copies.rst` |
| coverage | 90% of lines and branches | 99.6% lines, 98.8% branches (depth 4) | `signoff run --only coverage` |
| insertion delay, skew, hold closure, IR drop | requirement 9 and 8 | not measured: no clock tree at the top, bank routing unfinished | `runs/bank-01-clock-route.rst` |

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers only behind the wrappers `mem_*`, `clock_gate`, `sync_bit`, `reset_sync` |
| `tb/` | self-checking top-level testbench and reference model; `tb/models/` holds the replace-on-write models of the three SRAM macros |
| `model/` | Murphi models of the protocol and of the bank pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis (`flow/synth`), scan (`flow/scan`), the Tcl flow library (`flow/lib`) and per-level setup, floorplan, grid and placement scripts |
| `signoff/` | sign-off configurations, the locked limits, the bank's port budgets, pending lists |
| `designs/` | the design descriptions that the sign-off command reads |
| `scripts/` | the project's own checks and CI driver |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |

## Tools

The build needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`
and the `signoff` command, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off. `make model` also needs Debian's `rumur`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the RTL and bench of both levels (with mutants at the top), places
the bank, holds it to the floorplan and scan targets, and runs the early
sign-off checks of both levels. It ends with a line `N passed, N failed`.

| target | what it builds |
|---|---|
| `make synth` | both levels' netlists |
| `make place` | floorplan, grid and placement of the bank, its views, and the top |
| `make check_floorplan` | floorplan and scan targets of both placed levels |
| `make cts_bank`, `make route_bank`, `make gds_bank` | the bank's clock tree, routing and GDS (the route has not yet finished on the current netlist) |
| `make own_checks` | the project's own checks: reset simulation, scan shift, flat utilization, Vt mix, crossing tracks, flat timing, clock table |
| `make signoff` | every level to GDS, then the sign-off command at both levels and the own checks; it fails today, because the top has no stages after placement |
| `make model` | the Murphi models (outside CI, about 8 minutes) |
| `make ci` | the CI run |

Build results go to `build/`, which may be a link to a cache folder; a stage
is rebuilt when the content of its inputs changes.
