Top 16: the strip of the new tracker rule on the signed-off bank
================================================================

The top level of the RTL of commit 7829793 (34,383 cells synthesized), on
the views of the bank of bank-10-port-buffers, which signs off, with the
flow of top-be-15-miss-turns unchanged. The floorplan and grid of
top-be-15-miss-turns stand (the bank's abstract is unchanged, so ``make``
kept them); placement and every later stage ran again, since the bank's
timing views changed.

Placement
---------

``make build/icache/5_groute.odb`` (placement at four threads, the clock
and global-route stages at eight).

======================================  ======================  ======================
figure                                  top-be-15-miss-turns    this run
======================================  ======================  ======================
cells placed                            46,836 um2              46,849 um2 (68%)
congested cells after placement         17                      20
setup at placement (estimate)           +25.1 ps                +7.6 ps
setup on the placement's global route   -77.9 ps                -101.3 ps
======================================  ======================  ======================

Clock stage
-----------

::

    bank tree 173.5 to 236.7 ps at SS
    tap west: latest group 146.1 ps unchained
    tap inner_west: latest group 413.9 ps unchained
    tap spine: latest group 521.1 ps unchained
    tap inner_east: latest group 538.0 ps unchained
    tap east: latest group 480.4 ps unchained
    register target 538.0 ps, bank pins 295.7 ps (estimates)
    after repair: bank pins at SS (late) 294.4 293.7 297.7 297.1 ps, at FF (early) 186.0 185.3 188.4 187.8 ps
    after repair: 8031 flops at SS 487.5 to 561.4 ps (mean 540.3), at FF 269.7 to 322.7 ps
    after repair: hold buffers 451.1 of 8434.3 um2 of cells, 5.35%

The inner east tap's latest group set the register target, 19.4 ps later
than on top-be-15-miss-turns (518.6 ps, set by the spine tap).

Global-route stage
------------------

======================================  ======================  ======================
figure                                  top-be-15-miss-turns    this run
======================================  ======================  ======================
congested cells, first global route     40                      35
bank pins at SS, first global route     324.2 to 364.2 ps       316.9 to 328.9 ps
setup, first global route               -107.7 ps               -127.6 ps (TNS -13.6 ns)
setup after sizing, global route        \-                      +10.2 ps
hold buffers of the last repair         \-                      1,639
congested cells, last route             37                      48
setup at the end of the stage           -63.7 ps (TNS -0.52 ns) -23.9 ps (TNS -0.19 ns)
hold at the end of the stage            -4.9 ps                 -42.0 ps (TNS -0.39 ns)
bank pins at SS, end of the stage       317.4 to 368.0 ps       318.4 to 325.9 ps
flops and memories at SS, same          \-                      512.3 to 651.6 ps
======================================  ======================  ======================

On top-be-15-miss-turns the two west bank pins read about 47 ps late at this
point. The guides of that run's database show why: the net from
``clk_htree_inner_west`` (x 222.7 um) to ``clk_htree_channel_west``
(x 115.8 um), which should run straight along y 57.8 um, went down over
``u_bank1`` to y 35 um and y 20 um and back (its guide boxes add up to 342 um,
against 133 um for its east twin), and the channel buffer's input arrived at
321.3 ps against 272.9 ps on the east side. On the M6 guides of that
database the row it avoided carried one to three nets over ``u_bank1``, so
the detour is not explained by the congestion that the route left at its
end. In this run the same net routed straight and the four pins read
within 7.5 ps of each other; nothing was changed to that end, so the detour
can come back in another placement.

The setup misses at the end of the stage are requests into ``u_bank0``
(-23.9 ps at ``u_bank0/req_wave[11]``) and the L2 request path; the hold
misses are scan inputs of ``bank_init_done[0]_reg`` and
``u_regs.tag_count[12]_reg`` (-42.0 ps and -40.5 ps) and the data input of
``u_regs.tag_count``. The shortfall pass of the stage found 1,185
endpoints under the margin on the routed layers, with capture clock pins
up to 69.0 ps later than the placement's estimate. The stage routed on past
the overflow of 48 (``ALLOW_OVERFLOW=1``).
