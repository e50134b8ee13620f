Bands, supply ring and spine pin strips
=======================================

This run kept the memories where the plan puts them (both overlays stacked
against the spine's west side, the patch memory against its east side) and
took every other fix of place-02-row, on the same netlists:

* bands of 33 rows (8.91 um) above and below the banks;
* the bank's return pins in the spine half of its logic column, on both
  edges, and the miss pins in the L2 half;
* an M8 and M9 supply ring in the die margin, with the top's M5 straps run
  out to it. The straps in the bands cross no M8 row, and without the ring
  pdngen joined them by an extra M8 pair inside each band, whose via stacks
  cut the bands' M6 every 8.64 um;
* pin strips of 4 um in place of 1.5 um along the pin edges of the spine
  memories, so their 500 pins each have room to escape;
* the placer's step limited to 2% growth an iteration;
* scan chains that start and end at the flops nearest their ports.

Results
-------

===============================  ================  ================
figure                           place-01-first    this run
===============================  ================  ================
top outline (um)                 606.528 x 114.75  606.960 x 118.53
flat utilization                 49.5%             47.8%
overflow M2                      1,667             714
overflow M4                      1,796             743
overflow M6                      9,120             2,444
total overflow                   12,606            3,916
overflow, x = 200 to 240 um      5,400             1,715
overflow at the overlay pins     1,740             860
overflow, x = 360 to 400 um      3,000             860
tracks used over ``u_bank1``     82%               74%
tracks used over ``u_bank2``     77%               70%
===============================  ================  ================

The flat utilization of both columns was measured with the same bank
database. The global route of this run::

    M2              661843        379803           57.39%             3 /  0 / 714
    M4              676047        406149           60.08%             4 /  0 / 743
    M6              930728        442938           47.59%             4 /  0 / 2444
    Total          5156965       2010163           38.98%            14 /  4 / 3916

The floorplan check passed, with the budget over ``u_bank1`` at its limit::

    PASS tracks over u_bank1: 1308 wires on 2346 tracks, 1760 left after the 0.25 adjustment, 74% used (limit 75%)

The remaining overflow sits where it was, at a quarter of the size: the
spine-facing end of ``u_bank1`` and its channel, the overlay pin edge, and
the west end of ``u_bank2``. The M8 rows over the banks still show as dotted
rows in the overflow map. They were left as they are, because the banks'
supply is fed through them and the drop cannot be judged before routing.

Placement
---------

The top's placement still stalled near 25% overflow and was rolled back::

    [WARNING GPL-0999] Revert to iter:  863 overflow: 0.249 HPWL: 890856799

The two soft blockages over the banks, channels and bands, meant to keep
those areas for repeaters, were taken by the placer as full. The buffers of
its timing passes belong over the bank-crossing nets and had nowhere to go.
With the blockages removed the same placement converged (0.0998 at 1,135
iterations) but put 2,000 cells of spine logic into the channel beside
``u_bank1``. With the blockages kept at a maximum density of 25% it also
converged (0.0997 at 1,171 iterations) and left 800 cells there, mostly
buffers. That limit failed later in legalization, as recorded in
place-04-final.

The rolled-back placement cost timing. The AHB read-back path
(``access_rdata``) came out at -680 ps and the TNS at -61 ns, against
-317 ps and -2.4 ns in place-02-row, so the timing of this run is not a
measure of the floorplan.

Not checked
-----------

The run with the 25% blockages stopped in the scan stitch, because the
placer had buffered the net between the two stages of an AHB synchronizer
(``u_ahb.u_ack_sync``). The stitch now follows buffers and inverters to the
second stage. No routing, clock tree or drop analysis was run.
