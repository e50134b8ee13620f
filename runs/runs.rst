Runs
====

One row for each run that decided something. Timing is at the SS corner with
the placement's wire estimates and ideal clocks unless the stage says
otherwise. Figures that rest on the SRAMs' typical-only Liberty and on the
abstract bank views are estimates. A dash means the stage did not produce
the figure.

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 9 9 9 10 7 12

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``synth-01-mapping``
     - bank
     - synthesis, quick placement
     - -62
     - -0.66
     - not timed
     - not routed
     - not run
     - 5,102 (with SRAMs)
   * - ``bench-01-rq-depth``
     - both
     - RTL bench
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 5,455 bank (depth 6)
   * - ``place-01-first``
     - bank
     - placement, global route
     - +18
     - 0
     - not timed
     - 0
     - not run
     - about 2,502 cells
   * - ``place-01-first``
     - top
     - placement, global route
     - -316
     - -9.8
     - not timed
     - 12,606
     - not run
     - about 6,547 cells
   * - ``place-02-row``
     - top
     - placement, global route
     - -317
     - -2.4
     - not timed
     - 26,913
     - not run
     - not recorded
   * - ``place-03-bands``
     - top
     - placement, global route
     - see record
     - see record
     - not timed
     - 3,916
     - not run
     - not recorded
   * - ``place-04-final``
     - bank
     - placement, global route
     - +60
     - 0
     - not timed
     - 0
     - not run
     - see record
   * - ``place-04-final``
     - top
     - placement, global route
     - -264
     - -11.9
     - not timed
     - 4,250
     - not run
     - 18,227 cells flat, both levels
   * - ``bank-01-clock-route``
     - bank (depth 4)
     - clock tree, global route, detailed route stopped
     - +0.6 at global route
     - 0
     - +6.0 at global route
     - 0
     - 1,018 router violations when stopped
     - 6,011 cells after the tree
   * - ``place-05-copies``
     - top
     - placement, global route
     - -271
     - -6.2
     - not timed
     - 3,529
     - not run
     - not recorded
   * - ``bank-02-leaf-chains``
     - bank
     - GDS, whole sign-off run
     - +11.5 extracted
     - 0
     - +5.8 (FF)
     - 0
     - 0 markers, drc passed
     - 55.9% utilization
   * - ``place-06-regions``
     - top
     - placement, global route
     - -132
     - -0.58
     - not timed
     - 136
     - not run
     - die 638.928 x 128.250 um
   * - ``place-07-reset-stages``
     - top
     - placement, global route
     - -35.8
     - -0.13
     - not timed
     - 87
     - not run
     - 70% of the spine's rows (placer's figure)
   * - ``bank-03-packed-client``
     - bank
     - GDS
     - +0.25 extracted
     - 0
     - -1.45 (FF)
     - 0
     - 2 router markers
     - 7.2% hold buffers
   * - ``bank-04-eco-rounds``
     - bank
     - GDS, sign-off passed and recorded
     - +27.8 extracted
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 7.3% hold buffers
   * - ``top-be-01-clock-trees``
     - top
     - clock trees, global route, repair stopped
     - -188 at global route
     - -13.7
     - +5.4 at placement wires
     - 85 congested cells
     - not run
     - hold buffers 6.0%
   * - ``top-be-02-first-route``
     - top
     - detailed route (6 iterations), GDS, sign-off run before the ECO stage
     - -225 extracted (-329 flat)
     - -24.6
     - -53 (FF)
     - 74 congested cells, 568 router markers
     - 23 in 167 windows
     - hold buffers 6.1%
   * - ``bank-05-outline``
     - bank
     - GDS at 100.872 x 85.860 um, sign-off passed and recorded
     - +41.6 extracted
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 8,661 (6.0% hold buffers)
   * - ``top-be-03-outline``
     - top
     - GDS at 581.472 x 115.560 um, whole sign-off run (open), own checks
     - -101.6 extracted (-245.6 flat)
     - -3.5
     - -41.2 (FF)
     - 28 after placement, 42 congested cells, 5,046 router markers
     - 492
     - 67,195 die, hold buffers 5.9%
   * - ``top-be-04-spine-bands``
     - top
     - GDS, sign-off timing and IR checks (open)
     - -145.6 extracted (+7.6 placed, -45.2 global route)
     - -6.8
     - -26.4 (FF)
     - 17 after placement, 15 congested cells, 1,573 router markers
     - not read
     - 67,195 die, hold buffers 6.35% at the clock stage
   * - ``top-be-05-centre-spread``
     - top
     - global route (placement study, ECO probe on top-be-04-spine-bands)
     - -69.3 global route (+12.2 placed)
     - -1.1
     - -19.6 (global route)
     - 43 after placement, 52 congested cells
     - not routed
     - 67,195 die, hold buffers 5.60% at the clock stage
   * - ``top-be-06-wide-spine``
     - top
     - GDS at 605.664 x 115.560 um, whole sign-off run (open), own checks
     - -105.7 extracted (-229.4 flat, +12.7 placed, -63.1 global route)
     - -2.1
     - -31.5 (FF)
     - 8 after placement, 20 congested cells, 481 router markers
     - 29
     - 69,991 die, hold buffers 5.75%
   * - ``top-be-07-long-wires``
     - top
     - GDS at 605.664 x 115.560 um, whole sign-off run (open), own checks
     - -143.9 extracted (-159.9 flat, +13.0 placed, -59.9 global route)
     - -4.8
     - -18.6 (FF)
     - 33 after placement, 48 congested cells, 93 router markers
     - 9
     - 69,991 die, hold buffers 6.12%
   * - ``top-be-08-routed-eco``
     - top
     - ECO stage on top-be-07-long-wires' routed strip, GDS, whole sign-off run (open), own checks
     - -56.9 extracted (-71.5 flat)
     - -1.09
     - met
     - 4 router markers
     - none in the 147 windows drawn
     - 69,991 die, hold buffers 6.75%
   * - ``top-be-09-resistance-aware``
     - top
     - global-route stage on top-be-07-long-wires' clock trees, two builds, not routed
     - -67.7 global route
     - -0.42
     - -0.6 (global route)
     - 45 congested cells
     - not run
     - 69,991 die
   * - ``top-be-10-eco-rounds``
     - top
     - two more ECO rounds on top-be-08-routed-eco (a route and a threshold swap), GDS, whole sign-off run (open), own checks
     - +17.0 extracted (+2.3 flat)
     - 0
     - +4.6 (FF)
     - 2 router markers
     - none in the 147 windows drawn
     - 69,991 die, hold buffers 6.77%
   * - ``bank-06-straps``
     - bank
     - GDS with 0.216 um M5 straps, whole sign-off run passed in a checkout of the branch top-be-11 (not recorded)
     - +24.6 extracted
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 8,661 (IR 0.41%)
   * - ``top-be-11-grid-and-gap``
     - top
     - rebuilt from the floorplan on bank-06-straps (branch top-be-11), routed; the first ECO round's route stopped on pins without access and is run again
     - -143.4 extracted (routed)
     - not read
     - -30.3 (routed)
     - 46 router markers
     - not run
     - 69,991 die, IR 1.49% (estimate)
   * - ``bank-07-pin-margin``
     - bank
     - GDS on main from an empty build folder, pins 0.084 um from the straps, eight threads; whole sign-off run passed and recorded
     - +18.7 extracted
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 8,661 (IR 0.41%)
   * - ``bank-08-power-vias``
     - bank
     - finish stage again on bank-07-pin-margin's routed layout, power vias on the memories' bars cut to 0.072 um; whole sign-off run passed and recorded, DRC also passed on two more draws of windows
     - +18.7 extracted
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 8,661 (IR 0.41%)
   * - ``top-be-12-rebuild``
     - top
     - rebuilt on main from an empty build folder on bank-07-pin-margin, routed, threshold round, streamed and signed off whole (fail); the first repair round's route was stopped by the kernel and restarted
     - -29.3 extracted (-132.5 routed)
     - not read
     - -29.0 (FF)
     - 25 after placement, 50 congested cells, 81 router markers
     - 1,099 in the 147 windows drawn
     - 69,991 die, IR 1.53%
   * - ``top-be-13-repair-round``
     - top
     - first ECO repair round routed on top-be-12-rebuild's repair database, threshold round, streamed with narrowed power vias and signed off whole (open items and the DRC and LVS rows to remove)
     - -200.2 extracted (-245.2 before the threshold round)
     - -0.20
     - -17.2 (FF)
     - 1 router marker
     - 0 in the 147 windows drawn
     - 69,991 die, IR 1.89%
   * - ``top-be-14-second-round``
     - top
     - second ECO repair round routed (0 markers) and a threshold round on top-be-13-repair-round, signed off whole (open items and the routing row to remove)
     - -132.8 extracted (-158.2 before the threshold round)
     - -0.20
     - +4.8
     - 0 router markers
     - 0 in the 147 windows drawn
     - 69,991 die, IR 1.89%
   * - ``bank-09-miss-turns``
     - bank
     - rebuilt from synthesis on the RTL of 7829793, north pin rows kept at half density in global placement; routed with no marker, ECO stage left 184 markers in one window; not signed off
     - +5.3 extracted before the ECO stage
     - 0
     - +2.4
     - 0 after the tree (61 before the fix)
     - 184 router markers
     - \-
   * - ``top-be-15-miss-turns``
     - top
     - rebuilt from synthesis on the RTL of 7829793 to global route on bank-09-miss-turns' views
     - +25.1 placed, -63.7 at the end of the global-route stage
     - -0.52 (end of the global-route stage)
     - -4.9 (same)
     - 17 after placement, 37 at the end of the global-route stage
     - not routed
     - 46,836 of cells
   * - ``bank-10-port-buffers``
     - bank
     - route stage again on bank-09-miss-turns' clock stage, with the input port buffers and a 12 ps hold margin before the detailed route; ECO round split one net; whole sign-off run passed and recorded
     - +17.7 extracted (output setup)
     - 0
     - +7.9
     - 0
     - 0
     - 8,661 (IR 0.44%)
   * - ``top-be-16-final-bank``
     - top
     - rebuilt from placement on the RTL of 7829793 and bank-10-port-buffers' views; detailed route (16 iterations, 4 h 24 min), a threshold round, a sign-off run of its layout stopped for memory before its verdict (LVS, setup, hold and slew failing), and the first ECO round; its route stalled above 18,500 markers after a restart in a stopped session, and in a fresh session reached 189 markers after 14 of 20 iterations, where it was stopped so that the work could land; the later rounds, finish and a whole sign-off run not run
     - +7.6 placed, -23.9 at the end of the global-route stage, -116.2 extracted after detailed route, -42.1 after the threshold round
     - -0.19 (end of the global-route stage)
     - -45.8 (threshold round, scan controls free)
     - 20 after placement, 48 at the end of the global-route stage
     - 308 router markers
     - 46,849 of cells
   * - ``top-be-17-rebuild``
     - top
     - both levels rebuilt from synthesis in an empty build folder on the RTL of 7829793; the bank's whole sign-off run passed again with bank-10-port-buffers' figures; the top to the end of the global-route stage, whose congestion (none in the spine; the north band and ``u_bank3``'s north-east corner) and west clock-trunk detour were read; the stage run again with the clock trunks' global routes held straight (bank pins 304.8 to 309.0 ps); detailed route started and not seen to its end
     - +28.9 placed; at the end of the global-route stage -36.8 with the detour, -99.3 with straight trunks
     - -1.63 (end of the global-route stage, straight trunks)
     - -4.8 (same)
     - 11 after placement, 35 at the end of the global-route stage (straight trunks)
     - not seen
     - 46,832 of cells
   * - ``top-be-18-rebuild-route``
     - top
     - both levels rebuilt from synthesis in an empty build folder on the RTL of 7829793 with the flow of 74a0ee1; the bank's whole sign-off run passed again with bank-10-port-buffers' figures; the top's detailed route ended (16 iterations, 2 h 8 min at 14 threads) and the threshold round ran; the first repair round's route stopped on pins without access and was routed again in later sessions
     - +22.6 placed; -50.6 at the end of the global-route stage; -135.9 routed and extracted, -22.1 after the threshold round
     - -0.47 (end of the global-route stage); -0.07 (threshold round)
     - -5.1 (end of the global-route stage); -29.9 (threshold round, scan controls free)
     - 25 after placement, 32 at the end of the global-route stage
     - 134 router markers after the detailed route, all in the spine
     - 46,862 of cells
