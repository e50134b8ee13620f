First placement of both levels
==============================

The bank was floorplanned at 53% from its scan-swapped netlist and placed
alone, then the top was placed with four abstracts of that bank. The top had
7 um routing bands above and below the banks, both overlay memories stacked
against the spine's west side and the patch memory against its east side.

Results
-------

========================  ===================  =====================
figure                    ``icache_bank``      ``icache``
========================  ===================  =====================
outline (um)              106.056 x 98.550     606.528 x 114.750
utilization               53.7%                42.7% outside the banks
WNS at SS (ps)            +18                  -316
TNS at SS (ns)            0                    -9.8
global-route overflow     0                    12,606
========================  ===================  =====================

The top's global route overflowed on every horizontal layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              597187        363939           60.94%             4 /  0 / 1667
    M4              615922        393163           63.83%             4 /  0 / 1796
    M6              889056        490188           55.14%             5 /  0 / 9120

The floorplan check found the track budget exceeded over both inner banks::

    FAIL tracks over u_bank1: 1310 wires on 2129 tracks, 1597 left after the 0.25 adjustment, 82% used (limit 75%)
    FAIL tracks over u_bank2: 1234 wires on 2129 tracks, 1597 left after the 0.25 adjustment, 77% used (limit 75%)

Where the overflow lies
-----------------------

Summed over 20 um columns of the congestion report, 5,400 of the 12,600
overflowing tracks lie between x = 200 and 240 um (the spine-facing third of
``u_bank1`` and its channel), 1,740 between 260 and 280 um (the pin edge of
the overlay column) and 3,000 between 360 and 400 um (the channel and the
spine-facing end of ``u_bank2``). Nearly all of it is horizontal. The
overflow map shows dotted rows over every bank, about 12 um apart, which are
the via stacks from the M8 supply rows down to the banks' M5 straps.

Three causes add up at the spine's west side:

* Every bus of ``u_bank0`` and ``u_bank1``, the fill bus for both and their
  miss requests cross the cut at the east edge of ``u_bank1``. Over a bank
  only M6 runs east-west, and the 7 um bands were too narrow for the rest.
* The stacked overlay memories (93.6 um tall) block M1 to M4 over nearly
  the whole spine height right behind that cut, so the same wires run
  another 33 um on M6 alone and meet the memories' 1,000 pins there. The
  east side, with one 46.8 um patch memory, overflowed about half as much.
* The floorplan check counted 2,129 free horizontal tracks over a bank,
  about 230 fewer than the M2, M4 and M6 tracks there, mostly under the M8
  supply rows. Besides the nine row pairs over the banks, pdngen added one
  pair in each band (at y = 4.1 and 109.8 um) to reach the top's M5 straps
  there, which the floorplan had meant to keep whole.

The top's global placement diverged near 20% overflow and was rolled back
to its best snapshot, so detailed placement moved cells by up to 51 um::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0535681, HPWL increase: 34.4282%.
    [WARNING GPL-0999] Revert to iter:  327 overflow: 0.227 HPWL: 904012360

The worst top paths were the AHB read-back mux (``access_rdata``, -316 ps),
which is an RTL path, not a floorplan one.

Not checked
-----------

No clock tree, routing or sign-off timing was run. ``scan_out[19]`` missed
its 420 ps functional budget by 98 ps, because chain 19 ended far from its
port. The changes that followed are recorded in place-02-row and
place-03-bands.
