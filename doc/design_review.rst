Design review
=============

The architecture plan was reviewed against the requirements before design work
began, and a second round of review found five more faults. The protocol
models then found three faults in the plan, which changed the bank's
architecture. They are entered here in the same form, and have not had a review
by anyone outside the design work. Every row below is a fault
shown with a concrete failing case. Each was fixed in the plan or in the
specification, and the last column names the bench run (``+test=NAME`` of the
top-level testbench), the protocol models (``make model``) or the layout run
that covers it, with its state where it has not yet run.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The kit's Verilog models of ``fakeram_256x128`` and ``fakeram_32x46``
       OR each write into the stored word. The tag walk leaves X in the tags,
       and a refill of a used way keeps the old valid bit and mixes old and
       new tag and data, so evicted lines still hit and new lines return
       corrupted code.
     - high
     - Own replace-on-write models of all three macros, used in every
       simulation and named as the macros' models for sign-off.
     - ``+test=collisions`` (evictions and refills of used ways in every
       bank), the four-state reset simulation in ``make signoff``
   * - 2
     - Fetches of one missing line reach bank 0 in consecutive cycles. The
       second one's tracker lookup runs before the first has allocated, so
       both allocate, two L2 requests leave, and the line becomes valid in
       two ways. A later hit then selects two ways and returns a third way's
       line.
     - high
     - The tracker lookup also compares the lines of the lookups one and two
       stages ahead and joins their entry.
     - ``+test=collisions`` (four clients on one missing line in one cycle
       and in consecutive cycles), ``make model``
   * - 3
     - An AHB write retargets patch entry 3 from line X to line Y. From that
       edge on, fetches of Y receive X's patched code and fetches of X lose
       their patch, before any commit or drain.
     - high
     - Two copies of each entry's match fields, one with each line slot. AHB
       writes reach only the inactive copy, and a commit swaps copy and slot
       together after the drain.
     - ``+test=commands`` (retargeting an entry under traffic)
   * - 4
     - A client at zero credits holds two return-queue entries and two
       lookups are in flight. A completing fill either writes a fifth entry
       into the 4-entry queue, or waits behind streaming hits while holding
       its tracker entry and fill line, so an invalidation drain never ends.
     - medium
     - A waiter's answer takes the issue slot ahead of the queue head and
       counts in the return-queue reservation.
     - ``+test=random`` (one client starved of credits while others stream
       hits to its bank), ``make model``
   * - 5
     - The fill has no ready. Four lines for bank 0 returned back to back
       fill its two-line buffer while the first is still being written, and
       the third line's first beat cannot be refused.
     - medium
     - A bank sends a miss request only while a fill-buffer line is free and
       reserves it when the request leaves. Every beat is taken.
     - ``+test=collisions`` (back-to-back fills to one bank), ``make model``
   * - 6
     - A miss is outstanding and beat 0 of another line has arrived when
       ``rst_n`` is asserted. After reset the beat count is clear, so the
       held beat 1 is taken as a new beat 0, or a reused identifier is
       answered with the old line's data.
     - high
     - A cache-domain reset also resets the L2 port, which drops outstanding
       misses. A beat with no outstanding miss is dropped and counted. The
       fill port and client ready open only after every bank's tag walk.
     - ``+test=resets`` (resets in mid-fill and mid-traffic, first access
       after reset)
   * - 7
     - Entry e0 for line X has four waiters. A fifth fetch of X is replayed
       in the cycle in which e0 retires, then waits for a tracker change that
       never comes. The bank's credits run out and every client stalls.
     - high
     - The replay condition is evaluated on the tracker's current state in
       every cycle.
     - ``+test=collisions`` (five or more waves on one line, timed to replay
       as the entry retires), ``make model``
   * - 8
     - A client grants its credits in the first cycle after ``rst_n`` rises,
       while the cache's counters are still held by the reset synchronizer.
       The grants are lost, and the client's returns are slowed for good or
       stop.
     - high
     - A client grants its initial credits only after it first sees its
       request ready high, and its fetch interface is reset with ``rst_n``.
     - ``+test=resets`` and ``+test=reset_sweep`` (credits at the first legal
       cycle after each reset, alone and together)
   * - 9
     - Way 1 holds line R clean and way 2 has a tag parity error. A fetch of R
       becomes a miss, the fill writes R into way 2, and R is valid twice.
     - medium
     - A tag parity error forces a miss only when no clean valid way matches.
       The errored way is written invalid at the next free tag cycle.
     - ``+test=parity`` (injected tag error in one way while another way
       holds the fetched line)
   * - 10
     - With the fill router in the spine, about 1,400 wires cross bank 2 on
       M6, against 1,312 tracks left after the global-route adjustment.
     - high
     - The fill router and L2 arbiter move to the east end with one fill bus
       tapped by every bank. Banks are 14 um shorter than the core, leaving
       a 7 um band along each long edge. The specification keeps a track
       budget for each crossing under 75%.
     - The top's global route without overflow and its congestion map, in
       ``make signoff``. On the routed strip of
       runs/top-be-13-repair-round.rst the top's wires use 59.4% of the
       tracks over ``u_bank1`` and 52.3% over ``u_bank2`` (``make
       crossing_tracks``). Its global route, that of
       runs/top-be-12-rebuild.rst, leaves 25 overflows after placement and
       50 congested cells after repair, in the north band over the inner
       banks, and the first ECO repair round's route took a request net into
       ``u_bank1`` round that band (setup -200.2 ps). The row stays open on
       those cells; one router marker is left after that round
   * - 11
     - Port registers on both sides of each partition crossing push the
       return to E9 and the client's sample to E10.
     - high
     - Each crossing is registered once, on the bank side, and the top's side
       is held to the bank's port budgets.
     - ``+test=workload`` (``FIGURE hit_latency_cycles``, at most 8)
   * - 12
     - With a registered pop, each return-queue slot's loop takes five
       cycles, so a queue of 4 sustains 0.8 fetch per cycle (108.8 GB/s).
     - high
     - The pop from the top's grant register feeds the bank's issue rule in
       the same cycle, under its own port budget.
     - ``+test=workload`` (``FIGURE hit_bytes_per_cycle``, 136 GB/s), and a
       recorded run at ``RQ_DEPTH`` = 2 (``runs/bench-01-rq-depth.rst``, 64 bytes
       per cycle)
   * - 13
     - The 260 ps bank latency is mostly buffer delay, which falls to about
       0.55 of its SS value at FF while the wire RC does not. One declared
       latency would time the bank against a clock about 90 ps later than it
       receives at FF, which hides hold misses.
     - medium
     - The bank latency is declared for each corner, SS and FF, and the
       clock table reports both.
     - The clock table at SS and FF for all four instances, in
       ``make signoff`` (doc/reports/clock_table.rst). On the routed strip
       of runs/top-be-13-repair-round.rst the bank pins arrive at 312.6 to
       319.5 ps at SS and 229.7 to 234.8 ps at FF against the declared 320
       and 245 ps, within the 25 ps match in all four instances at both
       corners (``u_bank1`` missed it by 10.3 ps at SS on
       top-be-10-eco-rounds)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Credit deadlock. With the credit check at the return crossbar, client
       0 holds one credit and fetches A from bank 1, then B from bank 0. B
       returns first and takes the credit. The core frees that slot only
       after consuming A, and A waits at the head of bank 1's return queue
       for a credit, which also blocks every other client's returns from bank
       1.
     - high
     - A fetch leaves ingress only with a credit and takes it then, so every
       issued fetch owns a slot and the return crossbar needs no credit
       check. Client ready does not depend on credits.
     - ``+test=random`` (credit starvation of one client while the others
       stream), ``+test=workload``, ``+test=commands`` (client 0 stops
       returning credits with its buffer full and one more fetch in ingress,
       a patch commit completes and the other clients are still served)
   * - S2
     - Software writes a patch commit for entry 3 and, while the commit
       drains behind a miss, starts writing PATCH_LINE_LO for its next patch.
       The commit then activates the new line address with the old wave
       fields and slot data. An overlay update can likewise write a block
       from a half-rewritten staging register.
     - high
     - While a command is pending or running, writes to the overlay, patch
       and staging registers get an ERROR response and change nothing. The
       command captures its own operands when it is taken.
     - ``+test=commands`` (guarded writes while a command is pending answer
       ERROR)
   * - S3
     - Return order and identity. Client 0 fetches A, a miss, then B, a hit
       in another bank, with the same wave. B returns first, and a return
       that carries only data and wave is stored in A's slot.
     - high
     - Return order is free, and every return carries bits 47:5 of its
       fetch address with the wave ID, by which the client matches it.
     - Every bench run, which matches each return by address and wave and
       checks it against the reference model
   * - S4
     - Port delays without a clock reference. The client and L2 budgets are
       applied against the ideal clock at the port, while the strip's
       registers are clocked about 410 ps later at SS. Setup then gains about
       410 ps that the neighbours cannot give, and hold loses as much.
     - high
     - The external clock arrival for the client and L2 ports is declared for
       each corner and used as the I/O clock latency in the SDC
       (``at_mean_arrival``, the mean clock arrival at the registers). The
       integration notes require the cores and the L2 to clock their port
       registers with the same arrival.
     - Both SDCs apply the port delays against ``at_mean_arrival``, and the
       integration notes state the requirement. Port-register skew in the
       sign-off timing at SS and FF, and the bank's budgets in its four
       placed contexts (``make port_budgets``, doc/reports/port_budgets.rst).
       On the routed strip of runs/top-be-13-repair-round.rst the port
       reference stands 213 to 215 ps after each bank's clock pin, the
       port-register skew is 98.6 ps at SS against 47.05 ps, and the bank's
       late budgets miss by up to 445.5 ps at SS in functional mode, so this
       row is open
   * - S5
     - The top's IR-drop check sees only the top's own cells and its three
       SRAMs (21 mW). Each bank draws its 20 mW of SRAMs and its logic
       through the top's M8 and M9 mesh and via stacks, so the top's 2% share
       is judged on a fraction of its real current.
     - high
     - The top's IR-drop analysis takes each bank's own sign-off power (its
       20 mW of SRAMs with its cells and clock) as its load at the bank's
       supply pins. That is the sign-off command's default for a hardened
       block, so the top's configuration names no figure for the bank.
     - The top's static IR drop with the bank loads, in ``make signoff``.
       With the bump feed points on the M9 straps, both rails are computed
       on the routed strip with every bank's load. On
       runs/top-be-13-repair-round.rst VDD drops 1.89% and VSS 1.61%
       against the top's 2%, with the 0.216 um M5 straps and 2 um M8 rows
       of top-be-12-rebuild (1.53% and 1.44% there; 2.18% and 2.17% on
       top-be-10-eco-rounds, 7.94% and 9.56% on the first grid of
       top-be-03-outline). The VDD peak lies at a repair buffer beside
       ``u_bank1``'s north-east corner. Closed by that run

Faults found by the protocol models
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Five fetches of one missing line reach a bank on five consecutive
       cycles. The head is admitted against the entry's waiter count as it
       stands, which leaves out the fetches at E3 and E4, so the fifth is
       admitted seeing two waiters and becomes the fifth waiter of an entry
       that holds four.
     - high
     - The head's admission counts every lookup at E3 and E4 that can still
       miss, as a waiter of the head's entry or as a new entry.
     - ``make model`` (``ADMIT_IN_FLIGHT``), ``+test=collisions`` (five
       fetches of one missing line on five consecutive cycles, from four
       clients and from one)
   * - M2
     - Entry e for line X retires in the cycle in which a fetch of X matches
       it at the head. The fetch hits with a data parity error at E4 and
       joins the entry it carried, which is free by then, so the fetch is
       never returned.
     - high
     - An entry retires only after its valid tag write has passed E4, with
       no waiters, no answer in flight and no lookup of its line at E4.
       Comparing the line with the tracker again at E4 also removes the
       fault, and the model passes with either.
     - ``make model`` (``RETIRE_GUARD``, ``pipeline_fresh_match``),
       ``+test=parity`` (a fetch of half 0 of a line with an injected data
       error, sent at a different cycle around its entry's retirement in
       each round)
   * - M3
     - Line Y has a data parity error and is the pseudo-LRU way of its set,
       so a miss on line Z claims that way. A fetch of Y then finds the
       error, but the errored way is its only allowed victim and a claimed
       way may never be one.
     - medium
     - The errored way is taken even when claimed. Fill write sequences run
       one entry at a time and each invalidates its victim first, so the
       later fill replaces the earlier one.
     - ``make model`` (cover "data error on a claimed way"),
       ``+test=parity`` (the errored way is the pseudo-LRU way and claimed by
       a miss, and the L2 answers Y and then Z with a gap of 0 to 8 cycles)

Changes after the plan
----------------------

Later runs changed the design or its floorplan where a report or a test
showed a fault. These rows have had the same treatment as the ones above:
each names the failing case and the run or test that covers it. None has had
a review by anyone outside the design work.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - One client streams overlay or patched fetches. The line-SRAM server's
       credit comes back only through its registered count, so each of its
       four credits takes five cycles a loop and the client sees ready low
       one cycle in five (0.8 fetch per cycle against one).
     - medium
     - The server's pop returns its credit in the cycle of the pop, as a
       bank's issue rule counts its own pop.
     - ``+test=server`` (one return per cycle over 256 cycles for overlay
       and patched fetches; 0.80 on the old logic)
   * - L2
     - The AHB read-back register reads patch, overlay and status registers
       spread over the spine in the cycle after the address is held, and
       misses timing by 271 ps after placement.
     - medium
     - The decode and the first read level get a cycle each, inside the
       four-phase handshake (four cache-clock edges an access).
     - ``+test=commands``, every AHB access of the bench, and the top's
       placement (``runs/place-06-regions.rst``)
   * - L3
     - The cache reset and the L2 request state cross the strip in one cycle
       from the west-end synchronizer (-251 ps with global-route wires).
     - medium
     - A reset stage at the spine and one beside each group of loads (top,
       east end, each bank), all released at the same edge, and the L2 port
       reads its own copies of its request state.
     - ``+test=resets``, ``+test=reset_sweep``, the four-state reset
       simulation, and the top's next placement
   * - L4
     - The global router halves M6 over every bank, so the east-west buses
       over the inner banks overflow (3,529 overflows with 9 um bands).
     - high
     - No route reserve on M6 and M7, bands of 12.69 and 14.85 um, and
       regions for the east end, the west end and the fill stage. The die
       grows from the plan's 114 um to 128.25 um in height.
     - ``runs/place-06-regions.rst`` (136 overflows left, listed as open)
   * - L5
     - The stock clock tree of the bank has five or six stages and 260 to
       316 ps of insertion, and chains stitched before the tree join flops
       on gated and ungated branches 40 to 55 ps apart, so hold buffers take
       14.3% of the bank's cell area.
     - high
     - A five-stage tree built by script, and chains stitched again along
       its leaves.
     - ``runs/bank-02-leaf-chains.rst`` (5.5% hold buffers, mean insertion
       200 ps at SS on extracted wires)
   * - L6
     - The bank scan chains run from the west edge through banks up to
       560 um away, and in functional mode the bank's timing view times
       each scan input as data.
     - low
     - The bank chains' ports are cut in functional mode, with the rtl
       sign-off check as the proof that no scan input reaches a register
       with ``scan_en`` at 0. Shift mode times them.
     - The top's ``rtl`` and shift-mode ``slack`` sign-off checks
   * - L7
     - The H-tree from the west clock port reaches each bank pin by way of
       the spine's centre, about 500 um of wire, and the first top tree gives
       329 to 335 ps at SS against the declared 260 ps. The top's registers,
       balanced to the banks' flops, then sit at about 530 ps.
     - medium
     - The declared bank latency becomes 330 ps at SS and 255 ps at FF, the
       tree as built. The bank's constraints count from its own mean clock
       arrival, so the hardened bank is unchanged, and the arrivals stay
       under the 595 ps limit.
     - The clock table of the routed strip (``make clock_table``), and the
       top's clock stage, which tunes the bank latency to the declaration.
       The declaration is now 320 ps at SS and 245 ps at FF, the tree's own
       latency on wires estimated as M7, with the clock stage's targets
       less the offsets read on extracted wires. On the routed strip of
       runs/top-be-13-repair-round.rst the bank pins meet it within 25 ps in
       all four instances at both corners (312.6 to 319.5 ps at SS), but the
       top's leaves reach 669.1 ps at SS, 74.1 ps over the limit, so this
       row is open
