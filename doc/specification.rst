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
     - parameter ``RQ_DEPTH`` of ``icache_bank``, 4, legal 2 to 6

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
to keep the tree off the victim path. The tag walk clears them. The victim of a miss is chosen from the ways that no pending
miss of the same set has claimed, in this order: the lowest way with a tag
parity error, the lowest invalid way, the pseudo-LRU way, the lowest remaining
way. A line is never valid in two ways.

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
bank on consecutive cycles.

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
raises ``miss_valid`` only while one of its two fill-buffer lines is free, and
that line is reserved for the entry when the request is transferred. At most
two lines per bank are therefore outstanding, and every fill beat can be taken
as it arrives. In the east end each bank's request is held in a slot register,
and a round-robin arbiter moves one slot at a time into the L2 request
register, adding the bank to the identifier and the line address. The L2 port
keeps one outstanding bit per identifier, set by the request's transfer and
cleared by the taken beat 1.

Fill beats are registered in the east end and driven west on one fill bus,
with a valid for each bank decoded from the identifier. A beat whose
identifier has no outstanding bit set is dropped and counted. The bank writes
each beat into the entry's fill-buffer line.

Once beat 1 has arrived the entry is complete, and these steps follow, one
entry at a time for the tag and data writes:

1. Waiters are answered from the fill buffer, lowest entry and slot first.
   Each answer takes the issue slot ahead of the request queue head and
   counts in the return-queue rule like a lookup.
2. The victim's tag is written invalid (all zero).
3. The two data SRAMs are written at half 0 and then at half 1.
4. The tag is written valid, with the tag and data parity.

The invalidating write comes before the first data write, so no lookup can
pair a valid tag with another line's data. A lookup that read the victim's
valid tag before step 2 reads its data in the next cycle, before step 3 can
use the data SRAMs.

An entry retires once its tag is written, every waiter has been answered, and
no lookup of its line is at E4. Until it retires it takes new waiters, which
are answered from its fill-buffer line. A lookup whose tag read came before
step 4 therefore joins the entry and never allocates a second one.

The tag SRAMs and the issue slot are shared in this order of priority: the tag
walk, an invalidate-line command, the clearing of an errored way, a waiter's
answer, a fill's tag and data write, and the request queue head.

Replay
------

A lookup issues from the head of the request queue only when the tracker can
take it whatever its outcome. The head may issue when it matches an entry
whose waiter list, counting the matching lookups at E3 and E4, has a free
slot, or when a free entry remains after counting one for each lookup at E3
and E4 that matches no entry. Otherwise the head stays where it is and the
condition is evaluated again in the next cycle on the tracker's state at that
time, so a change in the cycle of the replay is never missed. The counts for
the lookups at E3 and E4 use the compares made a cycle earlier, which can hold
the head back a cycle but never let it through early. A set whose four
ways are all claimed has all four entries, so a further miss of that set also
waits. Fetches behind the head in the same bank wait with it.

Parity
------

Every lookup checks the tag parity of all four ways it reads, valid or not.
A way with a tag parity error never hits. The lookup is a miss only when no
clean valid way matches, and the errored way is then its preferred victim
unless a pending miss has claimed it. After a clean hit, or a miss that chose
another victim, the errored way is written invalid at the next free tag slot.

A hit checks the data parity of the four words of the half line it reads. A
data parity error turns the hit into a miss whose victim is the errored way,
so the line is fetched again from the L2. That way is taken even when a
pending miss of the set has already claimed it. The bank writes one fill at a
time and each fill invalidates its victim first, so the later fill simply
replaces the earlier one. Only the fetched half is read and checked, so a
data parity error is found only by a fetch of the half that holds it.

Each lookup that finds a tag error raises ``err_tag`` once, and each hit with
a data error raises ``err_data`` once. The top adds the pulses of the four
banks into the saturating counters. ERR_INJECT arms one bank, whose next
valid tag write then stores an inverted tag parity bit or an inverted data
parity bit 0.

Commands and invalidation
-------------------------

The invalidation sequencer runs the five commands listed in *Bismuthglance-IC
interface*, section Commands. It captures the command's operands when the CMD
write is taken, loads every client ready with 0 at that edge, and stops
fetches leaving ingress. It counts, for each client, the fetches issued and
not yet returned at the egress. It starts the command once every count is zero,
every bank reports ``bank_idle`` and every bank has finished its tag walk.

Invalidate all pulses ``cmd_valid`` to the four banks, which each walk their 32
sets. Invalidate line pulses only the bank that holds the line, which reads the
set and then clears every valid way whose tag matches. Each bank answers with
one ``cmd_done``. A patch commit swaps the entry's active copy on the edge that
ends the command. An overlay update writes the staging register into its
overlay block through the line-SRAM server, and the shadow base and enable
become active on the edge that ends it, as they do for overlay control. The
ready ports open at that same edge.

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
fetch owns a credit.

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
synchronizer (``reset_sync``) in its own domain. Every other register is a
scan flip-flop without a reset pin, so those that need a reset are reset
synchronously, and both clocks must run during a reset. The synchronized cache reset reaches the banks
through two registered stages.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - Alone, it
     - Minimum length and reason
   * - ``rst_n``
     - Clears every cache-domain register of the top at the first ``clk``
       edge and of the banks at the third. Drops every fetch, credit, miss,
       fill and command in progress, and resets the L2 port. Keeps the SRAM
       contents, which the tag walk, the cleared overlay enable and the
       cleared patch valid bits make harmless. The
       fabric side answers AHB accesses with ERROR meanwhile
     - 16 ``clk`` cycles and 4 ``ahb_hclk`` cycles. The banks need three
       edges. The fabric side's synchronizer needs up to three ``ahb_hclk``
       edges to see the reset and end an access in flight, and four cycles
       leave one spare. The cores' fetch interfaces and the L2 port are reset
       by the same signal, and 16 cycles leave them a margin over the strip's
       own three edges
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
     - Synchronizer releases the top
   * - 4
     - Second registered stage releases the banks
   * - 5 to 36
     - Each bank walks its 32 sets, writing zero tags and clearing its
       pseudo-LRU bits, and raises ``init_done`` at edge 36
   * - 37
     - Client ready is loaded with 1, and credits are counted from the first
       edge at which it is high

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

Every flip-flop except the reset synchronizers' is a scan flip-flop. ASAP7's
``SDFH`` cells have only an inverted output, so every chain inverts and a
shift test compares against the inverted pattern where an odd number of
stages lies between two points. ``test_mode`` is read only by the reset
synchronizers, whose outputs then follow the raw reset ports. No chain ends on
a synchronizer's first stage. The scan ports are declared in the RTL with
``scan_out`` tied low, and the flow stitches the chains by placement.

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

Chain lengths will be entered here once the chains are stitched.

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

The outline is sized for 53% flat utilization, which counts every standard
cell and SRAM of both levels over the core. Before synthesis it was derived
from about 0.14 um\ :sup:`2` per cell:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Planned
     - Measured
   * - Cells, 4 banks of 22,000 and a top of 18,000
     - 14,840 um\ :sup:`2`
     - to be entered
   * - SRAMs, 24 in banks and 3 at the top (est.)
     - 16,992 um\ :sup:`2`
     - 16,992 um\ :sup:`2`
   * - Core for 53%
     - 60,060 um\ :sup:`2`
     - to be entered
   * - Die
     - 590 x 114 um
     - to be entered
   * - Flat utilization of that die
     - 48%
     - to be entered

The planned die leaves room while the cell counts are estimates, and the
outline is trimmed, or the banks packed denser, once synthesized areas are
known. The core is 112 um tall and the banks 98 um, 14 um shorter, which
leaves a 7 um top-level band along each long edge for east-west routing on M2
to M7 and for repeaters.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Region, west to east
     - Width
     - Contents
   * - West end
     - 10 um
     - AHB slave, synchronizers, reset stages, clock entry, scan ports
   * - ``u_bank0``, ``u_bank1``
     - 106 um each
     - Banks placed MY
   * - Spine
     - 105 um
     - Ingress, classify, crossbars, sequencer, registers and line-SRAM
       server. Overlay SRAMs stacked against its west side and the patch SRAM
       against its east side, pin edges facing the spine's centre
   * - ``u_bank2``, ``u_bank3``
     - 106 um each
     - Banks placed R0
   * - East end
     - 12 um
     - L2 request slots and arbiter, outstanding bits, fill register

The four channels between neighbouring regions share the remaining 37 um and
are plain and at most 10 um wide, as are those between a bank and the spine's
SRAMs. Inside a bank the two data SRAMs stand against its west and east edges
with their pin edges facing a central logic column, so adjacent banks meet
back to back. The tag SRAMs sit in the logic column near the data SRAM pins.
Every SRAM input has room for about five hold buffers near its pin. Bank ports
are M5 pins on the bank's north and south edges over the logic column, and
the top reaches them from M6 and from the bands.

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
on shared rows under the M8 straps. The top's global route is the check of this budget.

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
mostly buffer delay, which falls to about 0.55 of its SS value at FF while the
wire RC does not.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Limit
   * - Declared bank latency, clock port to bank pin
     - 260 ps
     - 160 ps
     - matched within 25 ps
   * - Bank insertion, pin to flip-flops and SRAM pins
     - about 150 ps
     - about 90 ps
     -
   * - Arrival at every flip-flop and SRAM clock pin
     - about 410 ps
     - about 250 ps
     - at most 595 ps
   * - Skew over every flip-flop and SRAM pin of both levels
     -
     -
     - at most 100 ps
   * - Hold buffers, per instance
     -
     -
     - under 10% of cell area

The FF figures are the SS figures scaled as the bank latency is, and are
replaced by the clock table. The mean clock arrival at the strip's registers
is also the clock latency that the client and L2 port budgets count from. The
SDC takes it from ``at_mean_arrival`` at each corner, and the cores and the L2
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
on the M9 straps under its 16 um pad. The top's analysis adds each bank's
load at the bank's supply connections: 20 mW of SRAMs plus the bank's measured
cell and clock power.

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

Bank port budgets
~~~~~~~~~~~~~~~~~

Each bank port is given the time used on the top's side of its crossing,
counted from the mean clock arrival. The bank keeps the rest of the 911 ps.
The figures are kept in the bank's constraints, and the top's paths are held
to them in every placed context.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Ports
     - Top's side
     - Bank's side
     - Top's path
   * - ``req_*`` in
     - 500 ps
     - 411 ps
     - Classify register, arbitration, 4:1 mux, wire up to the far bank
   * - ``req_credit`` out
     - 500 ps
     - 411 ps
     - Wire to the credit counter
   * - ``ret_pop`` in
     - 300 ps
     - 611 ps
     - E6 grant register and wire, into the issue rule
   * - ``ret_head_*``, ``ret_next_*`` out
     - 600 ps
     - 311 ps
     - Wire into the return arbiters
   * - ``ret_data``, ``ret_wave``, ``ret_tag``, ``ret_set``, ``ret_half`` out
     - 500 ps
     - 411 ps
     - Wire into the 5:1 egress mux
   * - ``miss_ready`` in
     - 450 ps
     - 461 ps
     - East-end slot register and wire
   * - ``miss_*`` out
     - 550 ps
     - 361 ps
     - Wire to the east-end slot
   * - ``fill_*`` in
     - 500 ps
     - 411 ps
     - East-end fill register and fill bus
   * - ``cmd_*``, ``inject_*`` in
     - 450 ps
     - 461 ps
     - Sequencer and register outputs, wire
   * - ``cmd_done``, ``bank_idle``, ``init_done``, ``err_*`` out
     - 500 ps
     - 411 ps
     - Wire to the sequencer and counters
   * - ``rst_n`` in
     - 300 ps
     - 611 ps
     - Second reset stage and wire
   * - ``scan_en`` in
     - 375 ps
     - 536 ps
     - West-edge pin and wire
   * - ``scan_in`` in, ``scan_out`` out
     - 650 and 700 ps
     - 261 and 211 ps
     - The top's own pin budget and up to 470 um of wire to the west edge

Area
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Planned cells
     - Ceiling
     - Measured
   * - Bank, each
     - 22,000
     - 44,000
     - to be entered
   * - Top
     - 18,000
     - 36,000
     - to be entered
   * - All levels as placed
     - 106,000 and 27 SRAMs
     -
     - to be entered

Protocol models
---------------

The miss, fill, replay and invalidation protocol and the bank pipeline are
model-checked with Murphi by ``make model``, each at the smallest size at
which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - Scope
   * - ``protocol``
     - The messages between two clients holding one fetch each, one set of
       one bank (two ways, two tracker entries, one fill line), the L2 and the
       sequencer: fetches,
       miss requests, two-beat fills, invalidate all, invalidate line, patch
       commit and a cache-domain reset. A message that its receiver does not
       expect is an error
   * - ``pipeline``
     - One bank cycle by cycle with its request queue, the E3 and E4 stages,
       the return queue, the tracker with its waiter lists, the fill buffer
       with its reservation and the issue rule with the same-cycle pop. Four
       fetches, three lines in one set of two ways, two tracker entries of two
       waiters, queues of two, and a second run with three entries

Both check that no line is valid in two ways and that one tracker entry serves
each line, and the pipeline model also that every fetch is held exactly once.
Each design rule that a review finding introduced can be switched off, and
``make model`` requires each such setting to fail with its own message.

The results of each model (states explored, run time, what it leaves out, the
decisions its writer took and each counterexample) will be entered here from
the runs of ``make model``.
