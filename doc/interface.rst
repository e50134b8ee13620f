Bismuthglance-IC interface
==========================

The instruction cache strip ``icache`` serves four shader cores (clients 0 to 3)
from a 32 KB, 4-way cache with 64-byte lines. It fetches missing lines from the
L2 and is configured through an AHB-Lite slave. Every client, L2 and control
port belongs to the cache clock domain (``clk``) and is sampled and driven at
the rising edge of ``clk``. The AHB ports belong to the fabric clock domain
(``ahb_hclk``), which is asynchronous to ``clk``.

A transfer on a valid and ready pair takes place at a rising edge at which both
are high. Data buses carry bytes in ascending address order from the least
significant end, so byte *k* of a block is bits ``8k+7:8k``.

Clock, reset and test ports
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Cache clock, 1.0625 GHz (0.941 ns)
   * - ``rst_n``
     - in
     - 1
     - Cache-domain reset, active low, asserted asynchronously
   * - ``ahb_hclk``
     - in
     - 1
     - Fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - Fabric-domain reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - Scan test mode, which bypasses the reset synchronizers. Held at 0 in
       functional operation
   * - ``scan_in``
     - in
     - 21
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - Scan chain outputs

The function does not depend on the ratio of the two clocks. Counts that name
one clock for events of the other (the 32 ``ahb_hclk`` cycles of an access, the
``ahb_hclk`` edges after ``rst_n`` rises) hold at the rated frequencies.

Client ports
------------

Each client *N* (0 to 3) has its own set of ports, prefixed ``clN_``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``clN_req_valid``
     - in
     - 1
     - Fetch request valid
   * - ``clN_req_ready``
     - out
     - 1
     - Fetch request ready, driven from a register
   * - ``clN_req_addr``
     - in
     - 48
     - Byte address of the fetch. Bits 4:0 are ignored
   * - ``clN_req_wave``
     - in
     - 16
     - Wave ID of the fetch
   * - ``clN_ret_valid``
     - out
     - 1
     - Return valid, high for one cycle per fetch, driven from a register
   * - ``clN_ret_data``
     - out
     - 256
     - The 32-byte block
   * - ``clN_ret_wave``
     - out
     - 16
     - Wave ID of the fetch
   * - ``clN_ret_addr``
     - out
     - 43
     - Bits 47:5 of the fetch address
   * - ``clN_ret_credit``
     - in
     - 1
     - One credit for each cycle in which it is high

Requests
~~~~~~~~

A fetch is transferred at an edge with ``clN_req_valid`` and ``clN_req_ready``
both high. Ready never depends on valid in the same cycle, and it does not
depend on the client's credits. A request that has not been transferred may be
changed or withdrawn. The cache takes the 32-byte block that contains the
address, so bits 4:0 have no effect anywhere.

``clN_req_ready`` is low while the cache domain is in reset, during the tag
clearing that follows it, while a command holds the ports (see Commands), and
while the client's two-entry ingress buffer is full. With credits available
and no contention, ready stays high and the client can transfer one fetch per
cycle.

Credits
~~~~~~~

A credit is a free slot in the client's fetch buffer. The cache counts each
client's credits, starting from zero after reset. A fetch leaves the ingress
buffer for the cache only when its client has a credit, and takes one credit
then. Fetches waiting in ingress for a credit have not been issued, and hold
only their ingress entry.

The client returns one credit for each freed slot by holding
``clN_ret_credit`` high for one cycle, and several credits by holding it for
several cycles. The client grants its initial credits after it first sees
``clN_req_ready`` high after a reset. The cache counts a credit sampled at any
edge at which ``clN_req_ready`` is high, and at every later edge until the
next reset, whatever ready does meanwhile. Credits sampled earlier are
ignored. A client never holds more than 16 credits with the cache.

Returns
~~~~~~~

Every transferred fetch is returned exactly once unless a cache-domain reset
intervenes, and nothing is returned that was not fetched. A return is a single
cycle of ``clN_ret_valid`` with the block, the fetch's wave ID and bits 47:5 of
its address. There is no backpressure, because every issued fetch owns a
credit. The order of returns is free, even between two fetches of one client,
so the client matches each return by its address and wave. Two fetches of one
client with equal address and wave that are in flight together return equal
data, unless a command takes effect between them (see Requests that meet).

Which store serves a fetch
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fetch is served from the first of these that matches it:

1. A valid patch entry whose client, line address and wave match. The line
   address is bits 47:6 of the fetch, and the wave matches when
   ``((wave ^ entry_wave) & entry_mask) == 0``. Among several matching entries
   the lowest-numbered one serves. The entry supplies the half line selected by
   address bit 5.
2. The trap-handler overlay, while it is enabled and bits 47:12 of the fetch
   equal bits 47:12 of its base. Block ``addr[11:5]`` of the 4 KB image is
   returned.
3. The cache banks, which fetch the line from the L2 when it is missing.

A fetch that a patch or the overlay serves makes no bank lookup and no L2
request. The cache assumes that the L2 returns the same contents for a line
until the line is invalidated. A change to the backing memory becomes visible
to fetches only through an invalidate command.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A fetch transferred at edge E0 that hits in a bank, or is served by a patch or
the overlay, is sampled by the client with ``clN_ret_valid`` high at edge E8
at the latest, provided the client holds a credit and no other fetch contends
for its bank, its return path or its ingress buffer.

When the four clients fetch hits from four different banks, each holding 16
credits and returning each one in the cycle after its block arrives, every
client receives one return per cycle. That is 128 bytes per cycle, or 136 GB/s
at 1.0625 GHz.

L2 ports
--------

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``l2_req_valid``
     - out
     - 1
     - Miss request valid, driven from a register
   * - ``l2_req_ready``
     - in
     - 1
     - Miss request ready
   * - ``l2_req_addr``
     - out
     - 42
     - Line address, bits 47:6
   * - ``l2_req_id``
     - out
     - 4
     - Request identifier, ``{bank[1:0], entry[1:0]}``
   * - ``l2_req_client``
     - out
     - 2
     - Client of the fetch that allocated the miss
   * - ``l2_req_wave``
     - out
     - 16
     - Wave ID of the fetch that allocated the miss
   * - ``l2_fill_valid``
     - in
     - 1
     - Fill beat valid. There is no ready, and every beat is taken
   * - ``l2_fill_id``
     - in
     - 4
     - Identifier of the request that the beat answers
   * - ``l2_fill_last``
     - in
     - 1
     - 0 for beat 0 (line bytes 0 to 31), 1 for beat 1 (bytes 32 to 63)
   * - ``l2_fill_data``
     - in
     - 256
     - Beat data, line byte ``32 * last + k`` in bits ``8k+7:8k``

Miss requests
~~~~~~~~~~~~~

A miss request is transferred at an edge with ``l2_req_valid`` and
``l2_req_ready`` both high. Once raised, ``l2_req_valid`` stays high and the
request's fields stay unchanged until the transfer, unless the cache domain is
reset. After each transfer ``l2_req_valid`` is low for at least one cycle, so
at most one request is transferred in any two cycles. The bank in
``l2_req_id[3:2]`` always equals address bits 7:6, which are
``l2_req_addr[1:0]``.

A request is outstanding from its transfer until beat 1 of its fill has been
taken. The cache keeps these limits, which the L2 may rely on:

* At most two requests from one bank are outstanding, so at most eight in all.
* No two outstanding requests have the same identifier.
* No two outstanding requests have the same line address.

Fills
~~~~~

The L2 answers each request with exactly two beats carrying the request's
identifier, beat 0 first. A beat may come at the earliest at the edge after the
request's transfer. The beats of one line may be separated by idle cycles, but
no beat of another line comes between them. A beat whose identifier has no
outstanding request may also come between the two beats of a line. It is
dropped and counted. Outstanding lines may be answered
in any order and after any delay. ``l2_req_ready`` may be held low for any
time, and the cache then waits without loss.

A beat whose identifier has no outstanding request is dropped and counted in
``FILL_DROP_COUNT``. The L2 is reset with ``rst_n``: it drops every
outstanding request and sends no beat until it receives a new request.

AHB-Lite ports
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address within the 4 KB register window
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type. NONSEQ and SEQ start an access, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - Only ``3'b010`` (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - HREADY of the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - Low while an access is in progress
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data

Accesses
~~~~~~~~

An address phase is taken at an ``ahb_hclk`` edge with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` high. The registers live in the cache
domain, so every access crosses to it through a four-phase request and
acknowledge handshake, and ``ahb_hreadyout`` is low for a few cycles of each
access. Every access completes within 32 ``ahb_hclk`` cycles.
``ahb_hrdata`` changes only at the edge that ends a waited access, and holds
its value between accesses.

An access is answered with the two-cycle ERROR response of AHB-Lite, and has
no effect, in each of these cases:

* ``ahb_hsize`` is not ``3'b010``, or ``ahb_haddr[1:0]`` is not zero.
* The offset is not in the register map.
* A CMD write whose op is not 1 to 5, or that arrives while a command is
  pending or running.
* A write to OVL_BASE_LO, OVL_BASE_HI, OVL_CTRL, PATCH_LINE_LO, PATCH_LINE_HI,
  PATCH_MATCH, PATCH_MASK, PATCH_DATA or STAGE0 to STAGE7 while a command is
  pending or running.
* The cache domain is in reset (see Resets).

Reads are answered in every other case. A read of a write-only register
returns zero. A write to a read-only register is answered OKAY and changes
nothing. Bits not listed in a register read as zero and are ignored on write.

Register map
~~~~~~~~~~~~

Offsets are byte offsets in the window. Fields marked unknown after reset read
an unspecified value until they are first written.

.. list-table::
   :header-rows: 1
   :widths: 10 18 7 65

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - [31:0] ``32'h1C0B_0001``
   * - 0x004
     - STATUS
     - RO
     - [0] command busy, [1] init done, [2] overlay enabled, [3] command
       error
   * - 0x008
     - CMD
     - WO
     - [2:0] op, [11:8] patch entry (op 3), [22:16] overlay block (op 4)
   * - 0x00C
     - CMD_ADDR_LO
     - RW
     - [31:6] line address bits 31:6 for op 2. Unknown after reset
   * - 0x010
     - CMD_ADDR_HI
     - RW
     - [15:0] line address bits 47:32 for op 2. Unknown after reset
   * - 0x014
     - OVL_BASE_LO
     - RW
     - [31:12] shadow overlay base bits 31:12. Unknown after reset
   * - 0x018
     - OVL_BASE_HI
     - RW
     - [15:0] shadow overlay base bits 47:32. Unknown after reset
   * - 0x01C
     - OVL_CTRL
     - RW
     - [0] shadow overlay enable, 0 after reset
   * - 0x020
     - PATCH_SEL
     - RW
     - [3:0] entry whose inactive copy the PATCH registers reach, 0 after
       reset
   * - 0x024
     - PATCH_LINE_LO
     - RW
     - [31:6] inactive copy's line address bits 31:6. Unknown after reset
   * - 0x028
     - PATCH_LINE_HI
     - RW
     - [15:0] inactive copy's line address bits 47:32. Unknown after reset
   * - 0x02C
     - PATCH_MATCH
     - RW
     - Inactive copy: [15:0] wave value and [17:16] client, both unknown
       after reset, and [31] entry valid, 0 after reset
   * - 0x030
     - PATCH_MASK
     - RW
     - [15:0] inactive copy's wave mask, 1 where a wave bit is compared.
       Unknown after reset
   * - 0x034
     - PATCH_DATA
     - WO
     - [0] half. Copies the staging register into that half of the selected
       entry's inactive line slot
   * - 0x038
     - ERR_INJECT
     - WO
     - [0] corrupt tag parity, [1] corrupt data parity bit 0, [5:4] bank
   * - 0x03C
     - ERR_TAG_COUNT
     - RO
     - [15:0] tag parity errors found, 0 after reset
   * - 0x040
     - ERR_DATA_COUNT
     - RO
     - [15:0] data parity errors found, 0 after reset
   * - 0x044
     - FILL_DROP_COUNT
     - RO
     - [15:0] fill beats dropped, 0 after reset
   * - 0x080 to 0x09C
     - STAGE0 to STAGE7
     - RW
     - 256-bit staging register, STAGE *n* holding bits ``32n+31:32n``, that
       is block bytes ``4n`` to ``4n+3``. Unknown after reset

Every register belongs to the cache domain and is reset by ``rst_n`` alone.

STATUS
   *Command busy* is 1 from the edge at which a CMD write is taken until the
   command has completed. *Init done* rises when every bank has finished
   clearing its tags after reset. *Overlay enabled* is the active enable.
   *Command error* is set when a CMD write of legal size and alignment is
   answered ERROR for its op or because a command is pending or running. A CMD
   write with an illegal size or alignment, or one answered ERROR because the
   cache domain is in reset, leaves it unchanged. It is cleared by a read of
   STATUS, which still returns the 1.

Counters
   ERR_TAG_COUNT, ERR_DATA_COUNT and FILL_DROP_COUNT saturate at
   ``16'hFFFF``. The parity counters rise by one for each lookup that finds an
   error, and lookups in several banks in one cycle all count.

Patch entries
   Each of the 16 entries holds two copies of its match fields (line address,
   client, wave, mask and valid), each paired with one of its two line slots.
   Fetches see only the active copy and slot, and the PATCH registers reach
   only the inactive ones. A patch commit swaps the roles of the two copies and
   slots, so after a commit the PATCH registers show the fields that were
   active before it. After reset both copies are invalid, and copy 0 and slot 0 of every entry
   are active.

ERR_INJECT
   Setting bit 0 or 1 arms the selected bank. The bank's next tag write that
   makes a way valid, which completes a fill, then stores an inverted tag
   parity bit (bit 0) or an inverted data parity bit for line bytes 0 to 7
   (bit 1). A bank stays armed until that write or a cache-domain reset, and
   arming it again in the meantime has no further effect.

Commands
~~~~~~~~

A write to CMD starts a command. The write is answered as soon as the command is
taken, and software polls *command busy* in STATUS for its completion.

.. list-table::
   :header-rows: 1
   :widths: 6 20 74

   * - Op
     - Name
     - Effect
   * - 1
     - invalidate all
     - Every line in every bank becomes invalid
   * - 2
     - invalidate line
     - The line at the address in CMD_ADDR_LO and CMD_ADDR_HI becomes
       invalid if it is present
   * - 3
     - patch commit
     - Entry CMD[11:8] swaps its active and inactive copies and slots
   * - 4
     - overlay update
     - The staging register is written into overlay block CMD[22:16], then
       the shadow base and enable become active
   * - 5
     - overlay control
     - The shadow base and enable become active

The operands (op, entry, block and line address) are captured when the CMD
write is taken, so later writes to CMD_ADDR_LO and CMD_ADDR_HI affect only the
next command. A command is carried out in this order:

1. At the edge at which the cache domain takes the CMD write (the command's
   edge), *command busy* rises, every ``clN_req_ready`` is loaded with 0, and
   no further fetch leaves an ingress buffer.
2. The command waits until every fetch issued before its edge has been
   returned at its client port and every bank has no miss outstanding and no
   fill in progress. A command written before init done also waits for init
   done.
3. The change is made in the banks or the overlay SRAM. Invalidate all takes
   one walk of the 32 sets, invalidate line and overlay update take a few
   cycles, and patch commit and overlay control have nothing to do here.
4. Then, at a single edge, a patch commit or the overlay activation takes
   effect, *command busy* falls, and the ready ports and the ingress buffers
   are released.

Neither invalidate changes the overlay or the patch entries, and neither patch
nor overlay commands change the banks.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum low time
     - Effect alone
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``ahb_hclk`` cycles
     - Every cache-domain register returns to its reset value, and every
       fetch, credit, miss request and command in progress is dropped. Fetches
       in flight are never returned. AHB accesses are answered with ERROR
       until the domain is out of reset. The overlay and patch line contents
       are kept but unused, since the overlay is disabled and every patch
       entry invalid
   * - ``ahb_hresetn``
     - 4 ``ahb_hclk`` cycles and 4 ``clk`` cycles
     - The AHB slave returns to idle. Fetching, the registers and a running
       command are not touched. An access in progress takes effect whole if
       its request had reached the cache domain, and not at all otherwise

Both clocks must run while either reset is low, because every register except
the reset synchronizers is reset synchronously. ``ahb_hclk`` may stop between
accesses while neither reset is low. Fetching does not depend on it. The two
resets may be asserted and released in any order and overlap in any way.

Cache-domain reset
~~~~~~~~~~~~~~~~~~

From the first ``clk`` edge after ``rst_n`` falls, ``clN_req_ready``,
``clN_ret_valid`` and ``l2_req_valid`` are low. After ``rst_n`` rises, the
reset is released through a two-flop synchronizer, reaches the banks through
two registered stages, and each bank then clears its tags in 32 cycles.
``clN_req_ready`` rises at the 38th ``clk`` edge after ``rst_n`` rises, or at
the 39th when the synchronizer's first stage goes metastable, and in any case
within 48 ``clk`` cycles. The first fetch is transferred at the first edge at
which ready is high.

The fabric side follows the cache-domain reset through its own synchronizer.
An access whose address phase is taken while ``rst_n`` is low, or at the first
``ahb_hclk`` edge after it rises, gets ERROR. An access taken at the fifth
edge or later is served normally, and one taken at the second to fourth edge
may get either response. An access already in its data phase when ``rst_n``
falls may get either response.

Fabric reset
~~~~~~~~~~~~

From the first ``ahb_hclk`` edge after ``ahb_hresetn`` falls,
``ahb_hreadyout`` is high and ``ahb_hresp`` is low. The slave takes its first
address phase at the fourth ``ahb_hclk`` edge after ``ahb_hresetn`` rises, and
the fabric must start no access earlier. After a fabric reset the first access
may wait a few extra cycles for the cache side to finish the handshake of an
access that the reset cut short. The first access after a fabric reset also
completes within 32 ``ahb_hclk`` cycles.

Test mode
~~~~~~~~~

With ``test_mode`` high the reset synchronizers are bypassed, so each domain
follows its reset port directly. ``clN_req_ready`` then rises at the 34th
``clk`` edge after ``rst_n`` rises, and the slave serves an access whose
address phase is taken at the second ``ahb_hclk`` edge after ``ahb_hresetn``
rises. AHB accesses after ``rst_n`` rises get the same responses as in
functional mode (see Cache-domain reset).

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as
follows. "Order free" means that either order may occur and the bench must
accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Fetches of one line from several clients, in one cycle or overlapping
     - Each is served with the line's data. While the line is missing, every
       fetch of it waits for one fill, and at most one miss request for the
       line is outstanding. Order free
   * - Fetches of different lines of one set
     - Each is served with its own line. Each miss takes a way that no other
       pending miss of the set has claimed. When all four ways are claimed,
       further misses of the set wait for a fill to complete. Order free
   * - Several fetches to one bank in one cycle
     - The bank takes one per cycle, chosen round robin among the clients.
       Order free
   * - A fetch of a line whose fill is in progress
     - Served with the filled line's data, either from the fill buffer or
       from the bank after the fill. No second miss request is sent
   * - A fetch and a fill on one set
     - The fetch sees the set wholly before or wholly after the fill's tag
       and data writes, and is never served another line's data. If the fill
       evicts the fetched line, the fetch either hits before the eviction or
       misses and is served after a new fill
   * - Replay
     - A fetch that misses and finds no free miss-tracker entry, a full
       waiter list, or every way of its set claimed is retried at the head of
       its bank's request queue until it can proceed. It keeps its credit and
       is returned exactly once. Later fetches to that bank wait behind it,
       and other banks are not affected
   * - A fetch during a command
     - Ready is low from the cycle after the command's edge until the
       command completes. Every return carrying the old state (line, patch or
       overlay) is sampled before every return carrying the new state. A
       fetch transferred at or before the command's edge may see either
       state. A fetch transferred after ready rises again sees the new
       state
   * - A second command while one is pending or running
     - The CMD write gets ERROR and *command error* is set. The running
       command is not affected
   * - AHB writes while a command is pending or running
     - Writes to the overlay, patch and staging registers get ERROR and
       change nothing. Writes to CMD_ADDR_LO, CMD_ADDR_HI, PATCH_SEL and
       ERR_INJECT are taken. Reads are answered
   * - An AHB access while the cache domain is in reset
     - ERROR, as set out under Cache-domain reset
   * - A PATCH_DATA write while fetches read patch lines
     - Order free. Fetches read the active slot and the write goes to the
       inactive one, so no return changes
   * - A client at zero credits
     - Its fetches wait in ingress and nothing is returned to it. Once its
       two ingress entries are full its ready falls. Other clients are not
       delayed
   * - A fill beat with no outstanding request
     - Dropped and counted in FILL_DROP_COUNT. A beat that arrives before
       init done is dropped and may or may not be counted
   * - A patch and the overlay both match
     - The patch serves
   * - Error injection armed while a fill completes in that bank
     - Order free. The corrupted bit goes into that fill's tag write or the
       next one
   * - A tag parity error in one way while another way holds the line
     - The fetch hits the clean way. The errored way is written invalid
       soon after, and the error is counted
   * - A data parity error
     - The fetch is handled as a miss and is served with the line from the
       L2, and the error is counted. Only fetches of the half line that holds
       the errored word (half 0 for an injected error) find it

Parity errors raise the counters by one for each lookup that finds them. With
a single fetch to the set in flight, one injected error therefore counts
exactly once.

Timing at the ports
-------------------

Port budgets are the time used outside the strip, counted from the mean
arrival of ``clk`` at the strip's registers, which is declared for each corner
(see the integration notes, section Clocking). The neighbours must clock their
port registers with the same arrival.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Outside budget
     - Driver
     - Load
   * - Client inputs
     - 375 ps
     - ``BUFx4_ASAP7_75t_R``
     -
   * - Client outputs
     - 420 ps
     -
     - 5 fF
   * - L2 inputs and outputs
     - 515 ps
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - AHB inputs and outputs
     - 1.1 ns of ``ahb_hclk``
     - ``BUFx4_ASAP7_75t_R``
     - 5 fF

``rst_n`` and ``ahb_hresetn`` are asynchronous. ``scan_en`` and ``test_mode``
are static in functional operation.

Bank partition ports
--------------------

The bank ``icache_bank`` is placed four times (``u_bank0`` to ``u_bank3``).
Bank *b* holds the lines whose address bits 7:6 equal *b*. Its ports face the
top level only. Outputs are driven straight from registers, and inputs are
captured into registers at the bank's edge, except ``ret_pop``, which feeds
the bank's issue rule in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Cache clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's second reset stage. It
       falls as soon as the top's ``rst_n`` is asserted and rises two cycles
       after the top leaves reset
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of the bank's clock gates
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs
   * - ``req_valid``
     - in
     - 1
     - Lookup request valid, at most one per cycle
   * - ``req_tag``
     - in
     - 35
     - Address bits 47:13
   * - ``req_set``
     - in
     - 5
     - Address bits 12:8
   * - ``req_half``
     - in
     - 1
     - Address bit 5
   * - ``req_client``
     - in
     - 2
     - Client of the fetch
   * - ``req_wave``
     - in
     - 16
     - Wave ID of the fetch
   * - ``req_credit``
     - out
     - 1
     - Pulse for each request-queue entry freed
   * - ``ret_head_valid``
     - out
     - 1
     - The return queue's head entry is valid
   * - ``ret_head_client``
     - out
     - 2
     - Client of the head entry
   * - ``ret_next_valid``
     - out
     - 1
     - The entry behind the head is valid
   * - ``ret_next_client``
     - out
     - 2
     - Client of the entry behind the head
   * - ``ret_data``
     - out
     - 256
     - Head entry's block
   * - ``ret_wave``
     - out
     - 16
     - Head entry's wave ID
   * - ``ret_tag``
     - out
     - 35
     - Head entry's address bits 47:13
   * - ``ret_set``
     - out
     - 5
     - Head entry's address bits 12:8
   * - ``ret_half``
     - out
     - 1
     - Head entry's address bit 5
   * - ``ret_pop``
     - in
     - 1
     - The top takes the head in this cycle (combinational into the issue
       rule)
   * - ``miss_valid``
     - out
     - 1
     - Miss request valid
   * - ``miss_ready``
     - in
     - 1
     - Miss request ready
   * - ``miss_tag``
     - out
     - 35
     - Line address bits 47:13
   * - ``miss_set``
     - out
     - 5
     - Line address bits 12:8
   * - ``miss_entry``
     - out
     - 2
     - Miss-tracker entry
   * - ``miss_client``
     - out
     - 2
     - Client of the allocating fetch
   * - ``miss_wave``
     - out
     - 16
     - Wave ID of the allocating fetch
   * - ``fill_valid``
     - in
     - 1
     - Fill beat for this bank
   * - ``fill_entry``
     - in
     - 2
     - Miss-tracker entry of the beat
   * - ``fill_last``
     - in
     - 1
     - 1 for beat 1
   * - ``fill_data``
     - in
     - 256
     - Beat data
   * - ``cmd_valid``
     - in
     - 1
     - Command pulse
   * - ``cmd_op``
     - in
     - 1
     - 0 invalidate all, 1 invalidate line
   * - ``cmd_tag``
     - in
     - 35
     - Line address bits 47:13 for invalidate line
   * - ``cmd_set``
     - in
     - 5
     - Line address bits 12:8 for invalidate line
   * - ``cmd_done``
     - out
     - 1
     - Pulse when the command has completed in the tag SRAMs
   * - ``bank_idle``
     - out
     - 1
     - Miss tracker and fill buffer empty, no tag write pending
   * - ``init_done``
     - out
     - 1
     - Tag clearing after reset has finished. Stays 1 until the next reset
   * - ``inject_tag``
     - in
     - 1
     - Pulse that arms a tag parity error
   * - ``inject_data``
     - in
     - 1
     - Pulse that arms a data parity error
   * - ``err_tag``
     - out
     - 1
     - Pulse for each lookup that found a tag parity error
   * - ``err_data``
     - out
     - 1
     - Pulse for each lookup that found a data parity error

Bank contract
~~~~~~~~~~~~~

The top holds four request-queue credits for each bank, set to four by reset,
spends one for each request it sends, and regains one for each ``req_credit``
pulse. It never sends a request without a credit, so the four-entry request
queue never overflows. The top may send a request in the cycle in which
``req_credit`` is high, spending the credit that the pulse returns. The top sends nothing before ``init_done``.

The return queue holds ``RQ_DEPTH`` entries (6, legal range 2 to 6). The top
raises ``ret_pop`` only while ``ret_head_valid`` is high. The head advances at
the end of a cycle with ``ret_pop`` high, and the bank's issue rule counts the
freed entry in that same cycle. The entry behind the head becomes the head at
that edge, so the top may grant the bank again in the next cycle from
``ret_next_valid`` and ``ret_next_client``.

A miss request is transferred at an edge with ``miss_valid`` and
``miss_ready`` high, and its fields stay unchanged while it waits. The top
decodes the bank from ``l2_fill_id`` and passes each beat to that bank alone,
with the entry in ``fill_entry``. A beat for an entry may come at the earliest
at the edge after that entry's miss request is transferred. The bank takes
every beat.

The top raises ``cmd_valid`` for one cycle, only while the bank is idle and
every fetch issued to it has returned, and only to the bank that holds the line
for an invalidate line. The bank answers with one ``cmd_done`` pulse. It
accepts no request between the two, and the top sends none. The top registers
``cmd_done``, ``bank_idle`` and ``init_done`` before it uses them, so it acts
on each one cycle after the bank drives it.

``inject_tag`` and ``inject_data`` arm the bank as ERR_INJECT describes.
``err_tag`` and ``err_data`` pulse once for each lookup that finds an error.
