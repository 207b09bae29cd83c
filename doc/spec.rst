Koala-MIE specification
=======================

Koala-MIE is the memory integrity engine of one DDR5 channel. For every
protected line that the channel reads or writes, the channel's encryption
engine asks it for that line's 64-bit counter. The engine keeps a 128-ary
counter tree over the protected region, caches tree nodes in four bank
partitions, checks every node that it brings in from memory with a keyed MAC,
and returns a verified counter. A write to a protected line is an update,
which increments that line's counter first.

The engine runs at 900 MHz (1.111 ns) in ASAP7. It is built from three levels:
the top ``koala_mie``, four instances ``u_bank0`` to ``u_bank3`` of the bank
partition ``koala_bank``, and one instance ``u_mac`` of the MAC partition
``koala_mac``.

Tree and node format
--------------------

A request names a protected line by its 33-bit line address ``addr``. The
region holds ``region_size`` lines from ``region_base``. ``region_size`` is a
multiple of 128 and at most 2^33 minus ``region_base``.

The tree has four memory levels (0 to 3) and a root (level 4) kept on chip.

========================  ==========================================================
Quantity                  Definition
========================  ==========================================================
line offset               ``off = addr - region_base`` (33 bits)
leaf index                ``n0 = off >> 7`` (26 bits)
node index at level L     ``nL = n0 >> (7 * L)``, and the root is level 4, index 0
minor slot in the parent  ``nL[6:0]``, and a protected line uses ``off[6:0]``
nodes at level 0          ``count0 = region_size >> 7``
nodes at level L+1        ``count(L+1) = ceil(countL / 128)``
level offset              ``offset0 = 0``, ``offset(L+1) = offsetL + countL``
node line address         ``tree_base + offsetL + nL`` (33 bits, wraps)
========================  ==========================================================

A node is a 512-bit line.

=============  ===========================================================
Bits           Field
=============  ===========================================================
[63:0]         MAC
[119:64]       major counter, 56 bits
[127:120]      format tag: 0 uniform, 1 base-plus-delta, 2 zero-compressed
[511:128]      minor field, 384 bits, holding 128 minors
=============  ===========================================================

Bit ``f`` of the minor field is line bit ``128 + f``. A minor is an 8-bit
value from 0 to 255.

================  ==========================================================
Format            Layout of the minor field
================  ==========================================================
uniform           Minor ``i`` is in bits ``[3i+2:3i]``. The format holds
                  when every minor is at most 7.
base-plus-delta   Group ``g`` (minors ``8g`` to ``8g+7``) is in bits
                  ``[24g+23:24g]``, with its base in ``[24g+7:24g]`` and
                  delta ``j`` in ``[24g+9+2j:24g+8+2j]``. Each minor is
                  base + delta, and the base is the group's smallest minor.
                  The format holds when every group spans at most 3.
zero-compressed   A nonzero map in ``[127:0]`` (bit ``i`` set when minor
                  ``i`` is nonzero) is followed by 32 slots of 8 bits in
                  ``[128+8k+7:128+8k]``, which hold the nonzero minors in
                  ascending ``i``. The format holds when at most 32 minors
                  are nonzero.
================  ==========================================================

Unused bits of every format are zero, so one set of minors has exactly one
encoding in each format. A tag other than 0, 1 or 2 decodes as uniform, and
the line keeps that tag when it is written back while it stays uniform. A
transition writes tag 1 or 2, and an overflow tag 0.

A child's counter is ``{major, minor}`` with the 56-bit major in bits [63:8].
An update increments one minor. When the result still fits the line's current
format, the line keeps its format. Otherwise a uniform or base-plus-delta line
takes a format transition, in which it is re-encoded in the first format that
holds every minor, in the order uniform, base-plus-delta, zero-compressed. A
line that left the uniform format holds a minor of 8 or more, so it never
returns to uniform. A zero-compressed line never changes format.

When no allowed format holds (a minor would reach 256, a 33rd minor becomes
nonzero in a zero-compressed line, or a base-plus-delta line holds neither
format), the node overflows. Its major is incremented, every minor becomes
zero except the updated one, which becomes 1, and the line is written in the
uniform format. The update then answers ``{major + 1, 1}``.

MAC
---

The MAC of a child line (a node or a protected line) at line address ``A``,
under its parent counter ``C``, is ``PRINCE(k_cipher, H)``. ``H`` is the
polynomial hash over GF(2^64), with the reduction polynomial
x^64 + x^4 + x^3 + x + 1, under ``k_hash``, of nine 64-bit blocks in this
order:

==================  ==============================================
Block               Content
==================  ==============================================
``b1`` to ``b7``    line bits [127:64], [191:128], ..., [511:448]
``b8``              ``{31'b0, A}``
``b9``              ``C``
==================  ==============================================

``H`` is computed by Horner's rule. Starting from ``h = 0``, each block gives
``h = (h xor b) * k_hash``, so ``H = b1 k^9 + b2 k^8 + ... + b9 k``. PRINCE
uses the 128-bit key ``k_cipher`` with ``k0 = k_cipher[127:64]`` and
``k1 = k_cipher[63:0]``, and encrypts ``H`` as the plaintext. The MAC is
stored in bits [63:0] of the child line and is not part of the hash.

A line fetched from memory is trusted only after its stored MAC equals the
MAC computed under its parent's current counter. Lines in the node cache are
trusted. The root is never written to memory.

Levels and units
----------------

=====  ===========================  =================================================
Level  Unit                         Function
=====  ===========================  =================================================
top    ``koala_router``             west input register, region check, hash to bank,
                                    set and tag, one issue slot a cycle into the banks,
                                    sequencer injection
top    ``koala_sequencer``          pending and held node table, request queue, miss
                                    walk, fill check and install, eviction with parent
                                    update, purge of a set's blocking node, overflow
                                    re-MAC, tree initialization
top    ``koala_fill_station``       fetch queue and fetch credits, fill order, two fill
                                    buffers and read-return credits, hand-off record,
                                    line register for the line bus and the writeback
                                    port
top    ``koala_writeback_station``  two victim buffers, the overflow copy, writeback
                                    port and credits, hand-offs
top    ``koala_response_merge``     merges bank responses and completions onto the
                                    east counter port
top    ``koala_axi_regs``           AXI4-Lite slave, registers, key and region copies
bank   ``koala_bank_lookup``        tag SRAMs, way compare, per-way state (valid,
                                    dirty, pin, child count), PLRU, victim choice
bank   ``koala_bank_store``         data SRAMs, line register, two update registers,
                                    fill install and victim read-out
bank   ``koala_format_count``       counts the nonzero minors below a slot, for the
                                    zero-compressed rank (cycles 5 and 6)
bank   ``koala_minor_update``       increments one minor in place, flags a transition
                                    or overflow
bank   ``koala_repack``             re-encodes a line in the densest format,
                                    ``REPACK_WIDTH`` minors a cycle
mac    ``koala_mac_input``          two line buffers, block sequencing
mac    ``koala_gf64_hash``          GF(2^64) multiply-accumulate, one block a cycle
mac    ``koala_prince``             PRINCE in six pipeline stages, tag compare
=====  ===========================  =================================================

SRAMs, clock gates and synchronizers are used only through the wrappers
``koala_sram_tag`` (``fakeram7_64x28``), ``koala_sram_data``
(``fakeram_256x128``), ``koala_clock_gate`` (``ICGx1_ASAP7_75t_R``) and
``koala_sync``.

Top ports
---------

West edge:

=================== ===== ==== ================================================
Port                Dir   Bits Meaning
=================== ===== ==== ================================================
``clk``             in    1    core clock, 900 MHz
``axi_clk``         in    1    register clock, 450 MHz, synchronous to ``clk``
``rst_n``           in    1    core reset, active low, asynchronous assertion
``axi_rst_n``       in    1    register reset, active low, asynchronous assertion
``scan_en``         in    1    scan shift enable
``test_mode``       in    1    test mode
``scan_in``         in    9    chains 0 to 7 core, chain 8 register domain
``scan_out``        out   9
``req_valid``       in    1    request valid
``req_ready``       out   1    request accepted when valid and ready
``req_addr``        in    33   protected line address
``req_update``      in    1    1 update, 0 verify
``req_id``          in    8    request ID, returned on ``ctr_id``
``s_axi_*``         --    --   AXI4-Lite slave, 12-bit address, 32-bit data, on
                               ``axi_clk`` (awvalid, awready, awaddr, awprot,
                               wvalid, wready, wdata, wstrb, bvalid, bready,
                               bresp, arvalid, arready, araddr, arprot, rvalid,
                               rready, rdata, rresp)
=================== ===== ==== ================================================

East edge:

=================== ===== ==== ================================================
Port                Dir   Bits Meaning
=================== ===== ==== ================================================
``ctr_valid``       out   1    completion, valid only
``ctr_value``       out   64   counter
``ctr_id``          out   8    request ID
``ctr_fail``        out   1    the request failed, and ``ctr_value`` is 0
``fetch_valid``     out   1    node line fetch
``fetch_addr``      out   33   line address
``fetch_credit``    in    1    one fetch credit returned
``fill_valid``      in    1    read return, in fetch order
``fill_data``       in    512  line
``fill_reencrypt``  in    1    re-encryption return, which uses no credit
``fill_credit``     out   1    one read-return credit granted
``wb_valid``        out   1    writeback or hand-off
``wb_addr``         out   33   line address
``wb_data``         out   512  line
``wb_reencrypt``    out   1    hand-off of a leaf's child for re-encryption
``wb_old_counter``  out   64   the child's counter before the overflow (hand-off)
``wb_new_counter``  out   64   ``{major + 1, 0}`` (hand-off)
``wb_credit``       in    1    one writeback credit returned
=================== ===== ==== ================================================

The pins have these input and output delays. Minimum delays are 0, the driver
is ``BUFx2_ASAP7_75t_R`` and the load 5 fF.

==============================================  ===========  ==============
Ports                                           Clock        Delay each way
==============================================  ===========  ==============
``req_*``                                       ``clk``      500 ps
``s_axi_*``                                     ``axi_clk``  1.1 ns
``ctr_*``, ``fetch_*``, ``fill_*``, ``wb_*``    ``clk``      390 ps
``scan_*``                                      shift        2.0 ns
==============================================  ===========  ==============

Like ``wb_valid`` and ``wb_addr``, the outputs ``wb_reencrypt``,
``wb_old_counter`` and ``wb_new_counter`` come straight from the writeback
station's port registers. Like ``fill_valid``, the input ``fill_reencrypt``
passes one multiplexer to the clock gates of the fill buffers, which take
``fill_data`` straight from the pins.

Credits. After a core reset the engine holds 4 fetch credits and 4 writeback
credits, and the memory side holds no read-return credit. Each cycle in which
a credit signal is 1 passes one credit, usable from the next cycle.
``fetch_valid`` and ``wb_valid`` each use one credit, and ``fetch_credit`` and
``wb_credit`` each return one. The memory side returns a fetch or writeback
credit only for a transfer it has taken, and applies writebacks to one address
in ``wb_valid`` order. The engine pulses ``fill_credit`` once for each free
fill buffer (two after reset) and once again each time a fill buffer is freed.
The memory side sends ``fill_valid`` only while it holds a credit, and returns
lines in the order of their fetches. A re-encryption return
(``fill_reencrypt`` 1) uses no credit, because the fill buffer of its hand-off
waits for it, and such returns come in the order of their hand-offs.

Registers
---------

The registers are byte-addressed on the AXI4-Lite slave.

======  ====================  ====  =================================================
Offset  Name                  Type  Function
======  ====================  ====  =================================================
0x000   ``ID``                RO    0x4B4D4945
0x004   ``CTRL``              WO    bit 0 ``INIT``, write 1 to initialize the tree
0x008   ``STATUS``            RO    bit 0 ``ENABLED``, bit 1 ``INIT_BUSY``,
                                    bit 2 ``HASH_KEY_VALID``, bit 3
                                    ``CIPHER_KEY_VALID``, bit 4 ``CORE_RESET``
0x010   ``REGION_BASE_LO``    RW    ``region_base[31:0]``
0x014   ``REGION_BASE_HI``    RW    bit 0: ``region_base[32]``
0x018   ``REGION_SIZE_LO``    RW    ``region_size[31:0]``, bits [6:0] read 0
0x01C   ``REGION_SIZE_HI``    RW    bit 0: ``region_size[32]``
0x020   ``TREE_BASE_LO``      RW    ``tree_base[31:0]``
0x024   ``TREE_BASE_HI``      RW    bit 0: ``tree_base[32]``
0x030   ``KEY_HASH_0``,       WO    ``k_hash[31:0]``, ``k_hash[63:32]``
        ``_1`` at 0x034
0x040   ``KEY_CIPHER_0`` to   WO    ``k_cipher[31:0]`` to ``k_cipher[127:96]``
        ``_3`` at 0x04C
0x050   ``VERIFY_COUNT``      RO    verify completions
0x054   ``UPDATE_COUNT``      RO    update completions
0x058   ``MISS_COUNT``        RO    fetches issued, overflow children included
0x05C   ``FAIL_COUNT``        RO    completions with ``ctr_fail``
0x060   ``TRANSITION_COUNT``  RO    format transitions
0x064   ``OVERFLOW_COUNT``    RO    overflows
======  ====================  ====  =================================================

Writes honour ``wstrb``. ``awprot``, ``arprot`` and address bits [1:0] are
ignored. Unmapped addresses answer SLVERR, and such reads return 0. Reads of
write-only words return 0, and writes to read-only words are ignored with
OKAY. Unlisted bits read 0 and ignore writes. A write takes effect before its
B response, so a read accepted after it sees the new state.

The key words are held in the core domain only and cannot be read. A key is
valid once every byte of it has been written (``wstrb`` honoured) since the
last core reset or ``INIT``. A key write whose strobe arrives while the core
is in reset is answered OKAY and dropped.

``INIT`` is accepted only while the engine is disabled, not initializing and
both keys are valid. Otherwise it is ignored. An ignored ``INIT`` does not
count, so once an ``INIT`` has been accepted every later one is ignored until
the next core reset. An accepted ``INIT`` does the following, in order:

1. It copies the region, tree base and keys into the core domain, and clears
   both key-valid flags.
2. It writes every node of levels 0 to 3 with zero counters in the uniform
   format and its MAC (parent counter 0) through the writeback port.
3. It installs the root with zero counters.
4. It sets ``ENABLED``.

Register writes made while the engine is enabled change the registers but not
the core's copy. ``region_size`` is at most 2^33 minus 128. ``INIT`` does not
check the region, and a ``region_size`` of 0 or one beyond these limits gives
undefined results.

``INIT`` writes the nodes through the two victim buffers of the writeback
station. A buffer takes 23 cycles from one push to the next: 3 cycles from the
push to ``mac_in_valid``, 18 to the result at the sequencer, and 2 to load the
result and write the line back. The two buffers therefore write a node every
11.5 cycles, as long as the memory side returns each writeback credit within
46 cycles. The MAC partition, at one line every 9 cycles, does not limit it.
The section *Latency and throughput* of the Koala-MIE interface gives the time
for several region sizes.

The 32-bit counters wrap and are cleared by a core reset. ``VERIFY_COUNT`` and
``UPDATE_COUNT`` count every completion of their kind, failed ones included.

Requests
--------

A request is accepted when ``req_valid`` and ``req_ready`` are both 1 at a
rising edge of ``clk``, and is captured in the west input register at that
edge (cycle 0). You may change or withdraw a request that has not been
accepted, and the engine does not check IDs. A request is judged against
``ENABLED`` in its cycle 1. A verify returns the line's counter. An update
increments it and returns the new value. Every accepted request completes
exactly once on ``ctr_*``.

A request completes with ``ctr_fail`` set and ``ctr_value`` 0 when the engine
is not enabled, when ``addr`` lies outside the region, or when a node on its
path failed its MAC check. A failed update changes nothing.

The router gives the sequencer's operations priority over west requests. It
holds the west request in its input register while ``seq_full`` is 1. The
sequencer raises ``seq_full`` while a purge or an install after a refusal
without a named way keeps a quiet window (see *Quiet window*), and while its
request queue (16 entries) could not take every west request that can still
miss. A west request that leaves the input register in cycle ``c`` is in a
bank request register in cycle ``c`` + 1, where the router flags it on
``west_issue``, and when it misses or joins a held or blocked node, its queue
entry counts as taken from cycle ``c`` + 11. So ``seq_full`` is 1 in cycle
``t`` + 1 when the free entries of cycle ``t`` are not more than the west
requests that left in cycles ``t`` - 10 to ``t``, where cycle ``t`` counts as
one unless ``seq_full`` was 1 in it. The sequencer keeps the requests of cycles
``t`` - 10 to ``t`` - 2 as a count from ``west_issue`` to each request's
bank answer, and takes cycle ``t`` - 1 from ``west_issue`` itself.

Every west request that can still take an entry therefore finds one free,
and the queue never overflows. Entries are taken only by the queue writes of
such requests, and each request that goes is counted against the free
entries of the cycle before it, together with every request that went
before it and has not yet taken its entry. At one request a cycle the rule
needs 12 free entries, so up to four waiting requests leave the full rate,
more of them slow the port, and only 16 hold it. ``req_ready`` then falls as
the section *Requests* of the Koala-MIE interface gives it, so a stream into
a cold node waits at the west port rather than overflowing the queue (case
RQ-1 of the design review).

Requests to the same leaf node complete in the order of acceptance. Requests
to different leaf nodes may complete in any order, and ``ctr_id`` tells them
apart. A hit of a verify, and an update hit when at most two nodes of its bank
take updates at a time, completes 10 cycles after cycle 0, and the engine
completes one such request every cycle.

Bank and set selection
----------------------

A node at level L with index n is hashed as ``h = n[7:0] xor (L * 8'h47)``
(8-bit product), which gives L0 0x00, L1 0x47, L2 0x8E, L3 0xD5 and L4 0x1C.
The bank is ``h[1:0]`` and the set is ``h[7:2]``. The tag is
``{L[2:0], n[25:8]}``, 21 bits, stored in bits [20:0] of the tag word. Bits
[27:21] hold the low seven bits of the way's child count. The root (L4,
index 0) is placed in bank 0, set 7.

Each bank holds 64 sets of 4 ways. The tag of way ``w`` is in tag SRAM ``w``
at the set index. Quarter ``q`` (line bits [128q+127:128q]) of the line in way
``w`` of set ``s`` is in data SRAM ``q`` at address ``{w, s}``. Valid, dirty,
pin, hold count, block and PLRU state and the high bit of each child count
are flops, so a reset clears the cache in one cycle.

Hit pipeline
------------

=====  =====  ===================================================================
Cycle  Level  Step
=====  =====  ===================================================================
0      top    west input register
1      top    region check, hash, arbitration with the sequencer, bank request
              register (``req_*`` to the banks)
2      bank   tag SRAMs read with ``req_set``
3      bank   tag compare, hit way, hold check, update register match, registered
4      bank   data SRAMs read at {way, set}, unless an update register holds the node
5      bank   line register, format tag, group select, first half of the rank count
6      bank   second half of the rank count, registered
7      bank   minor extracted or incremented in an update register, counter formed
8      bank   response register (``rsp_*``), victim register (``victim_*``)
9      top    bank output registers, one for each bank, and the direct completion
10     top    response merge into the east output register (``ctr_*``)
=====  =====  ===================================================================

The router issues at most one operation a cycle, to one bank. Every operation
that a bank accepts produces exactly one response on ``rsp_*`` exactly seven
cycles later (cycle 8), so at most one bank response, and at most one victim,
appears in any cycle over all four banks. A bank never refuses an operation.

The top registers every bank output but ``victim_data`` once, in cycle 9,
before the response merge, the sequencer, the writeback station and any
clock-gate enable use it. The response merge takes the registered responses
and the router's direct completions, which the router delays to the same
cycle, and merges them straight into the east output register. The sequencer
and the writeback station therefore see a bank response or a victim one
cycle after the bank sends it, and every other sequencer delay in this
specification counts from that registered copy.

Bank partition ports
--------------------

Every bank output comes straight from a flop. Every bank input reaches a flop
or an SRAM pin through at most a mux, and every bank input of the line bus
ends on a flop, the bank's install register. The data SRAMs take the line
from that register in the next cycle, so no wire of the top reaches an SRAM
pin. ``victim_data`` takes its line one cycle before ``victim_valid`` and
holds it until the bank's next victim. The bank keeps its victims at least
three cycles apart, so the top reads the line in the cycle after
``victim_valid`` without a register of its own.

====================  =====  ====  ================================================
Port                  Dir    Bits  Meaning
====================  =====  ====  ================================================
``clk``               in     1     core clock
``rst_n``             in     1     synchronous reset, registered once at the top
``scan_en``           in     1     scan shift enable
``test_mode``         in     1     test mode
``scan_in``           in     8     scan chain inputs
``scan_out``          out    8     scan chain outputs
``req_valid``         in     1     operation valid (cycle 2)
``req_op``            in     3     0 verify, 1 update, 2 touch, 3 install, 4 release,
                                   5 lookup, 6 unlink, 7 evict
``req_set``           in     6     set index
``req_tag``           in     21    tag ``{level, index[25:8]}``
``req_minor``         in     7     minor slot (verify, update), or in bits [1:0] the
                                   way from which a refusal names a way (install)
``req_id``            in     8     request ID, or the sequencer's context when internal
``req_internal``      in     1     response goes to the sequencer only
``req_replay``        in     1     replay of a queued request
``req_first``         in     1     first replay of a round
``req_joins``         in     5     queued requests (install), or the added count
                                   (first replay)
``req_dirty``         in     1     line is dirty (install)
``req_pin``           in     1     way is pinned, for the root (install)
``seq_overflow_ok``   in     1     the operation in cycle 7 may overflow (a level)
``line_data``         in     512   line to install, registered in the install's cycle 4
``rsp_valid``         out    1     response (cycle 8)
``rsp_status``        out    2     0 hit or done, 1 miss, 2 join, 3 no free way or
                                   (evict) counts children
``rsp_event``         out    2     0 none, 1 format transition, a named way (install
                                   answered status 3) or a way in cycles 4 to 7
                                   (evict answered status 2), 2 overflow, 3 clean
                                   line replaced (install) or evicted (evict)
``rsp_op``            out    3     operation that this answers
``rsp_internal``      out    1     copied from the request
``rsp_replay``        out    1     copied from the request
``rsp_id``            out    8     copied from the request
``rsp_set``           out    6     copied from the request
``rsp_tag``           out    21    copied from the request, the replaced or evicted
                                   line's tag when ``rsp_event`` is 3, or the named
                                   way's tag
``rsp_minor``         out    7     copied from the request
``rsp_counter``       out    64    counter ``{major, minor}`` (hit)
``victim_valid``      out    1     victim or overflow copy (cycle 8)
``victim_kind``       out    1     0 dirty eviction, 1 line as it was before an overflow
``victim_set``        out    6     victim's set
``victim_tag``        out    21    victim's tag
``victim_data``       out    512   victim line
``seq_done_valid``    out    1     a block that the bank set itself has ended
``seq_done_set``      out    6     its set
``seq_done_tag``      out    21    its tag
====================  =====  ====  ================================================

The bank serves these operations:

* **verify** returns the counter of slot ``req_minor`` of the node.
* **update** increments slot ``req_minor`` and returns the new counter.
  ``rsp_event`` flags a transition or an overflow.
* **install** writes ``line_data`` into a free or victim way of the set and
  writes the tag. The way is chosen from flops at cycle 3, an invalid way
  first, else the PLRU way among ways that are not pinned, held, blocked,
  hit by an operation in cycles 4 to 7, or counting a child. With none left
  the answer is status 3 and nothing changes. When every valid way of the set
  that is not pinned counts children, the answer also names one of them with
  ``rsp_event`` 1 and its tag on ``rsp_tag``, the first from way
  ``req_minor[1:0]`` upward, wrapping after way 3. A valid dirty victim is read
  out and appears on ``victim_*`` (kind 0) in cycle 8. When the victim's line
  is in an update register, it is read from the register, and the register is
  freed. The install's answer names a clean line that it replaced with
  ``rsp_event`` 3 and that line's tag on ``rsp_tag``. The way is valid, dirty
  as ``req_dirty``, pinned as ``req_pin``, with a hold count of
  ``req_joins``.
* **release** clears the block that an overflow set on the node.
* **lookup** is a verify that the sequencer sends for the parent of a node
  that it walks. When it hits in cycle 3, it also raises the child count of
  the parent's way by one, whether it is served or answered join, so the
  sequencer sends its replays and retries as verifies.
* **unlink** lowers the child count of the node's way by one in cycle 3 and
  answers hit, or miss when the node is not cached. Like touch, it is served
  whatever the way's hold count or block, and it never joins.
* **touch** marks the node dirty if it is cached (hit) and answers hit or miss.
  It is served whatever the way's hold count or block. The sequencer uses it
  on the cached children of an overflowed node.
* **evict** removes the node from the cache when an install could take its
  way, that is, when its way is not pinned, held, blocked, hit by an
  operation in cycles 4 to 7, or counting a child. The way is then invalid
  from the next operation on. A dirty line is read out as an install's victim
  and appears on ``victim_*`` (kind 0) in cycle 8, and a clean one is named
  with ``rsp_event`` 3 and its tag on ``rsp_tag``. The answer is status 0
  when the node is evicted, 1 when it is not cached, 3 when its way counts
  children and 2 for every other refusal. A refusal whose only reason is an
  operation in cycles 4 to 7 on the way has ``rsp_event`` 1. An evict changes
  no hold count, tag or PLRU state and never joins.

Issue spacing. The router leaves the bank's next issue slot empty after an
install, a lookup, an unlink or an evict. The first three write the tag SRAMs
in their cycle 3, when the next slot's tags would be read, and an install and
an evict change a valid bit one cycle later than the next slot reads it. There
is one line bus, and the top holds ``line_data`` from the install's cycle 2 to
its cycle 5, so installs to any banks are at least four slots apart. The
window ends one cycle after the bank registers the line.

Holds and blocks. A way whose hold count is nonzero, or that is blocked, is
held. A verify or update that is not a replay and reaches a held way is
answered *join*, and the hold count goes up by one. A replay is served, and
the count goes down by one, unless the way is blocked or the round is broken.
In that case the replay is answered *join*, the count is unchanged, and the
round is broken. A replay with ``req_first`` set first adds ``req_joins`` to
the hold count and, when the way is not blocked, mends the round. The
sequencer sends the first replay of an install's round only after the
install's answer. A new block also turns the request in cycle 3 into a join,
and every replay answered join breaks its round. Held and blocked ways are
never victims, and an evict of one is refused. Hold counts and blocks are kept
in a table of 8 entries per bank. An install with ``req_joins`` above 0
answers status 3 while fewer than 4 entries are free, and a bank holds at most
two pinned ways.

Child counts. Each way keeps an 8-bit count of the children of its node that
the sequencer has looked up and not yet unlinked, and a way whose count is not
zero is never a victim and is never evicted. The low seven bits of the count
sit in the spare bits of the way's tag word and the high bit in a flop, so 256
flops and one adder hold every count of a bank. A lookup or unlink reads the
count with the tags in cycle 2 and writes the tag word back with the new count
in cycle 3, as an install writes a tag, and an install writes a count of zero.
A node has 128 children, each counted once for its walk or cached copy and
once more for a copy in the writeback station, so the count stays below 256.

Blocks. An update that overflows blocks its node until the sequencer sends
release. An update that takes a format transition blocks its node while the
repack runs and its line is written (128 / ``REPACK_WIDTH`` + 4 cycles), and
the bank then reports ``seq_done_*``. A request to the same node that is
younger than the blocking update and already past cycle 3 is answered *join*
and counted, so no request uses the node's old format or old major.

Overflow copy. An update that overflows writes the line as it was before the
update to ``victim_*`` with kind 1 in cycle 8. The bank lets an update
overflow only when ``seq_overflow_ok`` was 1 in the cycle before its cycle 7.
The port is a level that the bank registers once. The router drives it in the
update's cycle 6, four cycles after its bank request, for an update that holds
the overflow token (see *Overflow token*). Because the router issues at most
one operation a cycle, at most one operation is in cycle 7 over the four
banks, so the level belongs to that update alone. An update that would
overflow without it is answered *join* without being applied, the hold count
goes up by one, and the node is blocked until the sequencer sends release. Its
``rsp_event`` is 0, since the event is set only for an update that is served.
The sequencer then replays it with ``seq_overflow_ok`` set for it. An
overflow is refused in the same way when it would put its copy on the victim
port within two cycles of another victim of the bank, before or after it.

Update registers. An update hit moves its node's line into one of two update
registers, where each later request to that node takes its minor in cycle 7.
A clean update register is not displaced while a request to its node is in
cycles 3 to 7. The presence of a zero-compressed minor is read from the
register's current map, and the request's rank is corrected by the insertions
below its slot made since its read. A register writes its line back to the
data SRAMs in any cycle without a data read (an empty slot, an install's empty
slot, or an op served from a register). When an update finds both registers
holding other nodes and cannot displace one, it is answered *join* without
being applied, counted, and its node is blocked until a register is free,
which the bank reports on ``seq_done_*``.

Replays after a block. The bank reports the end of one block a cycle on
``seq_done_*``, the lowest hold entry first. The top registers the four
ports, and the sequencer takes one report a cycle, two cycles after the bank
gives it. When two banks report in the same cycle, only the higher-numbered
bank's report is taken, and a report is also lost when the node has no entry
in the pending table yet. The sequencer releases a node whose round is broken
at the earlier of two points: when it has taken the report of the node's
block, or when the node's restart timer runs out, 16 cycles after the
sequencer took the answer *join* that created the node's entry, or the last
replay answered *join*. The router issues the release 3 cycles after the
report is taken or 2 cycles after the timer runs out, the first replay of the
round 2 cycles after the release, and each further replay 1 cycle after the
one before. Every other operation that the router issues from the sequencer
in that time delays the rest of the round by at most 2 cycles, one for its own
issue slot and one for either the slot of a choice made one cycle ahead that
no longer holds or the empty slot after an install, lookup or unlink.
Completions, unlinks, installs, releases of other nodes, the overflow unit's
release and mend, and replays of nodes in lower entries of the pending table
are all chosen ahead of a replay.

This bounds a request that joined a transition's block, that is, one
answered *join* in its cycle 7 while the block lasted. Cycles are counted from
cycle 0 of the update that takes the transition. The block starts in its cycle
7, and the bank reports its end 128 / ``REPACK_WIDTH`` + 5 cycles later, in
cycle 28 at a width of 8, or L cycles later when other blocks of the bank
report first. A replay issued in cycle c completes in cycle c + 10. Let J be
cycle 0 of the first request that joined the block. The sequencer takes that
request's answer in its cycle 10 and creates the node's entry, so the restart
timer runs out in cycle J + 26. The request in place k of the node's queue
then completes at most R + (k - 1) + 2D cycles after the transition. D is the
number of other operations that the router issues from the sequencer from the
cycle in which the report is taken, or the cycle before the timer runs out if
that is earlier, up to the request's replay. R is the earlier of:

* 128 / ``REPACK_WIDTH`` + 29 + L cycles (45 at a width of 8), from the
  bank's report, which the sequencer takes in cycle 30 + L. This holds only
  when the node's entry exists by then, so when J is at most 19 + L.
* J + 40 cycles, from the restart timer.

A request joins the block when it comes at most 20 cycles after the
transition. A joined request keeps its place in the request queue until its
replay is served, so at most 16 west requests join one block, and the first of
16 comes by cycle 5. With no other operation (D = 0) and no report ahead
(L = 0), the first joined request completes at most 45 cycles after the
transition when J is at most 19 and 60 cycles after it when J is 20, and the
sixteenth at most 60 cycles after it.

When an update replayed from the node's queue takes the transition, the
requests behind it in its round are answered *join*, and the timer counts from
the sequencer's answer of the last of them instead of cycle J + 10.

No bound holds for all traffic. The bound above holds under three
conditions:

* The overflow permit is set when the release is due. A release waits while
  an overflow copy is in the writeback station, a re-MAC runs or its mend is
  pending. A node's re-MAC takes the time that *Node overflow* below gives,
  which grows with the read latency, and a leaf's depends on the channel's
  return latency.
* No update ahead of the request in the queue starts a new block of the node.
  A transition starts the bound again from its own cycle 0. A refused
  overflow ends only when the overflow that holds the permit is released. A
  wait for an update register ends at the bank's next cycle without a data
  read, in which a dirty register is written through and so becomes free to
  displace, and the bank then reports the end of the block.
* The node's entry is created at the first joined request's answer. A request
  that finds no entry to spare waits as an orphan, and the timer then counts
  from the entry's creation.

D depends on the other nodes in the pending table and on the installs, and
the specification gives no bound for it.

Repack waits. An update that would take a transition while the repack unit of
its bank works on another node is answered *join* without being applied,
counted, and its node is blocked until that repack ends, which the bank
reports on ``seq_done_*`` as it reports the end of a block. The bound below is
derived from the RTL, and the testbench checks it. In an idle engine, a victim
whose parent update waits in this way is written back at most 73 cycles after
cycle 0 of the update that started the repack. That update's block ends with
its cycle 27 and is reported in cycle 28, the first replay of the parent's
queue starts 5 cycles later, the writeback station learns the parent's new
counter in the replay's cycle 12, and the victim's MAC pass and its writeback
take 23 more cycles, 68 in all. The bound allows 5 cycles more for the choice
of the MAC pass and of the writeback port.

MAC partition ports
-------------------

==============================================  ===  ====  ================================================
Port                                            Dir  Bits  Meaning
==============================================  ===  ====  ================================================
``clk``, ``rst_n``, ``scan_*``, ``test_mode``   in         as for the bank
``key_hash``                                    in   64    ``k_hash``, stable while the engine is enabled,
                                                           0 while ``test_mode`` or ``scan_en`` is 1
``key_cipher``                                  in   128   ``k_cipher``, as ``key_hash``
``line_data``                                   in   512   line, sampled with ``mac_in_valid``
``mac_in_valid``                                in   1     start a MAC of ``line_data``
``mac_in_addr``                                 in   33    child line address ``A``
``mac_in_counter``                              in   64    parent counter ``C``
``mac_in_ctx``                                  in   5     context, returned with the result
``mac_in_credit``                               out  1     one pulse for each input buffer freed
``mac_out_valid``                               out  1     result
``mac_out_mac``                                 out  64    computed MAC
``mac_out_match``                               out  1     computed MAC equals ``line_data[63:0]``
``mac_out_ctx``                                 out  5     context
==============================================  ===  ====  ================================================

The partition has two input buffers. The top starts with two credits after
reset and sends a line only while it holds a credit. Lines are processed in
order, one every 9 cycles. With the partition idle, ``mac_out_valid`` comes 17
cycles after ``mac_in_valid``, and the credit pulse 10 cycles after it. Every
output comes straight from a flop. The top registers each output once more
before the sequencer and the stations use it, so they see the result 18
cycles and the credit 11 cycles after ``mac_in_valid``. The partition
registers both keys at its input. A line offered in the first cycle after
``rst_n`` rises is ignored, since the partition registers its reset.

The hash holds one 64 by 64 carry-less multiply and reduction a cycle as a
balanced XOR tree over a table of the key's powers. PRINCE is registered after
every two rounds.

Misses, evictions, transitions and overflow
-------------------------------------------

A miss of a request's node goes to the sequencer, which queues it behind the
node's entry in the pending table, or creates the entry and looks up the
parent counter by an internal verify of the parent through the router. A
parent miss walks up the tree. The root always hits. A fetch is issued only
when the node's parent counter is known, so every line that returns can be
checked at once and the fill buffers never wait on one another. The pending
table has 6 entries, derived below. After a level is installed, the counter
for the next level down comes from an internal verify that was queued on the
installed node and is replayed with its other requests. A returned line goes
through the MAC partition under its parent counter and, on a match, is
installed with the number of requests queued on it, after which the sequencer
replays them in order.

A fetch of an address that is still in the writeback station is answered from
the station and installed dirty without a MAC pass, once the victim's parent
update is done. The memory side keeps read-after-write order on one address,
so that a fetch issued after a writeback of that address returns the written
line.

On a MAC mismatch, every request queued on that node, and on every pending
node below it that waits for it, completes with ``ctr_fail``. Their entries
are freed and nothing is installed.

A dirty victim goes to the writeback station. The sequencer updates the
victim's parent counter by an internal update, has the MAC computed under the
new counter, and writes the line back. A dirty victim whose parent fails its
MAC check is dropped. The sequencer issues an install only while a victim
buffer is free for it, as the sizes below describe.

Inclusion. The parent of every node but the root that is cached, in the
writeback station or checked and waiting for its install stays cached, so a
victim's parent update always hits, or joins a held or blocked parent. A walk
looks up each parent with the lookup operation, which counts the child in the
parent's way (see the bank's child counts). The count of a child ends with an
unlink to its parent in these cases:

* A victim buffer frees, after its writeback, after the install that took its
  line, or for a clean line that an install replaced, which the buffer holds
  only until the unlink is sent.
* A fetched node fails its MAC check.
* An install is refused with a named way (see *Purge*). The node then gives
  its line back and looks its parent up again, so that a checked child never
  keeps its own parent from being the victim that the child's install needs.

An install refused without a named way keeps its count (see *Refusals without
a named way*).

A node whose parent overflowed looks up the new counter with a plain verify,
since its count is still held. The root is counted like any other node and is
never a victim anyway.

A set whose ways all hold nodes with cached children, or pinned, held or
blocked ways, refuses every install. Held and blocked ways come free by
themselves, but a count ends only when its children leave, and a child leaves
only when an install into its own set evicts it. The engine frees such a set
with the purge below (case IN-1 of the design review). With at most 256 level
1 nodes (4,194,304 lines) a set holds at most one node of each level and never
fills with nodes that count children, so no purge starts.

Purge. An install refused with a named way (``rsp_event`` 1) names a node of
its set that counts children. The sequencer purges that node, that is, it
evicts every cached descendant of it with the evict operation, when these
hold:

* No other purge runs. The sequencer purges one node at a time.
* The named node is at level 1 or 2. Level 3 nodes are left alone because a
  purge of one can take a scan of every level 2 and level 1 node below it.
* The named node is not an ancestor of any pending node that is not parked,
  the refused node among them. A parked node keeps its entry only for the few
  cycles until it is freed. An ancestor of the refused node counts its own
  path, and an ancestor of another walk counts that walk, so purging either
  would not free the set.

Each pending node keeps the way from which its install's refusal names a way
(``req_minor[1:0]``, 0 when the node's entry is made) and moves it on by one
at every refusal that names a way, so four such refusals name every way of
the set that counts children. The set that a node installs into holds at
most two of its ancestors, the root among them, and at most one level 3 node, since a region
holds at most 32 and each maps to a set of its own. Together they take at
most two of its four ways. A set that stays full therefore always holds a
node that may be purged for the refused node, and its own refusals name it
within four. The ancestors of one node can share a set that none of them
installs into (leaf 1,493,248 has its level 1, 2 and 3 ancestors in bank 1,
set 53), and the rule does not rest on any other set. A node's entry names
from way 0 when it is made, so the position moves only while the entry stays,
which the turn below provides.

Parked nodes. A refused install that names a way parks its node. The node
unlinks its parent as every refused node does and then gives its pending
entry up. A parked leaf's requests join the orphan list as one orphan that is
marked parked (see *Pending table*). A parked node above level 0 marks every
node whose lookup waits in its list as parked, one a cycle, and is freed when
its list is empty and its unlink is sent. A parked node thus holds no entry,
count or buffer, and no lookup waits in a parked entry.

Parked orphans wait in a list of their own, the parked list, in the order in
which they parked. The oldest parked orphan takes an entry on the terms of a
west miss once, in addition, no purge runs and no entry holds the *turn*. Its
new entry holds the turn, and so does every entry that a lookup of its walk
makes. An entry of the turn gives it up when it is installed, fails or parks
again. So one parked walk goes on at a time, the one parked first, and walks
that meet one full set never hold counts in it together. Without this, walks
whose installs all meet one set, and whose parents fill it, keep each other's
parents counted by their rounds, and no purge can end a count that only a walk
holds. While the oldest parked orphan may go, it goes ahead of the ordinary
orphans and of west misses. While it waits for a purge or the turn, ordinary
orphans and west misses take entries past it (case RP-3 of the design review).
Each leaf has at most one orphan, so the order of each leaf's requests holds.

A refusal that names a way, starts no purge and finds none running parks
nothing when the refused node's entry holds the turn, or when no entry holds
it and no node is parked, in the parked list or still in its entry, in which
case the entry takes the turn. The node looks its parent up again at once and
names from the next way at its next refusal. A new entry names from way 0, so
without this rule a walk that parks at every refusal could name its own parent
for ever. The entry parks all the same at its fourth refusal that names a way,
when it has named every way once. The walks that keep its named ways from
being purged (see above) then get the entries that its walk held, and the
walk names the ways again when it next holds the turn (case RP-4 of the design
review).

Refusals without a named way. An install refused without a named way
(``rsp_event`` 0) meets a set in which a way that counts no children is held,
blocked or in cycles 4 to 7 of another operation, or a bank whose table of
holds has too few free entries. Each of these ends without an install. The
refused node keeps its entry and its parent's
count, gives its line back and is fetched again with the counter that it
holds. A line taken from the writeback station, or marked dirty by its
parent's overflow, looks the counter up again first, with a plain verify. The
node's next install goes in a quiet window (see *Quiet window*), so that a
stream of hits cannot keep a way in cycles 4 to 7 against it (case RP-2 of the
design review). Such a node never needs a new entry, so it holds nothing that
another walk waits for (case RP-1 of the design review).

The purge visits the named node's 128 child slots in order and sends one evict
at a time, waiting for its answer:

=========================  =====================================================
Answer                     Next step
=========================  =====================================================
0 evicted                  The child goes to the writeback station like an
                           install's victim (parent update, MAC pass, writeback
                           and unlink for a dirty line, unlink for a clean one),
                           and the purge goes on with the next slot.
1 not cached               the next slot
2 refused                  the same child again at the next retry tick (every
                           16 cycles), or after a quiet window when
                           ``rsp_event`` is 1
3 counts children          The purge enters the child, a level 1 node, and
                           visits its 128 slots in the same way. It then waits
                           until both victim buffers are free and sends the
                           child's evict again. A second answer 3 of the same
                           child means that a walk holds its count, and the
                           purge passes it over.
=========================  =====================================================

After the last slot the purge waits until both victim buffers are free and
ends, after at most 128 + 129 ``K`` evicts for a node with ``K`` level 1
children that count children. The named node's count is then zero, unless a
walk under it has made a new child meanwhile, so the next install into the
set may take its way. The refused node stays parked until the purge ends.

Quiet window. An operation in cycles 4 to 7 on the child's way refuses its
evict, so a stream of hits to the child every 4 cycles would refuse every
evict sent at a retry tick. After a refusal with ``rsp_event`` 1 the purge
raises the sequencer's queue-full signal to the router for four cycles, so
that no west request is issued, then sends the evict again and keeps the
signal until its answer. The purge raises and keeps the signal only while
the evict may go: while it may claim a victim buffer on the terms of an
ordinary install and no install holds the line bus. When the evict loses
that room before its issue, the purge drops the signal and raises it again,
for four cycles before the next send, once the room is back. So the west
port never waits on a writeback credit or a re-MAC for the purge, and the
hold lasts four cycles and the evict's issue and answer, usually under 20
cycles (case RF-2 of the design review). While the purge waits to send such
an evict again, installs that need the same room as the evict (neither urgent
nor from the station) wait, so that a stream of misses cannot keep taking the
room from it.

An install after a refusal without a named way takes the same window. Once
the install may claim its victim buffer, the sequencer raises the queue-full
signal, sends the install no sooner than five cycles later and keeps the
signal until its answer. The bank does not report why such an install was
refused, so the window follows every refusal without a named way, also one
caused by a held or blocked way, and costs one window of about 20 cycles in
each round of the refused node, about ``F`` + 60 cycles.

An evict claims a victim buffer from its issue to its answer, on the terms of
an ordinary install. It is sent only while no install holds the line bus, and
no install or evict is sent in the three cycles after it, so the victims of
one bank stay at least three cycles apart.

The parent update of an evicted dirty line can take a format transition or an
overflow of the named node or of an entered child, as any update can. A
transition blocks the node for 20 cycles, and the parent update joins it and
is replayed after the bank's report or, when the report is dropped (case IN-4
of the design review), after the restart timer. An overflow blocks the purge,
whose evicts wait for victim buffers, until its re-MAC ends. A node overflows
at most once in one purge, since the rebase leaves every other slot at 0 and
the purge updates each slot at most once. The time of a purge, and the bound
that it gives a request, are in the section *Completion bound* of the
Koala-MIE interface.

Repack width. ``REPACK_WIDTH`` is 8, so the block of a format transition lasts
20 cycles. The bank synthesized to 47,313 cells in the flow at 16 (flow run
17) and 43,927 at 8 (flow run 53). No width brings it near the first
estimate of 20,000, so the planned size was raised to 43,000 cells, the
estimate at 8, and 8 is the width in the accepted range of 8 to 32 nearest
that size.

An overflow answers the update with ``{major + 1, 1}`` and blocks the node
until every child but the updated one carries its new counter. The sequencer
then sends release and replays the node's queue. Only slots with a child are
walked, and slot ``s`` of node ``n`` at level L has a child when ``128 n + s``
is below ``count(L-1)`` (for a leaf, below ``region_size``). A child that
fails its check under its old counter is neither re-MACed nor written back,
and the overflow goes on, so its stored MAC fails under the new counter as
well. The channel must complete every write of a protected line whose counter
the engine has returned before it serves a later engine fetch of that line.

Node overflow. The children of a node of level 1 or above are nodes. A child
in the node cache is touched (marked dirty), a child in the writeback station
is MACed there under its new counter and its pending parent update is dropped
(a child evicted during the re-MAC is handled the same way), and every other
child is fetched, checked under its old counter, MACed under its new counter
and written back. The re-MAC visits the children in slot order, one at a time.
A child is touched, and only a child that missed is looked up in the writeback
station and fetched. A touch takes about 12 cycles, so a node whose children
are all cached is released after about 1,500 cycles, and one whose children
are all fetched after about 2,300, the time of two MAC passes for each of 127
children. The pass under the new counter follows the check pass of the same
child without waiting for the check's result, and its result is dropped when
the check fails. The overflow unit keeps at most four fetches in flight, and
a child's place is taken by the next child's fetch F + 7 cycles after its own,
where F is the read latency from ``fetch_valid`` to ``fill_valid``. When
(F + 7) / 4 exceeds the 18 cycles of the two passes, the fetches limit the
re-MAC instead, so 127 children take about 6,700 cycles at a read latency of
200.

Leaf overflow. The children of a leaf are protected lines, which the channel
has encrypted under their counters and which are never cached or in the
writeback station. The overflow unit runs the exchange of the section *Leaf
overflow exchange* of the Koala-MIE interface on each of them, so that the
channel re-encrypts the line under its new counter before the engine MACs it
and writes it back. It visits the slots in order and skips the updated slot
and every slot whose old counter is 0 (the old major and the old minor both
0), since such a line has never been written since ``INIT``. Every other child
is fetched, and its old minor, decoded from the overflow copy at the fetch,
goes with the fetch to its fill buffer. Each fill buffer then takes its child
through these steps:

================  ========================================================
Buffer step       Ends when
================  ========================================================
check             the check pass is chosen, ahead of every pass under a new
                  counter
check result      the result returns, and a mismatch frees the buffer and
                  grants a read-return credit, while a match goes on
hand-off          the writeback station sends the hand-off, which loads the
                  line register from the buffer and the port register
                  ``wb_old_counter`` with ``{major, minor}``
return            the re-encryption return is loaded into this buffer
new pass          the pass under ``{major + 1, 0}`` is chosen
new result        the result returns and is kept as the child's MAC
write             the writeback station sends the line with that MAC, and
                  the buffer is freed and a read-return credit granted
================  ========================================================

The pass under the new counter cannot start early as it does for a node,
because it needs the returned line. The major of ``wb_old_counter`` comes from
the overflow copy. ``wb_new_counter`` loads ``{major + 1, 0}`` at the overflow
event and holds it through the exchange, since no other overflow is taken
before the release. The first fetch follows the overflow copy into the
station, several cycles after the overflowing update's answer has left
``ctr_*``.

The fill station keeps a hand-off record of two entries, the buffers of the
hand-offs at the channel in hand-off order. A fill buffer that loads the line
register for the writeback port without a new MAC is a hand-off, and its
buffer joins the record. The fill station loads a re-encryption return into
the buffer at the head of the record, which keeps the address and tag of its
fetch, and a fetch return into the buffer that the fill order gives. It
reports a re-encryption return to the overflow unit with a tag of its own
(``5'b10001``, beside ``5'b10000`` for the overflow unit's fetches). A buffer
in the return step holds no line, is not given back to a waiting fetch and
gets no read-return credit, so the return always finds room. The writeback
station sends hand-offs and writebacks of children as it sends other
writebacks, behind its victims, each with a writeback credit. The leaf is
released once every slot is visited, no fetch of the overflow is outstanding
and both buffers are free, which is after the last writeback has been sent. A
child takes about (50 + R) / 2 cycles, where R is the channel's return
latency, as the same section of the Koala-MIE interface gives it with the time
of a whole leaf overflow.

Overflow token. The router gives the right to overflow as a token to at most
one update in flight. It grants the token at the issue of an update while the
sequencer's permit is set and no token was granted in the last 11 cycles,
which is the time the permit needs to reflect a token's outcome through the
top's registered bank response and victim. The permit is set while the
overflow copy is free and the re-MAC has ended, its release included. While a
node whose update was refused waits for its release, only replayed updates
are granted the token, so the refused update gets it when it is replayed. The
token is carried to the bank on ``seq_overflow_ok``, and an update without the
token that would overflow is refused as *Bank partition ports* describes.

Sequencer and station sizes
---------------------------

Every size below follows from what can be outstanding at once.

=========================  ======  ==================================================
Resource                   Size    Derivation
=========================  ======  ==================================================
pending table              6       4 for one walk, 1 for the parent update of a victim
                                   that joins a held node, 1 for a shallow leaf
request queue              16      12 for the west requests of the last 12 cycles,
                                   whose answers can still take an entry, and 4 for
                                   waiting requests at one request a cycle. More
                                   waiting requests slow the west port (*Requests*)
fetch queue                4       one entry from the push to the read return, as
                                   many as the fetch credits
fill buffers               2       the read-return credits, and a leaf's child keeps
                                   one from its fetch return to its writeback
hand-off record            2       one entry for each fill buffer that a hand-off
                                   holds
victim buffers             2       one for a victim and one for the next install's
                                   victim
overflow copy              1       one overflow token
writeback register         0       the line register drives ``wb_data``, and a
                                   hand-off's counters load the port registers
MAC request register       1       one request between the choice and
                                   ``mac_in_valid``
=========================  ======  ==================================================

Pending table. A walk holds at most four entries at once, the missed leaf and
its three ancestors at levels 1 to 3, because the root is pinned and always
hits. The parent lookup of a node at level L reserves an entry for the parent
until its first answer. It is sent only while at least 4 - L entries are free
beyond those reserved, which covers the rest of the walk and one entry kept
for victims. A lookup of the root reserves nothing, and neither does the
lookup of a node that still holds its parent's count, since that parent is
cached. A west miss takes an entry while more than four are free beyond those
reserved. It also takes one while more than one is free, no lookup holds a
reservation, and every other node that walks either holds its parent's count
or waits behind a pending parent, so that no other entry can still need a new
one. Such a shallow leaf looks its parent up without a reserved entry at the
retry pace until the margin allows a reserved lookup, and a miss of that
lookup takes no entry. A second leaf miss during a four-level walk therefore
waits in an entry of its own instead of the request queue, and uses the
second fill buffer once its parent is cached (case TR-20 of the design
review).

A leaf miss that finds no entry on these terms, that finds an orphan waiting,
or that finds a parked orphan that may go (*Parked nodes*), joins the orphan
list as an orphan: its requests wait in the request queue, chained behind the
first, and later requests to the leaf chain behind them. The oldest orphan
takes an entry once the terms hold. Parked nodes hold no entry, so the walk
that holds the turn meets the same margins as any west miss, however many
nodes are parked (case RV-1 of the design review).

A walk node needs a new entry while it looks for its parent without holding
its parent's count and without waiting behind a pending parent. The margins
let each such node reserve its lookup once the entries that do not need one
are free. Of the refused nodes, only the entry of the turn can need one
again, because it walks again after a refusal that names a way. Every other
refusal that names a way parks its node, and a refusal without a named way
keeps the count (*Refusals without a named way*). A shallow leaf is admitted
only while no entry needs one, so at most the turn's node and one shallow leaf
need entries at once, and with six entries at least four are free for them
once the other walks end. Those walks need no entry of theirs (case RP-1 of
the design review).

The parent update of a victim needs one free entry and reserves it until its
first answer, and since no walk takes the last free entry, a victim never
waits for a walk to end. An overflowed node takes an entry on the terms of a
west miss. Without one, the requests that join it wait in entries of their own
or as orphans, and the re-MAC sends the release itself. It then sends a first
replay with one join, which mends the round that retried lookups broke during
the block and leaves the hold count as it was. Every allocation is thus
backed by a free entry, and none is dropped.

Victim buffers. An install or an evict may evict a line, so it claims a free
victim buffer from its issue to its answer. A dirty victim keeps its buffer
until its writeback and its unlink, a clean one only until its unlink. A
victim whose line an install takes from the station keeps a claim for that
install as well. Three kinds of install differ in what they leave free. With
inclusion no victim waits for an install, so these rules only order the
installs:

* An ordinary install leaves one buffer beyond the claims free while a victim
  in the station may wait for an install. A victim stops counting once its
  parent update is done, or once the update has joined a held or blocked
  parent, since such a block ends without an install.
* An urgent install may take the last buffer. A node is urgent when its
  queue holds the parent update of a victim, or when an urgent node's walk
  waits for it.
* An install from the station may take the buffer that its own claim holds.

The lookup of an urgent node may also be sent without a reserved entry, at the
retry pace. A miss of such a lookup takes no entry and is sent again later.
An urgent fetch is picked first.

Retry pace. Three kinds of operation wait for the retry tick, which comes
every 16 cycles: a parent lookup without a reserved entry (a probe, by a
shallow leaf or an urgent node), a lookup sent again after it was answered
join while its node had no pending entry, and a touch sent again. Their 14
candidates, a probe and a retried lookup for each of the six entries and the
two touch slots, take turns in one ring, and after each send the turn passes
to the next candidate. A node whose reserved lookup may go is not a probe
candidate, so its lookup goes as a walk (case RV-4 of the design review). At a tick the ring's pick goes ahead of every other
injection, and a tick whose pick is not sent stays owed until one is. A
candidate that stays wanted is therefore sent within 14 such sends, so a
probe that keeps missing cannot hold off the retried walks whose end frees
the entries that its reserved lookup needs (case ST-1 of the design review).

Fill buffers. A checked line holds its fill buffer until its install, or
until its install finds no way. When both fill buffers hold lines and an
urgent fetch or the re-MAC waits for a read return, a line that may not be
installed yet gives its buffer back and is fetched again. A line whose parent
overflowed after its fetch has a stale parent counter, and the re-MAC writes
the line back under the new one, so it walks again instead. Its lookup joins
the blocked parent, and its fetch follows the release and reads the line that
the re-MAC wrote.

Fetch queue. Unsent entries wait for a credit, and sent ones wait for their
lines in fetch order. A fetch that finds the queue full waits in its decide
step without a new station lookup, so a retried lookup never holds off a
writeback.

Progress. You can follow each wait to a step that ends it without waiting for
the same resource:

* A victim waits for its parent update. Its parent is cached by inclusion, so
  the update hits, or joins a held or blocked parent and waits for replays, a
  repack or a re-MAC, none of which needs an install. The victim then needs
  only the MAC partition, the writeback port and one issue slot for its
  unlink, which always drain.
* An install waits for a victim buffer, which every victim frees in this way,
  and for a way. An install that finds no way gives its fill buffer back, so a
  checked line never holds one while it waits. When its refusal names no way,
  it waits only for held, blocked or busy ways and free hold entries, which
  come without an install, and in the quiet window no hit keeps a way busy. It keeps its entry
  and count, and needs no new entry. When its refusal names a way, it gives
  its parent's count back, and a set that stays full is freed by a purge,
  whose evicts wait only for held or blocked ways, which end without an
  install, and for victim buffers. The purge ends after a bounded number of
  evicts, and its refused node and every other parked node go on one at a
  time after it. A parked node holds no entry and no lookup waits in one, so
  the walk that goes on waits only for entries that other walks free as they
  end, and for its own nodes, which hold the turn with it (cases RV-1 and RV-2
  of the design review). The walk that holds the turn parks after four
  refusals that start no purge, so it never keeps entries from the walks that
  keep its named ways counted (case RP-4 of the design review).
* A walk waits for entries, read returns and installs. A read return waits for
  a fill buffer, which an install, a refusal or a give-back frees. A walk
  that waits for the retry tick waits at most 14 sends of the ring.
* The re-MAC waits for read returns, the MAC partition and the writeback port,
  and a victim whose parent is blocked by it waits for its release. A leaf's
  re-MAC also waits for re-encryption returns, which need no credit and find
  their buffer kept, and which the channel sends without waiting for the
  engine.

No wait therefore closes a cycle. A victim never waits for an install, so the
case of a victim whose parent and grandparent both miss (case TR-12 of the
design review) cannot arise. An install into a set whose ways all count
children waits for a purge, which needs no install itself.

Writeback port. The line register that drives ``line_data`` also drives
``wb_data``, so the writeback port has no line register of its own. A
writeback loads the line register in a cycle in which no line load is due and
no install holds the line bus, and ``wb_valid`` is 1 in the next cycle. The
MAC partition samples ``line_data`` one cycle after the line register loads,
so a writeback may load it in that cycle. The MAC request ports load one cycle
after the choice of a MAC pass, together with the line register, from a
registered record of that choice. No MAC pass is chosen in a cycle in which
the choice of the cycle before is an install whose entry still waits for the
line bus, even when that install then finds no victim buffer free. The MAC
pass then waits one cycle, so its choice never waits for the victim buffers.

Station lookup. A fetch first looks up its address in the writeback station,
which answers one cycle later from a register. The station writes no victim
back in the cycle of a lookup or of its answer, so a victim that answers is
still there when the sequencer pins it for the install. A pinned buffer stays
busy until that install, so a fetch takes the line only from a victim whose
parent update is done and while a victim buffer is free for the install.
Otherwise the node waits for the next retry tick (16 cycles) and looks again,
and once the victim has been written back its line is fetched from memory.

Station copies. A line taken from the station stays in its victim buffer and
is still MACed and written back, so for a while the line has two trusted
copies, the installed one, which is dirty, and the station's. The line is
taken only after the victim's parent update is done, so no update of the
parent is in flight for the station's copy, and that copy is sealed under the
parent's counter of that time. A later eviction of the installed copy takes a
newer counter from its own parent update. The station writes the older of two
copies of one address back first, a lookup that finds both takes the younger
one, and the memory side applies writebacks to one address in order, so memory
ends with the newer copy under the newer counter. The station's copy costs one
writeback, and the message model gives it up instead (case PM-3 of the design
review).

Floorplan
---------

Every level is a rectangle with a 1.08 um margin between its die and core
edges. Each partition is sized from its synthesized area at the
specification's starting utilization, counting every flop at the size of its
scan twin, and the top is sized from the partitions and the wires between
them. These outlines hold for the frozen RTL.

==========  ================  ================  ===============================
Level       Die (um)          Core (um)         Derivation
==========  ================  ================  ===============================
koala_bank  142.56 x 156.06   140.40 x 153.90   5,969 um2 of SRAMs and 5,477 um2
                                                of cells at 53% give 21,596 um2,
                                                in the proportions of a 126 x
                                                138 um bank
koala_mac   147.96 x 39.96    145.80 x 37.80    about 2,870 um2 of cells at 52%,
                                                as a slab about four times as
                                                wide as it is tall
koala_mie   347.44 x 454.41   345.28 x 452.25   two rows of two abutted banks
                                                (285.12 um), a band of 140 um
                                                between the rows and a 60 um
                                                strip along the east edge
==========  ================  ================  ===============================

The banks stand in two rows with their pin edges toward the band, with
``u_bank0`` R0 and ``u_bank1`` MY to the north and ``u_bank2`` MX and
``u_bank3`` R180 to the south. The MAC slab stands MY at the band's west
end, with the line bus entering its north edge and its other ports on its
east edge. The west pins sit in the two lanes beside the slab, with the
request port, the core clock and reset and the scan ports to the north, and
the AXI slave's to the south. The rest of the band holds the router, the AXI
slave, the sequencer and the clock and reset roots toward the west, and the
stations, the response merge and the east output registers toward the east,
with the east pins along the whole east edge. Soft placement blockages keep
the top's cells out of the lanes beside the slab.

Global routing cannot cross a partition, because the partitions block M1 to
M6 and it gave no M7 route over the slab. With the slab in the middle of the
band, the top's logic stood north and south of it, and global routing
overflowed by 81,130 tracks over the slab (flow run 38), and by 35,296 with
the lanes beside it kept free of cells (flow run 39). At the west end only the
wires of the west pins and of the two west banks run beside the slab.

The band is sized from its two busiest cross-sections. East-west wires use
M2, M4 and M6, which offer about 62 tracks per um, and about 28% of them are
taken by the supply rails, the straps and the vias to the cells. The slab
reaches past the seam of the west bank pair, so the two lanes beside it
(100 um) carry the line bus in each lane, the ports of the two west banks and
the west pins' wires, about 2,730 wires on about 4,470 tracks (61%). Where the
band meets the east strip, the four victim ports, the line bus and the four
response ports give about 3,170 wires on about 6,250 tracks (51%). The east
strip makes the die 1.31 times as tall as it is wide, the proportions that
the chip asks for, and gives the stations room for their line buffers.

Clocks, resets and modes
------------------------

=========== =========== ============ ===================================================
Clock       Port        Period       Domain
=========== =========== ============ ===================================================
``clk``     ``clk``     1.111 ns     core: every bank, MAC and top unit but the AXI slave
``axi_clk`` ``axi_clk`` 2.222 ns     AXI slave and its registers
=========== =========== ============ ===================================================

The clocks are synchronous with aligned rising edges, so paths between them
are timed as synchronous and no synchronizer sits between them.

=============  ======  ========================
Reset          Domain  Minimum length
=============  ======  ========================
``rst_n``      core    16 ``clk`` cycles
``axi_rst_n``  AXI     8 ``axi_clk`` cycles
=============  ======  ========================

Both resets are asserted asynchronously and released through a two-stage
``koala_sync`` in their own domain. The top registers the released core reset
once more before each partition, and each partition registers it once at its
input. While ``rst_n`` is asserted, and until the core has left reset,
``req_ready`` is 0 and no east output is valid. The units reset at the clock
edges after the assertion, so the top gates ``req_ready``, ``ctr_valid``,
``fetch_valid``, ``wb_valid`` and ``fill_credit`` with the synchronizer's
output, which falls with ``rst_n`` at any phase of ``clk``. While ``axi_rst_n`` is
asserted, no AXI channel accepts a transfer (``awready``, ``wready``,
``arready``, ``bvalid`` and ``rvalid`` are 0), and an open read or write is
dropped.

A core reset ends the protected contents. It clears the cache, the core's
copy of the keys and region, the key-valid flags and ``ENABLED``. The engine
then stays disabled until both keys are written again and ``INIT`` is given.
``rst_n`` is also the reset of the east partner, so nothing is in flight on
the east ports when it ends. Requests accepted before a core reset do not
complete, and a core reset during ``INIT`` abandons it and clears
``INIT_BUSY``. ``STATUS.CORE_RESET`` is 1 from the assertion of ``rst_n``
until the core has left reset.

A reset of the AXI domain alone clears the region and tree base registers and
ends register access. It clears neither the keys nor their valid flags, and
the engine goes on with its copy.

In mode ``func``, ``scan_en`` and ``test_mode`` are 0. In mode ``shift``, both
are 1, both clocks run at 200 MHz (5.0 ns) from the tester, the reset
synchronizers are bypassed, and ``rst_n`` and ``axi_rst_n`` are held at 1.
Capture cycles run with ``scan_en`` 0 and ``test_mode`` 1 and are not timed as
a mode of their own. Every flop but the key registers is on a scan chain. Each
partition has 8 chains. The top joins them into 8 core chains (``u_bank0`` to
``u_bank3``, then ``u_mac``, then the top's own segment) and one chain for the
AXI domain. The partitions come first because the RTL joins them from
``scan_in``, so their scan inputs are the same in the RTL, the synthesized
netlist and the layout.

No key bit can be shifted out. The key registers are the core's copy of
``k_hash`` and ``k_cipher`` in the register slave, the AXI write data
register (which holds the last key word written), the top's key register
before the MAC partition and the partition's own key register. They are kept
off the scan chains and cleared in every cycle in which ``test_mode`` or
``scan_en`` is 1, so the first shift clock clears them and every capture from
a shifted-in state sees zero keys. Shift mode therefore ends the protected
contents as a core reset does, but without clearing the key-valid flags, and
you must assert ``rst_n`` and write both keys again before the engine is used
after a test. The clear is synchronous, so a part that enters shift mode
without a clock edge still holds its keys, but in flops that no chain reaches.

Clock gates are used only through ``koala_clock_gate``, whose ICG latches
``enable`` or ``scan_en`` while ``clk`` is low. Several nets both enable a
gate and feed the D inputs of flops in the same clock (for example the victim
loads of the writeback station and the buffer loads of the fill station and
the MAC partition). This is safe because each such net comes from flops of
``clk`` or is the static ``scan_en``, and the latch passes its value at the
same rising edge at which the flops sample it. No such net is a reset, and no
net is used as both a synchronous and an asynchronous reset. ``make rtl``
lists these nets by name in its waivers.
