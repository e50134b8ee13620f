Top 12: the grid, gap and clock rebuild on main, with a threshold round first
==============================================================================

The strip rebuilt from synthesis in an empty build folder on the main branch
(commits 8a81395 to ea6c1da), on the bank of bank-07-pin-margin. The build
folder of top-be-11-grid-and-gap and its branch were lost with the machine
before that run's ECO stage ended, so this run takes up its flow on main
rather than on a branch. The synthesis netlists are those of 4c76c8f (34,473
cells at the top, 16,295 in the bank).

Changes against top-be-10-eco-rounds
------------------------------------

Those of top-be-11-grid-and-gap, for the causes read there:

* M5 supply straps 0.216 um wide at both levels (0.12 um), M8 rows 2.0 um
  (1.8 um), for the IR drop that lay in the straps and in the stacks into
  the banks.
* The overlay SRAMs a row (0.27 um) apart, since the abutted pair made a
  router marker that no route could remove.
* Clock targets less the offsets read on the routed strip: the bank pins
  aim at the declared 320 ps less 10 ps less 23 ps, the top's registers at
  the banks' mean sink less 39 ps; a target below the latest tap's
  unchained arrival rises to it.
* The global-route stage's three routes take the clock nets and the tenth
  of nets with least slack onto the layers of least resistance.
* Up to eight restarts of an ECO route that stops on a pin without access.

and, new in this run:

* Pin rows keep 0.084 um from the straps' edges (0.05 um), which removes at
  their cause the 8 client-pin markers of top-be-11-grid-and-gap, where
  that run's ECO stage moved the pins; the floorplan check's pin test uses
  the wide-metal spacing (bank-07-pin-margin).
* A threshold round (``5_vt``) on the routed database ahead of the first
  repair round, and the last threshold round straight after the first
  repair round (``TOP_VT_SOURCE=5_eco``).
* The clock and global-route stages at a fixed eight threads.

Placement
---------

``make build/icache/3_place.odb`` (four threads). The floorplan check
(``make check_floorplan``) passed every item: pins clear of straps, scan
chains (21 chains over 8,110 scan flops, longest 2,006), the data-flow
regions, and the tracks over the banks (44%, 70%, 62% and 49% of the tracks
left after the 0.25 adjustment, limit 75%).

======================================  ======================  ======================
figure                                  top-be-11-grid-and-gap  this run
======================================  ======================  ======================
overflow after placement                10                      25
setup at placement (estimate)           +12.5 ps                +6.5 ps
setup on the placement's global route   -97.0 ps                -119.4 ps
======================================  ======================  ======================

The overflow lies where every earlier placement had it, in the north band
over the west end of ``u_bank1`` and over ``u_bank2``
(``build/icache/3_place_congestion.png``).

Clock stage and global route
----------------------------

``make build/icache/5_groute.odb`` (eight threads). The clock stage::

    bank tree 170.3 to 222.8 ps at SS
    clk_root: 1 stages, 295.7 ps against 287 ps, stage 25.6 ps
    tap west: latest group 372.0 ps unchained
    tap inner_west: latest group 426.8 ps unchained
    tap spine: latest group 515.1 ps unchained
    tap inner_east: latest group 517.5 ps unchained
    tap east: latest group 480.1 ps unchained
    register target 517.5 ps, bank pins 295.7 ps (estimates)
    after repair: 8031 flops at SS 432.6 to 539.5 ps (mean 523.5), at FF 231.8 to 307.6 ps
    after repair: hold buffers 477.8 of 8482.6 um2 of cells, 5.63%

The register target from the offsets was 508.2 ps; the inner east tap's
latest group raised it to 517.5 ps.

======================================  ======================  ======================
figure                                  top-be-11-grid-and-gap  this run
======================================  ======================  ======================
congested cells, first global route     20                      49
bank pins at SS, first global route     314.3 to 352.8 ps       313.8 to 320.0 ps
setup after sizing, global route        +10.6 ps                +10.1 ps
hold buffers of the last repair                                 1,195
congested cells, last route             33                      50
setup at the end of the stage           -90.8 ps (TNS -0.93 ns) -43.4 ps (TNS -0.35 ns)
hold at the end of the stage            -6.3 ps (TNS -0.02 ns)  -29.7 ps (TNS -0.33 ns)
bank pins at SS, end of the stage       313.9 to 321.2 ps       312.1 to 322.8 ps
flops and memories at SS, same          529.1 to 658.4 ps       445.9 to 672.7 ps
======================================  ======================  ======================

The setup misses at the end of the stage are the enable of a patch
comparator's clock gate (``u_regs.g_patch[8].u_match_gate``, -43.4 ps) and
requests into ``u_bank1`` and ``u_bank0`` (-37.4 ps at
``u_bank1/req_wave[0]``, -35.0 ps at ``u_bank0/req_tag[23]``). The hold
misses are shift paths into the scan inputs of ``u_fill_spine.out_data``
(-29.7 ps at ``out_data[235]_reg/SI``, scan controls free). The database
misses the rule of no overflow, as every top placement has, and was routed
so that the strip reaches a layout whose misses can be read and listed.
