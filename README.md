# Bismuthglance-IC

Bismuthglance-IC is the shared instruction cache strip of one GPU shader
cluster: a 32 KB, 4-way cache with 64-byte lines that serves four shader cores,
built in ASAP7 at 1.0625 GHz. Four identical hardened bank partitions
(`icache_bank`, each 8 KB with its tags, miss tracker and return queue) sit in
a 5:1 strip around a spine (`icache`) that holds the request and return
crossbars, a locked 4 KB trap-handler overlay, a 16-entry patch table, an
AHB-Lite slave and the invalidation sequencer. The strip has 27 SRAMs.

![routed strip](doc/pictures/icache_route.png)

The design is **not signed off**. Commit 7829793 changed the RTL: each
bank's tracker now asks the L2 for its waiting entries in turn, and the
register block's error bit has no reset.

* The bank of this RTL is signed off at its outline of 100.872 x 85.860 um:
  the whole sign-off run of `runs/bank-10-port-buffers.rst` reads SIGNOFF
  PASS (27 checks) and is recorded in `runs/signoff.csv` (setup +37.8 ps at
  SS, output setup +17.7 ps, hold +7.9 ps, IR drop 0.44% VDD and 0.42%
  VSS). Rebuilt from synthesis in an empty build folder, it gave the same
  figures and SIGNOFF PASS again, twice (`runs/top-be-17-rebuild.rst`,
  `runs/top-be-18-rebuild-route.rst`).
* The top of this RTL is not laid out to the end and is not signed off.
  Its furthest layout is that of `runs/top-be-18-rebuild-route.rst`,
  rebuilt from synthesis in an empty build folder: its detailed route
  ended with 134 router markers, all in the spine, its threshold round
  reads setup -22.1 ps and hold -29.9 ps on the extracted wires with 579
  pins over the slew limit, and the first ECO repair round's route had
  stopped twice on pins without access and was routing in a third
  session when this status was written. The second repair round, the last
  threshold round, finish, a whole sign-off run of the top, the own checks,
  reports and hand-off of that layout have not been run.
* The last finished top layout is that of
  `runs/top-be-14-second-round.rst`, of the RTL of commit 4c76c8f and the
  flow of commit cee8408. It still has the two faults that 7829793 mends: a
  bank's miss port could leave one waiting tracker entry unasked for as
  long as a stream of misses to that bank lasted, and a cache reset could
  split the AHB slave's answer. The top's figures below, the release, the
  picture, the reports, the hand-off and the reasons in `signoff/pending`
  are of that layout, or of top-be-13-repair-round, on that RTL.

On that earlier RTL the bank's release run passed the release bars
(`runs/bank-08-power-vias.rst`, `runs/release-1.0.rst`: setup +18.7 ps,
hold +6.1 ps, IR drop 0.41%).

The top level did not route at the RTL-freeze outline of 67,240 um2 in three
floorplans (`runs/top-be-03-outline.rst`, `runs/top-be-04-spine-bands.rst`,
`runs/top-be-05-centre-spread.rst`). The die is 605.664 x 115.560 um
(69,991 um2, 4.1% over that goal), with the added width in the spine.

That layout of `runs/top-be-14-second-round.rst` is the
strip of top-be-12-rebuild after the ECO stage's two repair rounds and a
threshold round, streamed with the narrowed power vias. Its whole sign-off
run passes routing (no router marker), DRC in the windows drawn, LVS, hold
at every corner, IR drop (1.89% VDD, 1.61% VSS against the top's 2%), clock
slew (53.5 ps against 60) and 19 other checks, and stays open on these
items, each listed in `signoff/pending` with its figure and cause:

* setup -132.8 ps at SS on 6 endpoints, worst a request into `u_bank1`
  whose net the first repair round's route took round the congested north
  band (setup passes at TT and FF);
* port-register skew 98.9 ps against 47.05 ps, from two groups of the
  top's clock tree that the clock stage's estimate misplaced;
* slew over 320 ps on 99 pins;
* the die-area goal, and the record row that only a passing run writes.

The picture above, the project's own checks, the reports in `doc/reports`
and the hand-off are those of the layout after the first repair round
(`runs/top-be-13-repair-round.rst`), which had setup -200.2 ps, hold
-17.2 ps and one router marker: they pass reset simulation, scan shift,
utilization, Vt mix and track use, and fail flat timing, the clock table
and the bank's port budgets. They were not run again on the second round's
layout.

Release 1.0 is cut from the layouts of bank-08-power-vias and
top-be-13-repair-round, built by the flow of commit cee8408
(`runs/release-1.0.rst`): the bank's release run passes, and the top is
released with the open items above. `make handoff` builds the views of both
levels from the present layouts,
and `doc/integration.rst` states what chip integration must provide and
every known limit. A `make signoff` from a fresh clone has not been run.
`make signoff` fails unless the report of each level reads SIGNOFF PASS
with every check run and every own check passes, and each row of
`signoff/pending` names the items it explains.

## RTL freeze

The RTL is frozen at commit 4c76c8f: 16,301 cells in each bank
(`RQ_DEPTH` 6) and 34,473 at the top, 99,677 synthesized over the strip,
with 27 SRAMs. At 53% flat utilization the placed cells and SRAMs
(35,637 um2) give a die of 67,240 um2, about 580 x 116 um at 5:1. The
outline drawn from that figure was 581.472 x 115.560 um (67,195 um2); the
implemented die is 605.664 x 115.560 um (69,991 um2), with each bank at
100.872 x 85.860 um. An RTL change from now on needs a reason from a report,
a review or a failing test. Commit 7829793 is such a change, made for two
failing bench runs (`miss_stream` and `refusal_reset`); it synthesizes to
16,151 cells in each bank and 34,383 at the top.

## Targets and results

Each figure names the run or check that measured it. Placed timing is at the
SS corner with wire estimates and ideal clocks, routed figures on extracted
wires. Every figure rests on the SRAMs' abstract views and typical-only
Liberty, so all are estimates, and the top's sign-off figures rest on the
bank's timing views as well.

| target | requirement | measured | source |
|---|---|---|---|
| hit bandwidth, bank-disjoint hits | at least 136 GB/s | 136 GB/s (128 bytes per cycle) | bench `+test=workload`, top sign-off of top-be-13-repair-round |
| hit latency, port to port | at most 8 cycles | 8 cycles | bench `+test=workload` |
| line-SRAM server rate, one client | one fetch per cycle | 1.00 return per cycle | bench `+test=server` |
| bank cells | about 22,000, at most 44,000 | 16,151 synthesized (`RQ_DEPTH` 6) | `make synth`, commit 7829793 |
| top cells | about 18,000, at most 36,000 | 34,383 synthesized | `make synth`, commit 7829793 |
| die area (goal) | at most 67,240 um2 | 69,991 um2 (605.664 x 115.560 um) (miss) | top sign-off, `goals`, top-be-13-repair-round |
| SLVT share | at most 25% of cells | 8.1% at the top, 6.6% in the bank, 7.3% of the strip's 134,430 cells | `make vt_mix` on top-be-13-repair-round |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches at the top | `signoff run --only coverage`, commit fc19f1d |
| mutants | 85% of 30, 70% of 20 in control | bank 96.7% and 85%, top 100% and 95% | `signoff run --only bench,mutants` at commit cee8408 |
| bank setup slack, placed | no worse than -47 ps | +39.7 ps | `runs/bank-05-outline.rst` |
| top setup slack, placed | no worse than -47 ps | +6.5 ps placed, -43.4 ps on global-route wires after repair | `runs/top-be-12-rebuild.rst` |
| top global-route overflow | none | 25 after placement, 50 congested cells after repair at global route (miss); 81 router markers after detailed route, none after the ECO stage's second repair round | `runs/top-be-12-rebuild.rst`, `runs/top-be-14-second-round.rst` |
| bank routed slack, extracted | setup and hold met at SS and FF | setup +37.8 ps (SS), output setup +17.7 ps, hold +7.9 ps | `runs/bank-10-port-buffers.rst`, `signoff run` (SIGNOFF PASS) |
| bank internal insertion | within the clock budget of the specification | 170.3 to 222.8 ps at SS from the bank's pin (52.5 ps), its SS view | `runs/bank-07-pin-margin.rst` |
| declared bank latency, matched within 25 ps | 320 ps SS, 245 ps FF | 312.6 to 319.5 ps SS, 229.7 to 234.8 ps FF, extracted | `make clock_table_SS clock_table_FF` on top-be-13-repair-round |
| insertion delay, every flop and SRAM pin | at most 595 ps | 669.1 ps at SS (miss), 455.5 ps at FF; skew 255.6 ps SS, 204.0 ps FF (miss) | `make clock_table_SS clock_table_FF` on top-be-13-repair-round |
| hold buffers | under 10% of cell area | bank 7.31% (cells named `hold*` in its final database, a short script, not the clock table), top 7.02% | `runs/bank-10-port-buffers.rst`; `make clock_table_SS` on top-be-13-repair-round |
| bank IR drop | at most 1% (bank share) | 0.44% VDD, 0.42% VSS (estimate) | `runs/bank-10-port-buffers.rst` (`signoff run`) |
| bank power | SRAMs 20 mW assumed | 43.7 mW (estimate, workload activity) | `runs/bank-10-port-buffers.rst` (`signoff run`) |
| track use over the banks | under 75% | 59.4% over `u_bank1`, 52.3% over `u_bank2`, routed | `make crossing_tracks` on top-be-13-repair-round |
| flat utilization | reported | 55.4% of the core | `make flat_utilization` on top-be-13-repair-round |
| top routed slack, extracted | setup and hold met at SS and FF | setup -132.8 ps at SS on 6 endpoints (+60.9 ps TT, +162.1 ps FF), hold +4.8 ps (miss), on the bank views | `runs/top-be-14-second-round.rst` (`signoff run`) |
| flat timing across both levels | met in both modes at SS and FF | func setup -256.4 ps at SS, hold -12.0 ps at SS and -17.2 ps at FF in both modes (miss) | `make flat_timing` on top-be-13-repair-round |
| bank port budgets in the placed contexts | met at SS and FF | late misses down to -445.5 ps at SS and -191.1 ps at FF in func mode (u_bank1), -947.0 ps at SS and -594.0 ps at FF in shift mode, early -31.2 ps at SS (miss) | `make reports` on top-be-13-repair-round |
| top IR drop | at most 2% (top share) | VDD 1.89%, VSS 1.61% (estimate) | `runs/top-be-14-second-round.rst` (`signoff run`) |
| scan shift and reset simulation | every chain shifts, no control output unknown after reset | 21 chains, 25,550 flops, longest 2,006; no unknown control bit | `make scan_shift reset_sim` on top-be-13-repair-round |

## Known gaps of the testbench

The bank's figures are from the whole sign-off run of bank-10-port-buffers
on the RTL of commit 7829793 (mutants 29 of 30, control 17 of 20), the
top's from `signoff run signoff/icache.toml --only bench,mutants` at the same
commit, with the twelve runs of `designs/icache.json` (mutants 30 of 30,
control 19 of 20). The sign-off command's draw starts the bank from reset
with no contract on its ports, so these survivors stay in its count, each
settled otherwise:

* Bank mutant 9 and controls 101 and 108 (the tag walk's pseudo-LRU clear)
  change only tree bits that no victim choice reads before a touch writes
  them. Control 101 moves the clear of set 18 to cycles in which the walk
  is idle with its set counter at 18, which never occur. `make proofs`
  proves the property under the top's drain rule: task `drained`
  (k-induction) shows that a command finds the bank empty when the top
  sends it only with every fetch returned and `bank_idle` high, task
  `plru_clear` (pdr) shows that a miss of any set picks the same victim
  whatever the unwritten bits hold, and task `four_valid` covers a miss of
  that set which reads four clean valid ways with none claimed, so that
  the tree alone picks its victim (reached at step 64). The step from the
  property to the three mutants is argued, not checked on their netlists.
* Bank control 94 is proved unreachable under the bank's contract (`make
  proofs`, task `line_read`).
* Top control 102 is proved equivalent (`make proofs`, task `write_step`):
  the write step is zero whenever no sequence runs.

Bank mutant 1 sets the tag-written flag of tracker entries 2 and 3 early,
so the entry retires once its valid tag write is granted instead of after
that write has passed E4, and bank control 107 writes 1 where the flag is
cleared. A lookup that reads the new tag
and finds the injected data error then allocates a second entry, and the
line is fetched twice. The parity sweeps with the line in entry 0 never use
those entries. The sweeps of `+test=parity +seed=4` with the line in entries
2 and 3 catch mutant 1, because none of their fetches then joins the entry
after its tag write; the sign-off draw names the same run for control 107. Bank mutant 14 compares the answer at E3 with entry 0 instead
of entry 1 in the retire rule, so entry 1 retires while its last answer is
at E3. The entry 1 sweep of the same run puts a second lookup of the bad
half in the slot right after that answer, four issue slots after the first
lookup that joined with the data error, and catches the mutant by the
line's second L2 request.

Top mutant 28 drops a data-error join into waiter slot 3 of entry 3 in bank
1, and top control 93 a data-error allocation into entry 2 of bank 0. The
four-waiter joins of `+test=parity +seed=4` catch both as fetches that never
return. Top control 108 lets a fill's write take the tag slot of a scrub in
bank 3, which the scrub sweep of that run catches as a second L2 request for
the clean line. Top control 98 loads `ahb_hrdata` at every `ahb_hclk` edge.
At the edge that ends a read with OKAY it loads the same value, so a master
that samples read data only there, as AHB-Lite allows, sees no difference.
Every run catches it through the bench's rule that the read data holds
between accesses, which the interface document states under Accesses.

Top mutant 26 was listed as unreachable by the replay rule. It is reachable:
when a line's entry retires while one lookup of the line is at E3 and another
at the head, and the first finds a data error and allocates again, the mutant
issues a third fetch of the line one cycle early. `+test=parity +seed=4`
builds that sequence in bank 0 and checks the spacing of the returns and the
line's second L2 request, and catches the mutant. Top control 92, the load
of the client of a return queue's sixth entry, is caught by
`+test=return_queue +seed=11`. Top mutant 23, the test-mode path of the
cache reset's synchronizer stuck at 0, is caught by `+test=resets` (seeds 6
and 7), in which the fabric side then never sees the cache domain come up in
test mode.

The proofs take the SRAMs' read data as free (`setundef -anyseq`, since
`read_slang` drops the `anyseq` attribute), and every task models each clock
gate as an enable on the registers behind it. `drained` takes about four
minutes of the ten that `make proofs` allows a task, and `four_valid` about
one.

In `+test=return_queue` every client splits its fetches at random between
bank 1 and the other four return sources, so that a head in bank 1 often
waits while its client takes a return from elsewhere. The queue's fill is not
seen at the ports. The bench bounds it from the fetches that have passed
classify, the returns and the issue rule, and the run fails unless the bound
shows the queue holding six entries at least once. Seed 11 shows it 11 times,
and seeds 22, 33 and 44 between 8 and 10 times.

The reset rules of the specification are tested in these runs:

| case | run |
|---|---|
| each reset alone at its minimum length in mid-traffic, with accesses at the first and fifth `ahb_hclk` edge after the cache reset | `+test=resets` (seeds 6 and 7) |
| both resets, the fabric reset starting anywhere in the cache reset | `+test=resets` |
| the cache reset asserted in each `clk` cycle of a fabric reset already low, with an access at the fourth edge after the fabric reset | `+test=reset_cases +seed=10` |
| each reset alone, and one or both of them together, held two to five times its minimum | `+test=reset_cases +seed=10` |
| a cache reset in each cycle from a fetch's handshake to its return (ten cycles), with the next fetch transferred at the first edge with ready high | `+test=reset_cases +seed=10` |
| a cache reset in each of four cycles of a miss request held by the L2 and around one taken at once, with one new request afterwards | `+test=reset_cases +seed=10` |
| a start state set at random through the ports (registers, staging, patch entries valid in one or both copies, overlay, armed banks, held misses, a waiting command and fetches in flight), then a cache reset | `+test=reset_cases +seed=10`, two rounds |
| a random register state at power-up | `+test=resets +seed=7` and the gate simulations |
| the cache reset, the fabric reset and both in either order in each cycle of a register write's, a register read's and a command write's crossing | `+test=reset_sweep +seed=8` |
| scan test mode with functional traffic, both resets and a fabric reset alone | `+test=resets` (seeds 6 and 7) |
| a cache reset begun in each `clk` cycle of a refused access's acknowledge, for three kinds of refusal (39 rounds), with the next access taken while `rst_n` is low | `+test=refusal_reset` in `make bench_cases` |

Two runs need probes bound into the design, which the sign-off command's
bench may not contain, and the twelve runs of `designs/icache.json` are
already its limit, so they run in `make bench_cases` (in CI) alone:

* `+test=miss_stream`: every client fetches a new line of bank 0 in every
  cycle for 8,000 cycles against an L2 that answers in ten cycles. The run
  fails when a fetch waits more than 300 cycles for its return (the longest
  is 219), and the bound probe fails when a tracker entry waiting to ask is
  passed over by more than three miss requests of other entries.
* `+test=refusal_reset`: the bound probe fails when `access_error` changes
  between the rise of `access_ack` and the fabric side's sight of its fall.

Both failed on the RTL before the miss requests were taken in turn and the
error bit lost its reset (a fetch returned after 8,241 cycles, and the
error bit fell under a raised acknowledge), and pass on the present RTL.

These parts are still not tested:

* A fabric reset from a random start state is run only inside the sweeps
  over an access's crossing.
* A cache reset falls between the two beats of a fill at one point only.
* Scan shift is checked by `make scan_shift`, not the bench.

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
SIGNOFF PASS counts as signed off. `make model` also needs Debian's `rumur`,
and `make proofs` SymbiYosys (`sby`) with its ABC engine.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the RTL and bench of both levels (with coverage and mutants at the top), the
bench runs with bound probes (`make bench_cases`), places
the bank, holds it to the floorplan and scan targets, and runs the early
sign-off checks of both levels. It ends with a line `N passed, N failed`.

| target | what it builds |
|---|---|
| `make synth` | both levels' netlists |
| `make place` | floorplan, grid and placement of the bank, its views, and the top |
| `make check_floorplan` | floorplan and scan targets of both placed levels |
| `make cts_bank`, `make route_bank`, `make gds_bank` | the bank's clock tree, routing with its ECO stage, and GDS |
| `make bank_views` | the bank's abstract and SS, TT and FF timing views from its final layout (`BANK_VIEW_SOURCE=3_place` gives placed views) |
| `make cts_top`, `make route_top`, `make gds_top` | the top's clock trees, global and detailed routing (`ROUTE_ITERATIONS`, 15) with its ECO rounds (`5_vt` swaps threshold flavours, `5_eco` and `5_eco2` repair and route again, `ECO_ROUTE_ITERATIONS`, 20, and `5_eco3` swaps flavours once more, `ECO_VT_SETUP_MARGIN`, 25 ps; `TOP_VT_SOURCE=5_eco` leaves out the second repair round), and GDS from the last round's database with the bank's layout merged in |
| `make final_pictures` | pictures of both final layouts |
| `make handoff` | the hand-off views of both levels in `build/handoff`, each read back in the tool that uses it (`make handoff_cases` sees each read-back fail on a bad input) |
| `make reports RUN=NAME COMMIT=HASH` | the delivered clock table and port-budget report in `doc/reports/` |
| `make proofs` | the bank invariant proofs that settle mutants no test reaches (sby) |
| `make bench TEST=NAME SEED=N` | one run of the testbench in Verilator, failing unless it ends in BENCH PASS |
| `make bench_cases` | the runs with bound probes (`miss_stream`, `refusal_reset`), each failing unless it ends in BENCH PASS |
| `make own_checks` | the project's own checks: reset simulation, scan shift, flat utilization, Vt mix, crossing tracks, flat timing, clock table, the bank's port budgets in its four placed contexts |
| `make signoff` | every level to GDS, then the sign-off command at both levels and the own checks; it fails until every item of the pending lists is closed |
| `make model` | the Murphi models (outside CI, about 8 minutes) |
| `make ci` | the CI run |

Build results go to `build/`, which may be a link to a cache folder; a stage
is rebuilt when the content of its inputs changes.
