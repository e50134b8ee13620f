Bank 01: first clock tree and route
===================================

The bank placed from the synthesis with four return-queue entries (3,728
scan flops, 37 clock gates, six memories) was taken through the clock tree,
global and detailed routing. Clock wires are estimated on M5, the tree uses
LVT ``BUFx12`` at the root and ``BUFx8``/``BUFx12`` below, and the six memory
clock pins are taken off the clock net before the tree is built. Timing is
repaired with both corners loaded and ``scan_en`` left free, with a hold
margin of 6 ps.

Memory clock pins
-----------------

The first attempt hung every memory clock pin on the nearest leaf net of the
ungated tree. Five memories landed on one leaf, up to 56 um from its driver,
and were clocked up to 140 ps after the flops::

    tree built: 3734 sinks, insertion 245.6 to 443.5 ps, mean 280.1, skew 197.9

Hold repair then stopped at -101 ps on the data inputs of the east data
memory (``g_data_ram[1].u_data.u_ram/wd_in[50]``) after 665 repair moves. Each
memory now gets a buffer of its own beside its clock pin, fed from the net
that feeds the nearest leaf buffer, and arrives with the ungated flops::

    tree built: 3734 sinks, insertion 260.8 to 317.7 ps, mean 277.9, skew 56.9

==========================  ===================  ==================
figure (SS, placement RC)   memories on a leaf   own memory buffer
==========================  ===================  ==================
insertion (ps)              246 to 460           261 to 319
skew (ps)                   213                  58
hold after repair (ps)      -101                 -6
hold-repair moves           665                  882
==========================  ===================  ==================

Insertion and skew
------------------

Insertion is measured from the clock source and includes about 25 ps for the
port's driving cell, so the tree itself takes about 235 to 295 ps against the
planned 150 ps. Every gated branch has three buffer levels below its gate,
and the tree builder puts the 37 gates on a tree of their own, so a flop sees
five or six stages. The gated flops arrive at 261 to 300 ps and the ungated
ones, which the builder pads with delay buffers, at 301 to 315 ps, which is
most of the 58 ps of skew. Two variants of the tree were built and not
repaired:

==========================================  ==========  =========
variant                                     mean (ps)   skew (ps)
==========================================  ==========  =========
clusters of 30 within 60 um (kept)          278         57
same, with the gates sized up to ``ICGx3``  275         60
clusters of 50 within 100 um                290         68
==========================================  ==========  =========

Neither helps, so the planned 150 ps needs a tree of fewer levels (the gates
driving their leaf buffers directly) rather than other settings.

Hold buffers
------------

Hold repair reports moves, and one move can be a chain of buffers. Counted
in the database, the ``hold*`` instances are well over the 10% of cell area
that the specification allows (standard cells only, without memories, taps
and fill):

==================  ======  =============  ============  ==========
database            cells   cell area um2  hold buffers  share
==================  ======  =============  ============  ==========
placed              14,279  2,463          0             0
clock tree          19,601  2,893          4,925         12.4%
global route        20,535  2,964          5,813         14.3%
==================  ======  =============  ============  ==========

Most of them sit on scan paths. On the tree built for the later bank
(return-queue depth 6, below), 1,791 of the flop endpoints under the 6 ps
margin were scan inputs, 577 data inputs and 42 scan enables, with about 250
memory data and address inputs. Chains are stitched by location before the
tree exists, so neighbouring flops in a chain often sit on a gated and an
ungated branch 40 to 55 ps apart. Stitching each chain along the leaf nets of
the built tree, or building a tree whose gated and ungated branches arrive
together, would remove most of them.

Route
-----

Global routing finished without overflow (M3 at 46% of its derated tracks),
and repair on its parasitics took setup from -81 to +0.6 ps and hold from
-21 to +6.0 ps with 628 more hold-repair moves.

Detailed routing converged slowly, at about five minutes an iteration on
four threads, with most markers on M2 and M4 (shorts and end-of-line keep-out,
here after the fifth iteration)::

    [INFO DRT-0199]   Number of violations = 1487.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    Short              314      8     36      1    175      0      2
    eolKeepOut         177      0    101      0    254      0      9

The run was stopped after eight iterations, so no routed database, fill,
GDS or final netlist of this bank exists, and neither the ECO stage nor the
abstract and timing views of a routed bank were run.

The route script ran the incremental global route after legalization had
already moved the repaired cells, so it changed nothing, and the moved cells
(3,508 um in all, up to 6.4 um each) kept their old guides. That is a likely
part of the slow convergence. The script now opens the incremental route
before legalization, as it should. A second run from the same clock-tree
database with that order started detailed routing with a third fewer markers,
and was stopped in its second iteration:

=========  ==============  ==============
iteration  stale guides    updated guides
=========  ==============  ==============
0          11,288          7,587
1          3,050
2          2,851
3          1,644
4          1,487
5          1,395
6          1,243
7          1,018
=========  ==============  ==============

With that order the timing at global route also changes, since the moved
cells' nets are routed again::

    worst slack max -83.76
    ret_data[243] (output)                683.27  767.02  -83.76 (VIOLATED)

The upper return-data outputs leave on the north edge, and their registers
drive up to 36 fF of wire from a ``SDFHx1``. The +0.6 ps of the first run was
measured on the stale routes. These few port paths (TNS -0.24 ns) are left to
the ECO stage.

Later netlist
-------------

The bank was resynthesized with six return-queue entries while this run was
going, which leaves this database without a netlist to compare with. The
same tree was built on the new placement (4,366 sinks)::

    tree built: 4366 sinks, insertion 259.6 to 315.6 ps, mean 277.3, skew 56.0

Hold repair there stopped at its buffer limit (``RSZ-0060``) after 3,557
moves with -5.9 ps left, and setup stayed at -15.5 ps, so the clock stage
failed. This is the same scan-path cost as above, grown with the bank.

Checks on the unrouted fill
---------------------------

The fill and stream steps were tried on the globally routed database, and
sign-off's layout and deck checks were run on it from a copy of the
configuration pointing at that database. Placement, grid and macros passed,
and drc passed on 36 of 110 windows, so the fill, the supply connections of
the added buffers and the stream are sound. lvs found every signal net open,
as it must before detailed routing. Equivalence failed because the
synthesized netlist had already been replaced by the six-entry one.

What was not run
----------------

* ``signoff run`` on a routed bank, since detailed routing did not finish.
* The ECO stage, which has not run to its end on any database, and the fill
  and stream steps on a routed database.
* Abstract and timing views of a routed bank.
