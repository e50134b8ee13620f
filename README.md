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

FIGURES_TABLE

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
| `make model` | the Murphi models (outside CI, about 8 minutes) |
| `make ci` | the CI run |

Build results go to `build/`, which may be a link to a cache folder; a stage
is rebuilt when the content of its inputs changes.
