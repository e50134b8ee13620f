Placement 05: pop and reset register copies
===========================================

The top RTL was changed after place-04-final for two of its three worst path
groups. The return pop register of each bank now has one copy that drives
only the bank's ``ret_pop`` pin (``src_pop[b]_reg``) and one that feeds the
spine's arbiters (``u_return_xbar.spine_pop[b]_reg``), and each bank has its
own last reset stage (``u_reset.bank_stage2[b]_reg``). The third group, the
L2 request registers loaded from the four banks' miss slots, had no RTL
change: the slots are already registers fed straight from the banks, and the
path is long because the placer put them away from the east end.

The scan swap first stopped on the new reset stages, whose names did not
match its pattern for reset synchronizer stages::

    Error: floorplan.tcl, 6 scan swap: u_reset.bank_stage2\[0\]_reg has an asynchronous reset but is no reset synchronizer stage

The pattern now takes an index, and the top was floorplanned and placed
again with ``make place THREADS=8`` from the unchanged bank.

.. list-table::
   :header-rows: 1

   * - Figure (top, SS, ideal clocks)
     - place-04-final
     - this run
   * - WNS (ps)
     - -264
     - -271
   * - TNS (ns)
     - -11.9
     - -6.2
   * - worst path group
     - ``src_pop[0]`` to ``src_pop[3]``
     - ``u_regs.held_addr`` to ``access_rdata``
   * - global-route overflow
     - 4,250
     - 3,529 (M2 666, M4 678, M6 2,171)

TNS fell by half and the pop, reset and L2 groups left the five worst
endpoints, which are now all the AHB read-back register ``access_rdata``
(-236 to -271 ps). Its mux reads the patch, overlay and status registers
spread over the spine, which places far apart in one cycle. The read-back
can take another cycle inside the four-phase handshake, which is the next
RTL change. The slack of the three old groups after this run was not read
out separately.

This run used 8 threads where place-04-final used 4, so the two are not
exact repeats of one another.
