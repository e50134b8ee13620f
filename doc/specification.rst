Bismuthglance-IC specification
==============================

Bismuthglance-IC is the shared instruction cache strip of one shader cluster.
Four cores fetch 32-byte blocks from a 32 KB, 4-way set-associative cache with
64-byte lines. The cache is split into four set-interleaved bank partitions,
one hardened design placed four times, and a top level that holds the request
and return crossbars, a locked trap-handler overlay, a patch table, an
AHB-Lite slave, an invalidation sequencer and the L2 port. The kit is ASAP7.
The cache clock ``clk`` runs at 1.0625 GHz (941 ps) and the fabric clock
``ahb_hclk`` at 400 MHz (2.5 ns), asynchronous to it.

What the ports and registers show is specified in *Bismuthglance-IC
interface*. This document covers how the strip works inside, its floorplan,
clocking and power, and the budgets derived from them. Figures that rest on
the abstract views of the SRAM macros (their Liberty timing, LEF sizes and
assumed power) are marked as estimates.

Organisation
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top level, module and sign-off configuration
     - ``icache``
   * - Bank partition, module and sign-off configuration
     - ``icache_bank``, instances ``u_bank0`` to ``u_bank3``
   * - Cache clock
     - port ``clk``, SDC clock ``clk``, 941 ps
   * - Fabric clock
     - port ``ahb_hclk``, SDC clock ``hclk``, 2.5 ns
   * - Resets
     - ``rst_n`` (cache domain), ``ahb_hresetn`` (fabric domain)
   * - Modes
     - ``func`` and ``shift``
   * - Return-queue depth
     - parameter ``RQ_DEPTH`` of ``icache_bank``, 6, legal 2 to 6

A fetch address is a 48-bit byte address.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Use
   * - 47:13
     - Tag (35 bits)
   * - 12:8
     - Set within the bank (32 sets of 4 ways)
   * - 7:6
     - Bank
   * - 5
     - Half line
   * - 4:0
     - Byte within the 32-byte block, ignored

The strip holds 27 SRAM macros. None has a write mask, and each gives read
data only in the cycle after an access with ``ce_in`` high, so every read is
used or registered in that cycle. The kit's Verilog views of
``fakeram_256x128`` and ``fakeram_32x46`` OR a write into the stored word, and
``fakeram7_64x256`` has only a stub, so the project's own replace-on-write
models of all three are used in every simulation and named as the macros'
models for sign-off. The SRAMs are instantiated only through the wrappers
``mem_256x128``, ``mem_32x46`` and ``mem_64x256``.

.. list-table::
   :header-rows: 1
   :widths: 20 10 18 52

   * - Macro
     - Count
     - Size (est.)
     - Use
   * - ``fakeram_256x128``
     - 2 per bank
     - 16.72 x 84.0 um
     - Bank data. Word address ``{set, way, half}``. SRAM 0 holds bytes 0 to
       15 of each half line and SRAM 1 bytes 16 to 31, so one access of both
       returns a 32-byte block
   * - ``fakeram_32x46``
     - 4 per bank
     - 6.08 x 11.2 um
     - Bank tags, one SRAM per way, word address = set
   * - ``fakeram7_64x256``
     - 2 at the top
     - 33.25 x 46.8 um
     - Overlay image, 128 blocks of 32 bytes. SRAM 0 holds the blocks with
       address bit 11 clear, SRAM 1 the others, at word address
       ``addr[10:5]``
   * - ``fakeram7_64x256``
     - 1 at the top
     - 33.25 x 46.8 um
     - Patch lines, word address ``{entry[3:0], slot, half}``

Bank
----

Each bank holds 8 KB of instructions in its two data SRAMs. A tag SRAM word
holds one way of one set.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 34:0
     - Tag, address bits 47:13
   * - 35
     - Valid
   * - 36
     - Tag parity, chosen so that bits 36:0 have even parity
   * - 44:37
     - Data parity, bit ``37 + w`` being the even parity of line bytes ``8w``
       to ``8w+7``
   * - 45
     - Written 0

An all-zero word is therefore a clean invalid entry, which is what the tag
walk and every invalidation write. Data parity is computed from the fill beats
as they arrive and written with the tag. Half 0 of a line holds words 0 to 3
and half 1 words 4 to 7.

Replacement is a 3-bit tree pseudo-LRU per set in flip-flops. Bit 0 selects
the pair of ways and bits 1 and 2 the way within pair 0 and pair 1. A hit, or
the allocation of a new miss, points the bits away from the way used. The
update lands a cycle late and the victim is read from the bits a cycle early,
to keep the tree off the victim path. The tag walk clears them.

The victim of a tag miss is chosen from the ways that no pending miss of the
same set has claimed, in this order: the lowest way with a tag parity error,
the lowest invalid way, the pseudo-LRU way, the lowest remaining way. A data
parity error takes its own way instead (see Parity). A line is never valid in
two ways.

Hit pipeline
------------

Edges are counted from the edge E0 that transfers a request at the client
port. The client samples the return at E8. The table is the path of a hit with
no contention.

.. list-table::
   :header-rows: 1
   :widths: 8 8 32 52

   * - Edge
     - Level
     - Register loaded
     - Logic in the cycle before it
   * - E0
     - top
     - Ingress entry (2-entry skid buffer, registered ready)
     - Port to register, 375 ps outside budget
   * - E1
     - top
     - Classify register, credit taken
     - Overlay window compare, 16-entry patch compare, bank decode
   * - E2
     - bank
     - Request queue entry (flows through when empty)
     - Round-robin arbitration per bank, 4:1 mux, wire to the bank
   * - E3
     - bank
     - Tag SRAM access
     - Queue head to tag address, miss-tracker compare, issue rule
   * - E4
     - bank
     - Data SRAM access
     - Tag read, parity, four compares, way select to data address
   * - E5
     - bank
     - Return queue entry
     - Data read and data parity check
   * - E6
     - top
     - Return grant register
     - Round-robin arbitration per client over five sources
   * - E7
     - top
     - Egress register
     - 5:1 mux on the registered grant, wire to the client port
   * - E8
     - client
     -
     - 420 ps outside budget

The data SRAMs are read at E4 for every lookup, hit or miss, at the way that
the compare selects (way 0 when nothing matches). Their enable comes from the
issued lookup alone, to keep the tag compare off it, so a miss costs one data
read.

Each partition crossing is registered once, on the bank side. The bank
captures requests in its request queue at E2, and drives returns from the
head register of its return queue. Registering the top side as well would add
two cycles and break the 8-cycle bound, so the top's logic on these paths is
held to the bank's port budgets instead.

The top holds four request-queue credits per bank and sends a request only
with a credit. The bank returns one with ``req_credit`` when its queue head
leaves.

A lookup, or a waiter's answer from the fill buffer, issues at E3 only when
the return queue has room for it and for every operation already in E3 and
E4. With ``occupancy`` the entries held and ``in_flight`` the lookups and
answers at E3 and E4, the rule is::

   occupancy + in_flight + 1 <= RQ_DEPTH + ret_pop

``ret_pop`` comes from the top's E6 grant register and is used in the same
cycle without a bank-side register. With ``RQ_DEPTH`` = 4 this sustains one
fetch per bank per cycle, and with a registered pop each slot's loop would
take five cycles and give 0.8 fetch per cycle. The bank drives the valid and
client of its head and next entries from registers, so the top can grant one
bank on consecutive cycles. The bank is built with ``RQ_DEPTH`` = 6, the
legal depth whose bank comes nearest the planned size
(``runs/bench-01-rq-depth.rst``).

Overlay and patch fetches are served by the line-SRAM server, a fifth return
source at the top with the same head, next and pop interface. It loads its
access register at E2, reads the SRAM in the next cycle and enters its return
queue at E4, a cycle ahead of a bank, so its fetches are never returned later
than a bank hit.

Misses and fills
----------------

A lookup that misses, or that finds a data parity error, allocates one of the
bank's four miss-tracker entries and parks in it as a waiter. An entry holds
its line, its victim way and up to four waiters (client, wave, half). A miss
on a line that an entry already tracks joins that entry. A lookup joins or
allocates at the end of E4, against the tracker as it stands in that cycle, so
a lookup one cycle behind another of the same line finds the entry that the
first has just created. Fetches of one missing line in consecutive cycles
therefore share one entry and one L2 request. The head of the request queue
is admitted only after counting the lookups at E3 and E4 (see Replay).

A new entry asks for its line through the bank's miss request port. The bank
holds one request at a time and raises ``miss_valid`` only while one of its two
fill-buffer lines is free. Entries that have not yet asked are served in turn,
starting with the first after the entry whose request was transferred last, so
an entry asks at the latest after three requests of the other entries. The
lowest free line is reserved for the entry when the request is transferred.
At most two lines per bank are therefore outstanding, and every fill beat can
be taken as it arrives.

In the east end each bank's request is held in a slot register, which also
drives ``miss_ready`` from a register. A round-robin arbiter moves one slot at
a time into the L2 request register, adding the bank to the identifier and the
line address. That register is loaded only while it is empty, so at most one
request leaves every two cycles, the rate at which the fill bus delivers
lines. The L2 port keeps one outstanding bit per identifier. It is set at the
edge after the request's transfer, which is still before the line's first beat
can leave the port register, and cleared when a beat 1 with that identifier
leaves the port register.

Fill beats are taken into a port register in the east end with no logic ahead
of it. The fill register behind it checks the outstanding bit, decodes the
bank from the identifier and drives one fill bus west with a valid for each
bank. Banks 2 and 3 take the bus directly, and banks 0 and 1 through a second
register in the spine (``u_fill_spine``). Each bank registers the beat at its
edge before any decode and then writes it into the entry's fill-buffer line.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Beat taken at the L2 port at edge F
     - ``u_bank2``, ``u_bank3``
     - ``u_bank0``, ``u_bank1``
   * - Bank's fill port register loaded
     - F+2
     - F+3
   * - Fill-buffer line written
     - F+3
     - F+4

A beat whose identifier has no outstanding bit set is dropped at the fill
register and counted. A beat that arrives while the cache domain is in reset
is ignored and not counted.

Once beat 1 has arrived the entry is complete, and these steps follow, one
entry at a time for the tag and data writes:

1. Waiters are answered from the fill buffer, lowest entry and slot first.
   Each answer takes the issue slot ahead of the request queue head and
   counts in the return-queue rule like a lookup.
2. The victim's tag is written invalid (all zero).
3. The two data SRAMs are written at half 0 and then at half 1.
4. The tag is written valid, with the tag and data parity.

Steps 2 to 4 take four issue slots, one for each tag or data write. No lookup
issues from the request queue while a write sequence is in progress, but
waiters' answers may take slots between its steps. The invalidating write
comes before the first data write, so no lookup can pair a valid tag with
another line's data. A lookup that read the victim's valid tag before step 2
reads its data in the next cycle, before step 3 can use the data SRAMs.

An entry retires once its valid tag write has passed E4, every waiter has been
answered, no answer from it is at E3 or E4, and no lookup of its line is at
E4. Until it retires it takes new waiters, which are answered from its
fill-buffer line. A lookup whose tag read came before step 4 therefore joins
the entry and never allocates a second one.

The tag SRAMs and the issue slot are shared in this order of priority: the tag
walk, an invalidate-line command, the clearing of an errored way, a waiter's
answer, a fill's tag and data write, and the request queue head.

Replay
------

A lookup issues from the head of the request queue only when the tracker can
take it whatever its outcome. Each lookup at E3 and E4 that matches no entry
is counted as needing a free entry of its own. A head that matches an entry
may issue when those lookups all find a free entry and the entry's waiter
list, counting the lookups at E3 and E4 that match it, has a free slot. A head
that matches no entry may issue when a free entry remains for it after those
lookups. Otherwise the head stays where it is and the
condition is evaluated again in the next cycle on the tracker's state at that
time, so a change in the cycle of the replay is never missed. The counts for
the lookups at E3 and E4 use the compares made a cycle earlier, which can hold
the head back a cycle but never let it through early. A set whose four
ways are all claimed has all four entries, so a further miss of that set also
waits. Fetches behind the head in the same bank wait with it.

The counts take every lookup at E3 and E4 as a possible miss, even one that
will hit, so a head that would hit also waits while the tracker is full. This
costs throughput only, never a wrong result.

Parity
------

Every lookup checks the tag parity of all four ways it reads, valid or not.
A way with a tag parity error never hits. The lookup is a miss only when no
clean valid way matches, and the errored way is then its preferred victim
unless a pending miss has claimed it. After a clean hit, or a miss that chose
another victim, the errored way is written invalid at the next free tag slot.
One such clearing write is held at a time. An error that a lookup finds while
one is waiting is not recorded, and is cleared after a later lookup of the set
finds it again.

A hit checks the data parity of the four words of the half line it reads. A
data parity error turns the hit into a miss whose victim is the errored way,
so the line is fetched again from the L2. That way is taken even when a
pending miss of the set has already claimed it. The bank writes one fill at a
time and each fill invalidates its victim first, so the later fill simply
replaces the earlier one. Only the fetched half is read and checked, so a
data parity error is found only by a fetch of the half that holds it.

Each lookup that finds a tag error raises ``err_tag`` once, in the cycle after
E4, and each hit with a data error raises ``err_data`` once, in the cycle after
E5. The top adds the pulses of the four banks into the saturating counters.
ERR_INJECT arms one bank, whose next valid tag write then stores an inverted
tag parity bit or an inverted data parity bit 0.

Commands and invalidation
-------------------------

The invalidation sequencer runs the five commands listed in *Bismuthglance-IC
interface*, section Commands. It captures the command's operands when the CMD
write is taken, loads every client ready with 0 at that edge, and stops
fetches leaving ingress. It counts, for each client, the fetches issued and
not yet returned at the egress. It starts the command once every count is zero,
every bank reports ``bank_idle`` and every bank has finished its tag walk. The
banks' ``bank_idle``, ``cmd_done`` and ``init_done`` are registered at the top
before the sequencer and the ready logic use them, so the sequencer sees each a
cycle after the bank drives it.

Invalidate all pulses ``cmd_valid`` to the four banks, which each walk their 32
sets. Invalidate line pulses only the bank that holds the line, which reads the
set and then clears every valid way whose tag matches, whatever its parity.
Each bank answers with one ``cmd_done`` in the cycle after its last tag write.
An overlay update writes the staging register into its overlay block through
the line-SRAM server. Patch commit and overlay control have no work in the
banks or the SRAMs.

Every command then spends one more cycle in a commit state. The patch commit
(the entry's swap of active and inactive copy and slot) and the overlay
activation (shadow base and enable made active) land on the edge that ends
that cycle, which also ends the command and opens the ready ports. The commit
cycle keeps the drain count and the bank status off the clock-gate enables of
the patch entries.

Top logic
---------

Each client's ingress is a two-entry skid buffer with a registered ready and
a 5-bit credit counter. A fetch moves from ingress to the classify register
only while the client has a credit, no command is running, and classify can
take it.

Classify compares the fetch against the 16 active patch entries and the overlay
window and decodes the bank. A patch entry matches client *c*, line *L* and
wave *w* when it is valid, its client is *c*, its line is *L* and
``((w ^ wave) & mask) == 0``. The lowest matching entry wins, a patch wins
over the overlay, and the overlay over the banks. The overlay window is
``addr[47:12] == base[47:12]`` while the overlay is enabled.

The request crossbar has a round-robin arbiter for each of its five
destinations (four banks and the line-SRAM server), and sends to a bank only
with a request-queue credit. The return crossbar has a round-robin arbiter for
each client over the five sources, registered at E6, and the 5:1 data mux
works on the registered grant. It needs no credit check, because every issued
fetch owns a credit. Every arbiter grants the lowest requester above its last
grant, else the lowest requester, and starts from the lowest after reset. The
return arbiters number the banks 0 to 3 and the line-SRAM server 4. The
server's return queue holds four entries, and the request crossbar holds one
credit for each. The server's pop, from the E6 grant register, returns its
credit in the same cycle, as a bank's issue rule counts its own pop. Each
credit's loop then takes four cycles, so the server sustains one fetch per
cycle, where a credit returned from the registered count would give 0.8.

The line-SRAM server holds the overlay and patch SRAMs. AHB writes reach them
through the 256-bit staging register, since the SRAMs have no write mask. A
PATCH_DATA write goes to the entry's inactive slot. While a write waits, the
request crossbar grants the server no new fetch, and the write takes the SRAM
in the first cycle without a fetch access. The AHB access is answered once the
write is done.

The AHB-Lite slave runs on ``ahb_hclk``. Each access crosses to the cache
domain with a four-phase request and acknowledge handshake through two-flop
synchronizers. The fabric side holds the word address, direction and write
data in registers without reset while the request is high, so a fabric reset
cannot change them under a crossing. It raises a new request only after it
has seen the previous acknowledge fall. The cache side answers a request only
after it has seen the request low once since its own reset, so a stale request
is never taken. The fabric side follows the cache-domain reset through a
synchronizer and answers ERROR while it sees that reset.

On the cache side an access takes four edges. The first copies the
synchronized address, direction and write data into local registers, and the
second registers the decoded address and the selected patch entry's inactive
copy. A write takes effect at the third edge, which also registers the read
data in three groups (control and status registers, patch fields and staging
words), and a read of STATUS clears *command error* there. The fourth edge
registers the OR of the three groups and raises the acknowledge. A PATCH_DATA
write raises the acknowledge only once its SRAM write is done. The decode and
the first read level each get a cycle of their own, because the registers they
reach are spread over the spine.
Accesses with an illegal size or alignment, and every access while the fabric
side sees the cache domain in reset, are answered ERROR without crossing.

Client and L2 protocols
-----------------------

The client protocol is a valid and ready request with a registered ready, and
a return without backpressure that is paid for in advance with credits. Every
fetch that leaves ingress holds a credit, so its return always has a slot in
the client's fetch buffer and the return crossbar never waits. Returns come
back in any order and identify themselves by address and wave.

The L2 protocol is a valid and ready miss request and a fill of two beats per
line without a ready. The bank's fill-buffer reservation makes every beat
acceptable. A cache-domain reset resets the L2 port too, so the L2 drops
every outstanding miss and a stale beat can never complete a new line. The
transfer rules, limits and orders are given in *Bismuthglance-IC interface*,
sections Client ports and L2 ports.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer (``reset_sync``) in its own domain. The cache reset's
synchronizer stands in the west end, and its release crosses the strip through
two more registered stages, so that no hop spans more than half the strip. The
first stage is placed at the spine. The second is repeated beside each group
of loads: one for the top logic, one for the L2 port in the east end and one
beside each bank. Every stage is cleared straight from ``rst_n`` like the
synchronizer, so the whole strip enters reset together, and the top, the L2
port and the banks leave it at the same edge. Every other register is a scan
flip-flop without a reset pin, so those that need a reset are reset
synchronously, and both clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - Alone, it
     - Minimum length and reason
   * - ``rst_n``
     - Clears every cache-domain register of the top and of the banks at
       the first ``clk`` edge. Drops every fetch, credit, miss, fill and
       command in progress, and resets the L2 port. Keeps the SRAM contents,
       which the tag walk, the cleared overlay enable and the cleared patch
       valid bits make harmless. The fabric side answers AHB accesses with
       ERROR meanwhile
     - 16 ``clk`` cycles and 4 ``ahb_hclk`` cycles. The strip needs one
       ``clk`` edge. The fabric side's synchronizer needs up to three
       ``ahb_hclk`` edges to see the reset and end an access in flight, and
       four cycles leave one spare. The cores' fetch interfaces and the L2
       port are reset by the same signal, and 16 cycles leave them a margin
       over the strip's own edge
   * - ``ahb_hresetn``
     - Returns the AHB slave to idle and drops its request. Fetching, the
       registers and a running command are not touched. A register write
       whose request had reached the cache side takes effect whole, otherwise
       not at all
     - 4 ``ahb_hclk`` cycles and 4 ``clk`` cycles. The slave needs one
       ``ahb_hclk`` edge. The cache side must see the withdrawn request
       through its two-flop synchronizer and drop its acknowledge, which
       takes three ``clk`` edges, before the fabric side leaves reset

After ``rst_n`` rises, the strip comes out of reset in this sequence. Each
edge moves one later when the synchronizer's first stage goes metastable.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``clk`` edges after the rise
     - Event
   * - 2
     - Synchronizer releases the stage at the spine
   * - 4
     - The last stages release the top, the L2 port and the banks
   * - 5 to 36
     - Each bank walks its 32 sets, writing zero tags and clearing its
       pseudo-LRU bits, and raises ``init_done`` at edge 36
   * - 37
     - The top registers every bank's ``init_done``
   * - 38
     - Client ready is loaded with 1 and *init done* in STATUS rises. Credits
       are counted from the first edge at which ready is high

The fabric side's view of the cache reset is released two ``ahb_hclk`` edges
after the top's, so AHB accesses are served again within five ``ahb_hclk``
cycles of the rise. After ``ahb_hresetn`` rises, the slave is out of reset
from the third ``ahb_hclk`` edge, or the fourth with metastability.

Modes, scan and clock gating
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 941 ps, ``ahb_hclk`` 2.5 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

Every flip-flop is a scan flip-flop except the eleven at the top with an
asynchronous clear: the two stages of each reset synchronizer and the seven
stages that carry the cache reset along the strip. ``test_mode`` is read only where these drive
their resets, which then follow the raw reset ports. ASAP7's ``SDFH`` cells
have only an inverted output, so every chain inverts and a shift test compares
against the inverted pattern where an odd number of stages lies between two
points. No chain ends on a synchronizer's first stage. The scan ports are
declared in the RTL with ``scan_out`` tied low, and the flow stitches the
chains by placement.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flip-flops
   * - 0 to 15
     - ``clk``
     - Bank *b* holds chains ``4b`` to ``4b+3``, through its ports
       ``scan_in[3:0]`` and ``scan_out[3:0]``
   * - 16 to 19
     - ``clk``
     - Top level
   * - 20
     - ``ahb_hclk``
     - Top level, fabric domain

The first placement stitched these chains (first placement,
runs/place-01-first.rst). Its bank netlist held 3,727 scan flip-flops, one
fewer than the bank synthesized after the timing fixes, so the bank's chain
lengths will change by one.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Flip-flops each
     - Wire each
   * - 4b to 4b+3, in every bank
     - 932, 932, 932, 931
     - 1,234 to 1,382 um
   * - 16 to 19
     - 1,969
     - 3,920 to 7,319 um
   * - 20
     - 88
     - 284 um

Wide registers with a load enable are clocked through ICG cells behind the
``clock_gate`` wrapper, whose test enable is ``scan_en``. The gates are
therefore open during shift. Synchronizers are instantiated only through
``sync_bit`` and ``reset_sync``.

Floorplan
---------

The strip is a 5:1 strip between the two core pairs, and every edge is fixed
by its neighbours: clients 0 and 1 on the north edge, clients 2 and 3 on the
south edge, the L2 port on the east edge, and AHB, clocks, resets and scan on
the west edge. Data flows from the client pins at the spine into the banks on
both sides and back, and misses flow east to the L2 port.

The RTL-freeze figure gives an outline of 67,240 um\ :sup:`2` (see RTL
freeze), 5:1 at about 580 x 116 um. Its height is set by the banks and the
two bands that the east-west buses need, and the spine takes the width that
the ends, the banks and the channels leave. At that outline the spine was
127.872 um wide, and its logic stood at 65% of the area between the SRAMs'
pin strips. Three floorplans at that outline did not route
(top-be-03-outline, top-be-04-spine-bands and top-be-05-centre-spread): the
logic that the bands took or that a blockage displaced crowded the bands'
necks beside the overlay SRAMs, and what stayed in the spine clustered at
the comparators. The die is therefore 70,000 um\ :sup:`2`, 4.1% over the
goal, and the added width goes to the spine, whose logic then stands at
49%. A narrower bank would give the spine the same width inside the goal,
but the bank's logic column sized for 60% and 62% overflowed its own global
route (top-be-06-wide-spine). The SRAM areas are the abstract views' and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - First floorplan
     - RTL-freeze outline
     - Implemented
   * - Bank
     - 106.056 x 98.550 um
     - 100.872 x 85.860 um
     - 100.872 x 85.860 um
   * - Core
     - 604.368 x 112.590 um
     - 579.312 x 113.400 um
     - 603.504 x 113.400 um
   * - Die
     - 606.528 x 114.750 um
     - 581.472 x 115.560 um, 67,195 um\ :sup:`2`
     - 605.664 x 115.560 um, 69,991 um\ :sup:`2`
   * - Spine
     - 123.552 um
     - 127.872 um
     - 152.064 um
   * - Channels
     - 8.208 um
     - 6.048 um
     - 6.048 um

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Region, west to east
     - Width
     - Contents
   * - West end
     - 10.800 um
     - AHB slave, synchronizers, reset stages, clock entry, scan ports
   * - ``u_bank0``, ``u_bank1``
     - 100.872 um each
     - Banks placed MY. The fill stage for banks 0 and 1 (``u_fill_spine``)
       stands in the north band over the logic column of ``u_bank1``
   * - Spine
     - 152.064 um
     - Ingress, classify, crossbars, sequencer, registers and the line-SRAM
       server. Overlay SRAMs stacked against its west side and the patch SRAM
       against its east side, pin edges facing the spine's centre
   * - ``u_bank2``, ``u_bank3``
     - 100.872 um each
     - Banks placed R0
   * - East end
     - 12.960 um
     - L2 request slots and arbiter, outstanding bits, fill port and fill
       register

A channel of 6.048 um separates each bank from its neighbouring bank or from
the spine, and a margin of 1.080 um runs round the core. The south band is
12.690 um (47 rows) and the north band 14.850 um (55 rows), because each bank
has twice as many pins on its north edge as on its south edge. The two overlay
SRAMs stack to 93.6 um, 7.7 um more than a bank, so they stand into both
bands at the spine, where the bands' wires end. The spine's cells come to
49% of its area outside the SRAMs' halos and pin strips.

The bands over the inner banks are open to the top's logic for 45 um from the
spine, which covers the request and return pins of ``u_bank1`` and
``u_bank2``, so that the crossbars' bank ports are placed in front of their
pins. The rest of the bands and every channel are kept for repeaters and the
clock tree. With the spine alone, the top's logic stood at 75 to 80% density
beside the overlay SRAMs, where the client classify comparators cluster, and
detailed routing left 4,786 markers there (top-be-03-outline).

The four clients' patch comparators (some 8,000 exclusive-or and reduction
gates fed from one set of patch registers) meet on the spine's centreline,
where the clients' pin rows on the long edges meet. With the bands open they
still stood at 77 to 78% density there after placement and 84 to 85% after
the clock stage, with 30 to 34 pins a square micron, and 1,498 of the 1,573
router markers of top-be-04-spine-bands lay in that column. The placer stops
at 25% overflow, so its target density does not reach them. A partial
blockage over the 50 um about the centreline takes 12% of its sites from the
global placer and is removed before legalization, and each comparator gate is
legalized with a site of padding on either side. Placed so, the column stands
at 64 to 69%. The placement study of top-be-05-centre-spread gives the
figures of the other settings that were judged at global route.

The bank is 318 rows tall: the 84 um data SRAMs, a whole row clear of their
halo along the north edge, and a margin row along each long edge. With less,
the grid check found the column's rails unconnected. The logic column between
the data SRAMs is sized for the bank's cells at 55% after the scan swap, and
the bank comes to 69% of its core with the SRAMs counted whole. At the first
floorplan's 53% of the bank's core, four banks alone took 44,500
um\ :sup:`2` of the 67,240.

Inside a bank the two data SRAMs stand against its west and east edges with
their pin edges facing a central logic column, so adjacent banks meet back to
back. The four tag SRAMs stand in two stacks halfway up the column, their pins
facing the compare logic in a 10.8 um gap between the stacks. At the north end
of the column the stacks left the pin rows above them one narrow path round
each side, and the bank's global route overflowed there (413 after the tree).
Every SRAM pin edge has a 1 um halo and a 1.5 um strip kept free of cells in
global placement for hold buffers. Bank ports are M5 pins on the bank's north
and south edges over the logic column: requests, commands, status, reset,
scan and the upper half of the return data on the north edge toward the
spine, fills on the other half of the north edge, and the rest of the return
and the miss request on the south edge. The top reaches them from M6 and from
the bands.

Each flop of the east and west ends' regions keeps the inverter behind its
output (the scan flops have only QN) in its region. Left to the placer, the
inverters of the fill register went to the centre of their loads, in the
spine, and each fill bit crossed ``u_bank2`` three times.

Client 0 and 1 pins are on the north edge of the spine and client 2 and 3
pins on its south edge, each client on its own half. Banks route on M1 to M5.
The top routes signals on M1 to M7, and uses M6 and M7 over a bank only. M8
and M9 carry the top's power mesh, which feeds the banks' M5 straps through
via stacks.

Track budget
~~~~~~~~~~~~

Every east-west wire crosses the banks on M6, or in the bands on M2, M4 and
M6. The supply of tracks over a crossing, from the technology LEF pitches
(M6 0.064 um, M4 0.048 um, M2 0.036 um) and the kit's global-route adjustment
of 0.25 on every layer, is:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layer and span
     - Tracks
     - After adjustment
     - 75% of that
   * - M6 over the 112 um core
     - 1,750
     - 1,312
     -
   * - M4 in the two 7 um bands
     - 291
     - 218
     -
   * - M2 in the two 7 um bands
     - 388
     - 291
     -
   * - Total
     - 2,429
     - 1,821
     - 1,365

The wires are counted from the port lists. Per bank, the request and return
carry 381 (60 request bits, ``req_credit``, 319 return bits and ``ret_pop``)
and the miss request 62. The fill bus carries 259 shared bits and one valid
per bank. The command bus is shared (41 bits), and each bank has eight more
control and status wires and eight scan wires. The AHB crossing from the west
end to the spine is 78 wires. A clock net is counted as three tracks for its
double-width, double-spacing rule. Each crossing is taken at the side of the
bank's port column that carries more wires.

.. list-table::
   :header-rows: 1
   :widths: 16 58 12 14

   * - Crossing
     - Wires
     - Count
     - Of 1,821
   * - Bank 0, east half
     - Bank 0 request and return 381, command 49, scan 33, fill 260, bank 0
       miss 62, AHB and resets 80, clock trunk 3
     - 868
     - 48%
   * - Bank 1, east half
     - Banks 0 and 1 request and return 762, command 57, scan 25, fill 261,
       banks 0 and 1 misses 124, AHB and resets 80, clock trunk and branch 6
     - 1,315
     - 72%
   * - Bank 2, west half
     - Banks 2 and 3 request and return 762, command 57, scan 25, fill 261,
       banks 0 and 1 misses 124, east-end resets and drop count 3, clock
       branches 6
     - 1,238
     - 68%
   * - Bank 3, west half
     - Bank 3 request and return 381, command 49, scan 17, fill 262, banks 0
       to 2 misses 186, east-end resets and drop count 3, clock branch 3
     - 901
     - 49%

Every crossing stays under 75% of the adjusted tracks. The worst, over bank 1,
has 50 wires of margin. The kit lays out M2 as seven tracks in each 0.27 um
cell row rather than at the plain pitch, which gives 362 tracks in the bands
and leaves the worst crossing at 73%. The via stacks that feed the banks' M5
straps from M8 block M6 where they land and are not in this count. With the
kit's M2 tracks, they may block at most 65 M6 tracks over any crossing (about
4.2 um of the bank's height), so the stacks are kept narrow in M6 and aligned
on shared rows under the M8 straps. The top's global route is the check of
this budget.

The first placement (first placement, runs/place-01-first.rst) does not meet
it. Its M8 supply rows, with the via stacks down to the banks' M5 straps, took
234 of the 2,363 horizontal tracks over a bank, which this count leaves out.
The floorplan check then found 2,129 tracks over each inner bank, 1,597 after
the adjustment.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Crossing
     - Wires
     - Tracks left
     - Used
   * - ``u_bank1``
     - 1,310
     - 1,597
     - 82%
   * - ``u_bank2``
     - 1,234
     - 1,597
     - 77%

The top's global route overflowed on every horizontal layer, mostly at the
spine-facing ends of ``u_bank1`` and ``u_bank2`` and at the pin edge of the
overlay SRAMs, which block M1 to M4 over most of the spine's height.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 60.9%
     - 1,667
   * - M4
     - 63.8%
     - 1,796
   * - M6
     - 55.1%
     - 9,120
   * - All layers
     - 42.6%
     - 12,606

The placement of place-06-regions meets the budget, at 62% over bank 1 and
74% over bank 2 with the 0.25 adjustment on every layer. The global router
itself keeps no reserve on M6 and M7, because it already halves M6 over every
bank.

Clock distribution
------------------

The cache clock enters at the west edge. A trunk of placed buffers runs along
the strip's centreline to the spine's centre, with buffers only in the west
end, the channels and the spine. From there an H-tree branches to the channel
between banks 0 and 1 and to the channel between banks 2 and 3, and then to
each bank's clock pin at the centre of its logic column. The floorplan's
mirror symmetry makes the four branches equal, about 520 um of wire from the
clock port to each bank pin. The top's registers hang on leaf trees from the
same H-tree, delayed to the common target. The fabric clock has its own small
tree in the west end.

Each bank is hardened against a declared clock latency, from the clock port
to its ``clk`` pin, and the top must match it within 25 ps in every instance at
each corner. The latency is declared for each corner because the path is
mostly buffer delay, which falls faster at FF than the wire RC does. The
plan's 260 and 160 ps did not allow for the branch to each bank, which runs
out to the spine's centre and back. The declaration is the tree's own
latency, with no padding, since the whole budget must stay under the 595 ps
insertion limit:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Share of the clock budget
     - SS
     - FF
     - Limit
   * - Declared bank latency, clock port to bank pin
     - 320 ps
     - 245 ps
     - matched within 25 ps
   * - Bank insertion, pin to flip-flops and SRAM pins (spread)
     - 180 to 235 ps (55 ps)
     -
     -
   * - Top's flip-flops and SRAMs, balanced to the bank's mean
     - about 528 ps
     -
     -
   * - Latest arrival at any flip-flop or SRAM clock pin
     - about 575 ps
     -
     - at most 595 ps
   * - Skew over every flip-flop and SRAM pin of both levels
     - the bank's spread, the instance match and the top's spread
     -
     - at most 100 ps
   * - Hold buffers, per instance
     -
     -
     - under 10% of cell area

The skew limit leaves the bank at most about 50 ps of its own spread, since
the four instances' pins and the top's leaves take the rest. The bank's tree
was 79 ps wide at the first outline, because a gate with one branch clocks its
flops up to 60 ps before the large gates'. Each gate, and the stand-in buffer
of the ungated flops and SRAMs, now gets delay buffers at its input up to the
latest group's mean (62 buffers), which narrowed the tree to 40 ps on
placement wires and 55 ps on the bank's extracted wires (its SS view, run
bank-05-outline).

The top's tree is built and tuned on clock wires estimated as M7. Over the
banks the trunk and the H-tree can only use M6 and M7, and on the grid of
top-be-04-spine-bands the router laid them there. Its extracted wires put the
bank pins at 252.4 to 274.4 ps (mean 264.4) and its taps at 191.2 to 333.4
ps. The M7 estimate of the same tree reads 260.4 to 264.4 ps at the bank pins
and is within 12 ps at every tap. The earlier estimate of 20 ohm and 0.18 fF a
micron, fitted to the routed tree of top-be-03-outline on its older grid, read
308.5 to 314.1 ps and put the east tap 67 ps late, so the routed tree of
top-be-04-spine-bands missed the declared latency early. The top's registers hang on
five taps: the west end, the channels on either side of the spine, the spine
and the east end. A clock gate with more than 80 registers is cloned until
each copy has at most 80, and each tap is tuned so that its latest group (a
gated tree or the tap's own registers) arrives at the target, the declared
latency plus the bank's mean insertion. Every earlier group then gets delay
buffers up to the target. With one tap for the spine and the bands, and the
taps tuned to their mean, the top's flops spread from 471 to 619 ps on the
extracted wires.

The bank insertion is the range that the bank's SS timing view gives for its
clock tree. The arrivals are estimates until the clock table of the routed
strip replaces them. The mean clock arrival at the strip's registers is also
the clock latency that the client and L2 port budgets count from. The SDC
takes it from ``at_mean_arrival`` at each corner, and the cores and the L2
must clock their port registers with the same arrival.

SRAM clock pins are taken off the macro tree and hung on the register tree
after clock tree synthesis, because the tree builder otherwise clocks them
early. The bank's port registers and the top's registers that face them are
placed and clocked so that the short bank-to-crossbar paths keep their hold
margin without long buffer chains. Hold inside a bank is closed with 6 ps of
margin, to cover the difference between the bank timed alone and timed flat.

Power
-----

The SRAM power is taken from the requirements and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Macro
     - Each
     - Count
     - Total
   * - ``fakeram_256x128``
     - 6 mW
     - 8
     - 48 mW
   * - ``fakeram_32x46``
     - 2 mW
     - 16
     - 32 mW
   * - ``fakeram7_64x256``
     - 7 mW
     - 3
     - 21 mW
   * - All SRAMs
     -
     - 27
     - 101 mW, about 1.5 W/mm\ :sup:`2` over the planned die

Each bank draws 20 mW for its SRAMs, about 29 mA at 0.7 V, before its cells
and clock. The M8 and M9 mesh must therefore be dense.

The static IR-drop limit of 3% per rail is split between the levels, because
their drops add. A bank's own grid may drop 1% (7 mV at 0.7 V), measured from
its M5 pins, and the top's grid 2% (14 mV), measured from the bumps to the
bank pins and the top's own cells. The top's sources are the chip's bumps,
each rail's bumps 50 um apart, and each bump is modelled as the source points
on the M9 straps under its 16 um pad.

The top's mesh has M8 rows 1.8 um wide at a 10 um pitch, a fifth of the bump
pitch, placed so that every bump lands on a row of its own rail, and 2 um M9
straps at a 6 um pitch that run out to the ring in the die margin. Each band
gets a pair of rows, so its cells no longer draw through their M5 straps to
the ring. The stacks from M8 down to the M5 straps keep five cut rows, the
footprint of the earlier 0.4 um rows, so that they take no more M6 tracks over
a bank (119 of 1,342). The pairs in the bands take 14 M6 tracks in the south
band and 6 more in the north band. On the placed strip, an estimate with the
same sources and sheet resistances as sign-off fell from 4.8% and 5.5% to
1.9% and 2.0% per rail (its figures for the earlier grid were 0.6 times
sign-off's).

The top's analysis takes each bank's load, at the bank's supply pins, as the
bank's own sign-off power. That figure holds the bank's 20 mW of SRAMs and its
cells and clock under the workload's activity. It is the sign-off command's
default for a hardened block, so the top's configuration names no figure for
the bank. The top's analysis has not been run yet, because the top is not
routed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Load
     - Planned
     - Measured
   * - Bank SRAMs, each bank (est.)
     - 20 mW
     - 20 mW
   * - Bank cells and clock, each bank
     -
     - to be entered
   * - Top cells and clock
     -
     - to be entered

The cell and clock power is still to be measured, on the routed netlists with
the workload's activity, and so is the static IR drop of both levels.

Budgets
-------

Stage timing at SS, with 30 ps of setup uncertainty and 5% OCV, leaves 911 ps
of the 941 ps period. The SRAM figures are the kit's typical Liberty values
(218 ps clock to output, 50 ps setup) with a 10% derate, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Stage
     - Path
     - Planned use
   * - E3 to E4
     - Tag SRAM clock to output, parity and four compares, way select, data
       SRAM setup
     - 240 + 200 + 55 ps (est.)
   * - E4 to E5
     - Data SRAM clock to output, 64-bit parity trees, return queue entry
     - 240 + 150 + 150 ps (est.)
   * - E6 to E7
     - Registered grant, 256-bit 5:1 mux, at most 250 um of wire to the
       egress register
     - wire about 50 ps
   * - Client ports
     - 375 ps outside on inputs, 420 ps on outputs
     - 536 and 491 ps inside
   * - L2 ports
     - 515 ps outside each way
     - 396 ps inside
   * - AHB ports
     - 1.1 ns of the 2.5 ns ``ahb_hclk`` period
     - 1.37 ns inside

250 um of M6 is about 3.0 kohm and 44 fF at the platform's layer values,
which gives about 50 ps of distributed RC before drivers, so the E6 to E7 hop
needs repeaters but no extra stage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup at SS, ``clk``
     - ``icache_bank``
     - ``icache``
   * - Synthesis after the timing fixes, without wires
     - WNS +50.3 ps
     - WNS +138.1 ps
   * - First placement, runs/place-01-first.rst
     - WNS +18.2 ps, TNS 0
     - WNS -316 ps, TNS -9.8 ns

The first placement ran on netlists synthesized before the last timing fixes
to the RTL, and its figures rest on the SRAMs' typical Liberty views. The
top's worst paths there end at the AHB read-back data register
(``access_rdata``). The timing of the placed design at both corners with the
fixed RTL is still to be measured.

Bank port budgets
~~~~~~~~~~~~~~~~~

Each bank port is given the time used on the top's side of its crossing,
counted from the mean clock arrival. The bank keeps the rest of the 911 ps.
The figures are kept in the bank's sign-off budgets and constraints, and the
top's paths are held to them in every placed context.

Each budget is derived from the top's register at the other end of the path
and the wire along the strip to the farthest bank's pin row, here measured on
the first floorplan. The estimates are about 50 ps from clock to output at
the top's launching register, and about 50 ps per 100 um of repeated wire.
What is left of the budget covers the top's logic on the path and the margin.
Inputs count the top's launch and the wire, outputs only the wire, because the
bank launches them.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 24 10 13 13

   * - Ports
     - Top's side
     - Bank's side
     - Top's end of the path
     - Wire
     - Estimate
     - Left
   * - ``req_*`` in
     - 500 ps
     - 411 ps
     - Classify register, arbitration and 4:1 mux in the spine
     - 240 um
     - 50 + 120 ps
     - 330 ps
   * - ``req_credit`` out
     - 500 ps
     - 411 ps
     - Credit counter in the spine
     - 240 um
     - 120 ps
     - 380 ps
   * - ``ret_pop`` in
     - 300 ps
     - 611 ps
     - E6 grant register in the spine
     - 275 um
     - 50 + 140 ps
     - 110 ps
   * - ``ret_head_*``, ``ret_next_*`` out
     - 600 ps
     - 311 ps
     - Return arbiters in the spine
     - 275 um
     - 140 ps
     - 460 ps
   * - ``ret_data``, ``ret_wave``, ``ret_tag``, ``ret_set``, ``ret_half`` out
     - 500 ps
     - 411 ps
     - 5:1 egress mux in the spine
     - 275 um
     - 140 ps
     - 360 ps
   * - ``miss_ready`` in
     - 450 ps
     - 461 ps
     - Slot register in the east end
     - 570 um
     - 50 + 285 ps
     - 115 ps
   * - ``miss_*`` out (10 fF)
     - 550 ps
     - 361 ps
     - Slot register in the east end
     - 570 um
     - 285 ps
     - 265 ps
   * - ``fill_*`` in
     - 500 ps
     - 411 ps
     - Fill register in the east end for banks 2 and 3, spine stage for
       banks 0 and 1
     - 275 um
     - 50 + 140 ps
     - 310 ps
   * - ``cmd_*``, ``inject_*`` in
     - 450 ps
     - 461 ps
     - Sequencer and register outputs in the spine
     - 240 um
     - 50 + 120 ps
     - 280 ps
   * - ``cmd_done``, ``bank_idle``, ``init_done``, ``err_*`` out
     - 500 ps
     - 411 ps
     - Status registers and counters in the spine
     - 240 um
     - 120 ps
     - 380 ps
   * - ``rst_n`` in
     - 300 ps
     - 611 ps
     - Second reset stage in the west end
     - 530 um
     - 50 + 265 ps
     - -15 ps
   * - ``scan_in`` in
     - 650 ps
     - 261 ps
     - West-edge pin after the top's own 375 ps
     - 540 um
     - 375 + 270 ps
     - 5 ps
   * - ``scan_out`` out
     - 700 ps
     - 211 ps
     - West-edge pin before the top's own 420 ps
     - 540 um
     - 420 + 270 ps
     - 10 ps

``scan_en`` has the default input budget of 375 ps, but it is held at 0 in
``func`` and so is not timed there. In ``shift`` every port has 3.0 ns, and the
chain ends 3.5 ns, of the 10 ns period.

Two budgets hold only where the top's placement puts the register that serves
them. The ``rst_n`` budget needs the second reset stage nearer the middle of
the strip than the west end, where the first placement put both stages
(about 7 um from the west edge). The spine stage of the fill bus serves banks
0 and 1 only from the spine, and the first placement put it in the east end,
about 597 um from the west edge, where the wire to ``u_bank0`` is about 570
um. Both registers are placed freely by the flow so far.

Area
~~~~

Cell counts are the kit's standard cells in the synthesized netlist, before
the scan swap and placement. Areas include the SRAMs at their Liberty area.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 24 24

   * - Level
     - Planned cells
     - Ceiling
     - First synthesis
     - Synthesis at the RTL freeze
   * - ``icache_bank``, each
     - 22,000
     - 44,000
     - 14,801
     - 16,301 (``RQ_DEPTH`` 6)
   * - ``icache``
     - 18,000
     - 36,000
     - 34,213
     - 34,473
   * - All levels
     - 106,000 and 27 SRAMs
     -
     - 93,417
     - 99,677

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Synthesis at the RTL freeze
     - Flip-flops
     - Clock gates
     - Area
     - SLVT share
   * - ``icache_bank``
     - 4,360
     - 39
     - 5,458.3 um\ :sup:`2`
     - 11.6%
   * - ``icache``
     - 8,121, 11 of them with an asynchronous clear
     - 129
     - 9,595.0 um\ :sup:`2`
     - 10.6%

The bank is under the planned 22,000 cells, and nothing was added to it.
The top is about 1.9 times the planned 18,000 cells, within its ceiling. Most
of the difference is the patch table (two copies of 16 entries of 77 match
bits with their comparators), the 315-bit egress paths, the line-SRAM server's
queue, and about 5,900 inverters that appear because the scan flip-flop has
only an inverted output.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 4c76c8f. From then on an RTL change needs a reason
from a report, a review or a failing test. The placed strip (place-07-reset-stages
with the bank of the same commit) holds 18,643 um\ :sup:`2` of standard cells
and 16,994 um\ :sup:`2` of SRAMs, which at 53% flat utilization gives a core of
67,240 um\ :sup:`2`, about 580 x 116 um at 5:1. The first implemented die
was 638.928 x 128.250 um (81,942 um\ :sup:`2`, 44.4% flat utilization), with
banks at 53% of their own core. The die is now 605.664 x 115.560 um
(69,991 um\ :sup:`2`, 4.1% over that figure), with the banks at 69% of
theirs and the spine widened, because the strip did not route at the
figure itself (see Floorplan).

Protocol models
---------------

The miss, fill, replay and invalidation protocol and the bank pipeline are
model-checked with Murphi by ``make model``, each at the smallest size at
which requests collide. ``make model`` runs outside CI. It compiles each model
with rumur and a C compiler (``-std=c11 -O2 -mcx16``), and stops any run that
takes longer than five minutes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - Scope
   * - ``protocol``
     - The messages between two clients holding one fetch each, one set of
       one bank, the L2 and the sequencer: fetches, miss requests, two-beat
       fills, invalidate all, invalidate line, patch commit and one
       cache-domain reset per run. Two lines, two ways, two tracker entries,
       one fill line, one patch, and one write of the backing memory per
       line. A message that its receiver does not expect is an error
   * - ``pipeline``
     - One bank cycle by cycle with its request queue, the E3 and E4 stages,
       the return queue, the tracker with its waiter lists, the fill buffer
       with its reservation, the pseudo-LRU bit and the issue rule with the
       same-cycle pop. Four fetches, three lines in one set of two ways, two
       tracker entries of two waiters, a request queue and a return queue of
       two (``RQ_DEPTH`` = 2), two fill lines and data parity errors

Both models check that no line is valid in two ways, that one tracker entry
serves each line and that the fill lines stay within the buffer. The protocol
model also checks that every waiting fetch is owned by one entry, and the
pipeline model that every fetch is held exactly once. The liveness property of
each is that from every reachable state every fetch can still return and, in
the protocol model, every command can still end. Starvation under a fair
schedule is not checked.

Results
~~~~~~~

The figures are from one run of ``make model`` with rumur 2025.02.02 on four
threads, which took 8 min 5 s in all with the nine fault settings below.

.. list-table::
   :header-rows: 1
   :widths: 46 18 12 24

   * - Configuration
     - States
     - Time
     - Result
   * - ``protocol``
     - 1,651,738
     - 21 s
     - passes, 9 of 9 covers hit
   * - ``pipeline``
     - 276,282
     - 84 s
     - passes, 11 of 11 covers hit
   * - ``pipeline_three_entries``: three tracker entries, no data errors
     - 79,705
     - 32 s
     - passes
   * - ``pipeline_fresh_match``: the line compared with the tracker again at
       E4, without the stage compares and the retire guard
     - 230,565
     - 77 s
     - passes

Three tracker entries finish within the time limit only without data errors.
A third entry lets one entry hold a miss request for a fill line while
another looks for a free way.

Each rule that guards against a known fault has a setting that turns it off,
and ``make model`` requires each such setting to fail with
its own message. All nine are caught.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Setting turned off
     - Model
     - Rule
     - Error reported
   * - ``DRAIN_FIRST``
     - protocol
     - A command waits for every earlier fetch to return
     - fetch served from a patch it did not match
   * - ``RESERVE_FILL_LINE``
     - protocol
     - A miss request leaves only with a free fill line, reserved then
     - fill beat with no free fill-buffer line
   * - ``L2_RESET_DROPS``
     - protocol
     - A cache-domain reset drops every outstanding miss at the L2
     - beat 0 for an entry not waiting for one
   * - ``CREDIT_AFTER_READY``
     - protocol
     - Initial credits are granted only after ready is seen
     - liveness violated
   * - ``AHEAD_COMPARE``
     - pipeline
     - The tracker lookup joins the allocations one and two stages ahead
     - second tracker entry for one line
   * - ``ADMIT_IN_FLIGHT``
     - pipeline
     - The head's admission counts the lookups at E3 and E4
     - waiter list overflow
   * - ``RETIRE_GUARD``
     - pipeline
     - An entry retires only when no answer or E4 lookup still needs it
     - miss joined a free tracker entry
   * - ``LEVEL_REPLAY``
     - pipeline
     - The replay condition is evaluated every cycle
     - liveness violated
   * - ``ANSWER_RESERVES``
     - pipeline
     - A waiter's answer counts in the return-queue reservation
     - return queue overflow

Faults found in the plan
~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model found three faults in the plan. Each is fixed in the rules
above, and each has a row in *Bismuthglance-IC design review*.

Admission ignored the lookups at E3 and E4 (high). Five fetches of one missing
line reach a bank on five consecutive cycles. The head was admitted against
the waiter count of the entry as it stood, which does not include the fetches
still at E3 and E4, so the fifth fetch is admitted seeing two waiters and
becomes the fifth waiter of an entry that holds four. The head now counts
every lookup at E3 and E4 that can still miss: a waiter slot of the head's
entry for each one that matched it, and a free entry for each one that matched
no entry (see Replay).

A tracker match carried from the head went stale (high). The plan let a
lookup carry the entry it matched at the head. Entry e holds line X and
retires in the cycle in which a fetch of X matches it at the head. The fetch
then hits with a data parity error at E4 and joins the entry it carried,
which is already free, and the fetch is lost. Either fix removes the fault,
and both pass: an entry retires only once no answer and no E4 lookup still
needs it (the retire guard), or the miss is decided on a fresh compare with
the tracker at E4. The RTL uses the retire guard.

The errored way may already be claimed (medium). The plan makes the way with a
data parity error the victim of the refetch, and never takes a claimed way as
a victim. Line Y has a data parity error and is the pseudo-LRU way, so a miss
on line Z of the same set claims that way. A fetch of Y then finds the error
and has no way it may take. The errored way is now taken even when it is
claimed, so it can be claimed twice. The bank writes one fill at a time and
each fill invalidates its victim before writing data, so the later fill
replaces the earlier one and neither line is torn.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - Left out
   * - ``protocol``
     - Overlay update and overlay control, the AHB side and a fabric reset,
       tag parity, more than one bank, and the limit on waiters per entry
   * - ``pipeline``
     - Tag parity and the clearing of errored ways, half lines, waves, clients
       and return arbitration, the request-queue credit loop, commands and
       reset, the line-SRAM server, and the cycle in which an answer reads
       the fill buffer
