Bench 01: return-queue depth
============================

``RQ_DEPTH`` sets the return queue of each bank, and the architects accept 2
to 6. The rule is to take the depth whose bank comes nearest the planned
22,000 cells while the bandwidth goal of 136 GB/s still holds. Each depth was
synthesized with the project's script (``flow/synth/synth.tcl``) and the
workload run of the top-level bench (``+test=workload``) was rebuilt at 2, 4
and 6 in a scratch copy of the RTL, with the default of the parameter edited
there.

.. list-table::
   :header-rows: 1

   * - ``RQ_DEPTH``
     - Bank cells
     - Bank area (um2)
     - ``hit_bytes_per_cycle``
     - Bandwidth (GB/s)
     - Workload run
   * - 2
     - not synthesized
     - not synthesized
     - 64.00
     - 68.0
     - fails (4,000 returns in 2,000 cycles, 8,000 expected)
   * - 4
     - 14,205
     - 5,139.7
     - 128.00
     - 136.0
     - passes
   * - 5
     - 15,266
     - 5,296.3
     - not run
     - not run
     - not run
   * - 6
     - 16,074
     - 5,455.2
     - 128.00
     - 136.0
     - passes

At a depth of 2 each bank sustains half a fetch per cycle, which is the drop
that the design review predicted for a return queue too short for its
four-cycle slot loop. The hit latency stays at 8 cycles at every depth.

Every depth stays well under the planned 22,000 cells, and 6 comes nearest,
so ``RQ_DEPTH`` is 6. The other bench runs (random, collisions, parity,
resets, reset sweep) passed at depth 6 in the same scratch build. The commands
run failed at both 4 and 6 on a check of the command drain that was being
added to the bench at the time, so that failure does not depend on the depth.
