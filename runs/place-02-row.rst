Wider bands and the spine memories in one row
=============================================

This run tried four changes against the overflow of place-01-first, on the
same netlists:

* bands of 33 rows (8.91 um) in place of 26 rows (7.02 um), with the die
  height to match (118.53 um);
* the bank's south return pins (``ret_data[127:0]`` and the head's address,
  wave and valid bits) moved into the spine half of the logic column, beside
  the north half of the return data, and the miss pins into the L2 half;
* the three spine memories in one row at mid-height (both overlays side by
  side from the spine's west side, the patch memory against its east side),
  so that no memory walled off more than 46.8 um of the spine's height;
* scan chains that start and end at the flops nearest their ports.

The top's global placement failed on the first try::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

A placement without the timing passes diverged in the same way near 19%
overflow, so the timing-driven buffering was not the cause. With the
Nesterov step limited to 2% growth an iteration (``-max_phi_coef 1.02``)
the same placement reached the 10% target in 1,108 iterations without a
rollback::

         1108 |   0.0999 |  9.182066e+05 |          |  2.69e-05 |

That setting went into the top's placement, and the second try with the
default density in make was dropped.

Results
-------

===============================  ================  ================
figure                           place-01-first    this run
===============================  ================  ================
top outline (um)                 606.528 x 114.75  619.056 x 118.53
top WNS / TNS at SS              -316 ps / -9.8 ns -317 ps / -2.4 ns
overflow M2 / M4 / M6            1,667 / 1,796 /   6,947 / 9,985 /
                                 9,120             9,843
total overflow                   12,606            26,913
overflow, x = 200 to 240 um      5,400             1,343
overflow, x = 360 to 400 um      3,000             766
tracks used over ``u_bank1``     82%               75%
scan_out[19] slack (func, SS)    -98 ps            +185 ps
===============================  ================  ================

The bands and the return pins cut the overflow at the spine-facing ends of
the inner banks by three quarters. The memory row, however, put 16,200
overflowing tracks into a column from x = 280 to 320 um, over the second
overlay memory and the full height of the strip. A cut through the middle
of the spine is crossed by about 4,000 nets of the spine's own logic, and
the memory took 46.8 um of M2 and M4 from exactly that cut::

    FAIL tracks over u_line_server.g_sram\[1\].u_sram.u_ram: 3974 wires on 4170 tracks, 3128 left after the 0.25 adjustment, 127% used (limit 75%)

The row was therefore dropped. The memories went back to the sides of the
spine, where fewer wires cross (2,957 at the west side, 2,655 at the east),
as recorded in place-03-bands.

Not checked
-----------

The run stopped at global route. Timing was read at placement with ideal
clocks. The track counts over the spine memories were an experiment in the
floorplan check and are shown there, not judged, since the 75% budget binds
the bus crossings over the banks.
