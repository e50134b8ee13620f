Top back end 02: first detailed route and sign-off run of the full top
======================================================================

The top of place-07-reset-stages, with the tree of top-be-01-clock-trees
(``4_cts.odb`` unchanged) and the bank views of bank-04-eco-rounds, was taken
through global route and detailed route to fill and streaming. Its ECO
stage was started and stopped (see below), so ``make gds_top`` now streams
the routed database (``TOP_FINISH_SOURCE``, 5_route). The route stage was
changed three times on the way, and is now two stages, ``5_groute`` and
``5_route``. The layout was made with the flow of commit 544f5b8, and the
second whole run read the configuration of commit 60e9095.

Global route
------------

In top-be-01 setup repair on global-route parasitics had not ended after an
hour, because every buffer it inserts reroutes its nets. The global-route
stage now repairs only slew and load there (``repair_design``, 404 buffers,
52 cells resized) and leaves setup to the ECO stage on extracted wires.
Hold is still repaired on the placement's estimate.

The incremental route that followed legalization failed twice. Started
after hold repair, legalization crashed the router (segmentation fault in
``addDirtyNet``), since the hold buffers' nets were made before it started
and it did not know them. Started ahead of hold repair, it ran 30 minutes in
maze routing and then stopped with ``GRT-0232``, because ``-end_incremental``
takes no ``-allow_congestion`` of its own. Every net is now routed again
after legalization with the same ten rounds as the first route::

    global route: 75 congested cells
    global route: bank pins at SS (late) 310.5 318.4 354.9 356.8 ps, at FF (early) 203.6 211.0 240.2 242.0 ps
    global route: flops and memories at SS 495.3 to 583.2 ps, at FF 274.9 to 344.4 ps
    global route after repair: 74 congested cells

Functional setup on these parasitics was -243.5 ps (TNS -11.7 ns) before
repair and -222.0 ps (TNS -12.4 ns) after it. The worst paths run along the
north band between the spine and the east banks, where the route detours
around the congested cells: one ``fill_data`` bit's nets measured 82.8 and
62.9 fF of wire against 42.5 and 18.0 fF on the placement's estimate, about
twice their half-perimeter.

Hold read -49.7 ps at FF on these parasitics (TNS -9.1 ns), against -6.1 ps
on the placement's estimate of the same database. Of the 580 endpoints that
missed, 513 end in the line server (419 of them start at ``stage_data``).
The worst end at the inputs of ``u_line_server.g_sram[2]``, whose clock
buffer (``BUFx8``) takes 94 ps at FF on the global route to drive the SRAM's
25 fF clock pin.

Detailed route
--------------

The first detailed route of the full top took 85 minutes for its first
three iterations at eight threads, and the markers then stood still::

    iteration 0: 35,197   iteration 1: 12,763   iteration 2: 11,370

It was stopped there, and the route stage was split in two: ``5_groute``
(global route and repair, whose database of that run was kept) and
``5_route`` (detailed route only), which now stops after a set number of
iterations (``ROUTE_ITERATIONS``, 6) at fourteen threads. The same database
then gave, in 85 minutes::

    iteration 0: 35,197   1: 12,763   2: 11,370   3: 2,520   4: 1,258   5: 762   6: 568

The markers that are left lie in the spine between x = 312 and 315 um, where
the line server's SRAMs, the request crossbar and the buses to the inner
banks meet, and which the global route left congested.

Sign-off before the ECO stage
-----------------------------

Fill and streaming were run on the routed database (``FINISH_SOURCE=5_route``),
and ``signoff run signoff/icache.toml`` on the result, while the ECO stage
ran beside them. The run took 19 minutes and passed lock, size, design,
bench, coverage, mutants, exceptions, constrained and sdc. These failed:

===============  =============================================================
check            first figure
===============  =============================================================
slack            setup -225 ps at SS on 498 endpoints (TNS -24.6 ns); hold
                 -53 ps at FF on 568 endpoints, at the inputs of
                 ``u_line_server.g_sram[2]``; removal -48 ps in shift mode
                 from ``ahb_hresetn``
clocks           port skew 50.7 ps against 47.05 ps at
                 ``u_l2_port.port_valid_reg``; clock slew 134.6 ps at TT on 24
                 pins of the request crossbar's arbiters
electrical       slew over 320 ps on 681 pins at SS (worst 732 ps into the
                 fabric reset synchronizer); 43 inputs with no port buffer
routing          25 of 29 rule items, from the 568 markers
drc              23 markers in 7 spacing rules, on 167 of 832 windows
lvs              65 shorts, from the same markers
grid, ir         no feed points in the configuration
structure        21 unread inputs not listed
crossings        130 crossings between the cache and fabric clocks not listed
record           no row for the top
===============  =============================================================

The remaining failures were pending rows that nothing failed under any
more, since the top now exists. The rows were rewritten from this run. The
unread inputs (the byte offset of the client addresses and ``htrans[0]``)
and the five crossing schemes of the register-access handshake were then
listed in the configuration with their reasons, and a run of those two
checks alone passed both. The bump feed points that the grid stage writes
are now listed under ``[power]``. Power at the top was 226 mW with each bank
at its own 43.8 mW, an estimate on the abstract SRAM views.

Own checks
----------

``make own_checks`` on the outputs of that sign-off run and the bank's of
bank-04-eco-rounds (``TOP_OUT=build/signoff/icache_route``)::

    reset_sim       no unknown control bit after reset, RTL and final netlist
    scan_shift      21 chains, 25,550 flops, longest 2,006, none failed
    flat_utilization 47.0% (20,760.5 um2 of cells, 16,993.7 um2 of SRAMs, core 80,290.1 um2)
    vt_mix          SLVT 6.3% of 132,703 cells
    crossing_tracks 33.9%, 51.0%, 60.4%, 43.0% over u_bank0 to u_bank3
    flat_timing     func SS setup -329.4 ps (TNS -106.2 ns), func FF hold -53.0 ps,
                    shift SS hold -48.3 ps, shift FF hold -33.8 ps: failed
    clock_table     bank pins 271 to 292 ps SS, 203 to 223 ps FF against 330 and 255,
                    skew 125.4 ps SS, 109.0 ps FF against 100: failed

Flat timing is worse than the sign-off run's on the banks' views, because the
worst paths end on bank flops that the bank's own tree clocks early (423 ps
against 528 ps at the launching top flop) and run over ``u_bank1`` on one
buffered net (67.6 fF behind a ``BUFx3``). On extracted wires the long M6
spans of the trunk and H-tree are faster than the placement's M5 estimate,
so the bank pins arrive 38 to 59 ps before the declared latency, and the
leaf trees that were tuned to it clock the top's flops late against the
banks.

Second whole run
----------------

With the configuration above, a second ``signoff run signoff/icache.toml``
on the same layout (``--out build/signoff/icache``, 19 minutes) read::

    SIGNOFF FAIL icache (not signed off): 21 passed; failed: grid; open: routing, ir, drc, lvs, slack, clocks, electrical, record

grid failed only on its pending row, which was then removed. With the feed
points, VSS drops 8.56% against the top's 2% share (60 mV at (223.4, 12.4)
um). Its bumps lie at y = 50 and 100 um only, so the south edge of the strip
is 50 um from its nearest feed. VDD was not computed: its points at y = 125
um lie beyond the M9 straps, since ``flow/icache/pdn.tcl`` places the bump
grid without clipping it to the straps' extent. The other figures equal the
first run's.

ECO stage
---------

The ECO stage read the routed database with its extracted wires. Setup
repair with a 15 ps margin took the worst setup from -225.4 ps to -26.9 ps
on the wires it saw (2,400 cells resized, 11 cloned, 4 buffers, 31 pin
swaps), where new and resized cells' nets have no extracted wires, and
ended with ``RSZ-0062``. Hold repair added 1,791 buffers and took the worst
hold from -53.0 ps to +6.0 ps. The incremental global route with the
congestion allowed then took about 45 minutes. Its detailed route read
guides for every net (810,510), and its first iteration stood at 1,587,786
markers at 30% after nine minutes, with 35 GB in use, so it was stopped.
The cause was not found. The top therefore stays at its routed database,
and its GDS and sign-off figures are those of the route stage.

Not run or not checked
----------------------

* A finished ECO stage, and the fill, stream and sign-off run on it.
* The ECO stage printed its first slacks in seconds (``-0.0 ps``), not
  picoseconds, and its repair condition compared them against the 6 ps
  hold margin. Since both slacks were negative, it repaired as it should.
  The script now converts them, and reads the SDC after the extracted wires.
* The drc check ran on 167 of the die's 832 windows, as the sign-off command
  draws them.
* Why the clock buffer of ``u_line_server.g_sram[2]`` read 94 ps at FF on
  the global route: on the routed database it stands 2 um from the pin and
  its net holds 0.5 fF of wire. The clock table reads every top sink, SRAMs
  included, at 439.5 to 554.5 ps at SS.
