Placement of both levels from the timing-fixed netlists
=======================================================

Both levels were placed with the floorplan of place-03-bands from the
latest netlists. The bank netlist grew to 4,360 scan flops (3,728 before)
with the RTL's timing changes, and the top netlist was the same as in
place-03-bands. The bank was placed, its abstract and its SS, TT and FF
timing views were written, and the top was placed against them.

Legalization
------------

The first top placement kept the bands and channels at a maximum density of
25%, which let global placement converge, but detailed placement then
failed::

    Rip-up and replace Failure:     3546
    [ERROR DPL-0036] Detailed placement failed.

The cells it could not place included the reset synchronizers and the AHB
access registers. Why the limited blockage left them unplaceable was not
traced further. The full soft blockages were restored, and global placement
now stops at 25% overflow, where it had rolled back to in every earlier run,
and leaves the rest to legalization (largest move 47.1 um).

Results
-------

===============================  ================  ================
figure                           ``icache_bank``   ``icache``
===============================  ================  ================
outline (um)                     112.968 x 98.550  634.608 x 118.530
utilization                      53.7%             39.4% outside the banks
flat utilization                                   47.9%
WNS at SS (ps)                   +60               -264
TNS at SS (ns)                   0                 -11.9
global-route overflow            0                 4,250
scan_out slack, func at SS       +111 ps           +295 ps
tracks used over inner banks                       75% and 70%
===============================  ================  ================

The top's global route, against 12,606 in place-01-first::

    M2              677907        386810           57.06%             3 /  0 / 859
    M4              690401        418866           60.67%             3 /  0 / 767
    M6              966104        461783           47.80%             4 /  0 / 2607
    Total          5313872       2049089           38.56%            11 /  6 / 4250

It is spread as in place-03-bands: 1,630 at the spine-facing end of
``u_bank1`` and its channel, 800 at the overlay pin edge and 940 at the
west end of ``u_bank2``. The wider bank (112.968 um) made the strip 28 um
longer. The budget over ``u_bank1`` passed at its limit::

    PASS tracks over u_bank1: 1315 wires on 2346 tracks, 1760 left after the 0.25 adjustment, 75% used (limit 75%)

The bank's scan chains end 1.0 to 1.3 um from their ``scan_out`` pins and
start 1.2 to 2.2 um from their ``scan_in`` pins. The top's four chains on
``clk`` end 64 to 70 um from their pins, at the nearest flops, and start 38
to 46 um from theirs. In place-01-first ``scan_out[19]`` missed by 98 ps.

Worst paths at the top
----------------------

The ten worst endpoints at SS after placement, with ideal clocks:

=====  ==============================================  =====================
slack  path                                            cause
=====  ==============================================  =====================
-264   ``src_pop[0]_reg`` to ``src_pop[3]_reg``        RTL
-260   ``u_l2_port.slot_valid[1]_reg`` to              RTL and floorplan
       ``l2_req_wave[5]_reg``
-260   same start to ``l2_req_addr[13]_reg``           RTL and floorplan
-253   ``u_reset.bank_stage2_reg`` to ``u_bank3/rst_n``  budget and floorplan
-252   slot start to ``l2_req_wave[6]_reg``            RTL and floorplan
-250   slot start to ``l2_req_addr[14]_reg``           RTL and floorplan
-234   slot start to ``l2_req_wave[11]_reg``           RTL and floorplan
-231   slot start to ``l2_req_addr[12]_reg``           RTL and floorplan
-229   slot start to ``l2_req_addr[11]_reg``           RTL and floorplan
-225   slot start to ``l2_req_addr[7]_reg``            RTL and floorplan
=====  ==============================================  =====================

``src_pop[b]_reg`` is the return grant for bank b. It drives that bank's
``ret_pop`` pin, whose budget pulls it next to the bank, and it also feeds
every client's arbiter in the spine, so the path from bank 0's register to
bank 3's crosses the strip twice (three buffered wires of 105 to 136 ps).
One copy of the register for the bank and one for the arbiters would let
each sit where it is used.

The L2 request registers are loaded through the miss arbiter's select and a
mux over the four banks' miss requests. The path spends about 700 ps in
buffers and long wires between the slot register and the east end, because
the mux inputs come from banks up to 550 um away.
Registering each bank's miss request in the east end before the mux would
leave only local logic in this cycle.

The synchronized cache reset leaves one register in the west end for all
four banks, and reaches ``u_bank3`` 560 um away against the bank's 300 ps
input budget. A last stage for each bank, placed beside it, would meet it.

Views
-----

``make bank_views`` wrote ``icache_bank.lef`` and ``icache_bank_SS.lib``,
``_TT.lib`` and ``_FF.lib`` from this bank placement, each corner in a session
of its own. The kit ships one view of each memory, at 0.7 V and 25 C, and
the flow reads that same file at every corner, so a second copy of the
library is loaded for FF (``STA-1140 library fakeram_256x128 already
exists``). At both SS and FF the data memory's ``clk`` to ``rd_out`` delay is
the same table value, 0.22 ns with a scale factor of 1.00, and only the SDC's
derates of 0.90 early and 1.10 late set it apart from other cells. A path
from a memory at FF is therefore timed with a typical clock-to-output less
10%, which is slower than a fast memory would be and flatters hold on those
paths. The bank's views hold no memory arc, since every bank port is
registered.

Checks
------

``make check_floorplan`` passed at both levels. ``signoff run --early`` gave
SIGNOFF PARTIAL with 5 checks passed at each level (lock, placement, sdc,
constrained, exceptions), which is the best verdict an early run can give.

Not checked
-----------

No clock tree, routing, extraction, hold or drop analysis was run, and
the placed timing uses ideal clocks. The top's figures rest on the bank's
placed timing view and the memories' typical view, so they are estimates.
