Koala-MIE interface
===================

Koala-MIE gives the encryption engine of one DDR5 channel a verified counter
for every protected line that the channel reads or writes. You send a request
for a line on the west request port, and the engine answers it on the east
counter port with the line's 64-bit counter, or with a failure. To answer, the
engine reads and writes tree nodes in memory through three credited ports on
its east edge. Software sets the engine up through an AXI4-Lite slave on the
west edge.

Every port is sampled and driven at the rising edge of ``clk`` (900 MHz),
except the register slave, which runs on ``axi_clk`` (450 MHz), and the scan
ports in shift mode. The two clocks are synchronous, with aligned rising
edges.

Ports
-----

West edge:

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, 2.222 ns, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, asserted asynchronously
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - register reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode, and 1 clears the key
       registers
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode, and 1 clears the key registers
   * - ``scan_in``
     - in
     - 9
     - shift
     - chain inputs, chains 0 to 7 core, chain 8 register domain
   * - ``scan_out``
     - out
     - 9
     - shift
     - chain outputs
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - request valid
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - the engine accepts a request at an edge where both are 1
   * - ``req_addr``
     - in
     - 33
     - ``clk``
     - protected line address
   * - ``req_update``
     - in
     - 1
     - ``clk``
     - 1 for an update, 0 for a verify
   * - ``req_id``
     - in
     - 8
     - ``clk``
     - request ID, returned on ``ctr_id``
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write address handshake
   * - ``s_axi_awaddr``, ``s_axi_awprot``
     - in
     - 12, 3
     - ``axi_clk``
     - write byte address and protection type
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write data handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``axi_clk``
     - write data and byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - write response, OKAY or SLVERR
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - read address handshake
   * - ``s_axi_araddr``, ``s_axi_arprot``
     - in
     - 12, 3
     - ``axi_clk``
     - read byte address and protection type
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - read data handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - ``axi_clk``
     - read data and response, OKAY or SLVERR

East edge:

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``ctr_valid``
     - out
     - 1
     - ``clk``
     - one completion in each cycle in which it is 1, with no back-pressure
   * - ``ctr_value``
     - out
     - 64
     - ``clk``
     - counter, 0 when ``ctr_fail`` is 1
   * - ``ctr_id``
     - out
     - 8
     - ``clk``
     - ID of the completed request
   * - ``ctr_fail``
     - out
     - 1
     - ``clk``
     - the request failed
   * - ``fetch_valid``
     - out
     - 1
     - ``clk``
     - one line fetch, uses one fetch credit
   * - ``fetch_addr``
     - out
     - 33
     - ``clk``
     - line address of the fetch
   * - ``fetch_credit``
     - in
     - 1
     - ``clk``
     - returns one fetch credit
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - one read return
   * - ``fill_data``
     - in
     - 512
     - ``clk``
     - returned line
   * - ``fill_reencrypt``
     - in
     - 1
     - ``clk``
     - 1 for a re-encryption return, 0 for the return of a fetch
   * - ``fill_credit``
     - out
     - 1
     - ``clk``
     - grants one read-return credit
   * - ``wb_valid``
     - out
     - 1
     - ``clk``
     - one line writeback or hand-off, uses one writeback credit
   * - ``wb_addr``
     - out
     - 33
     - ``clk``
     - line address of the writeback or hand-off
   * - ``wb_data``
     - out
     - 512
     - ``clk``
     - line to write, or line to re-encrypt
   * - ``wb_reencrypt``
     - out
     - 1
     - ``clk``
     - 1 for a hand-off, which the memory side must not write
   * - ``wb_old_counter``
     - out
     - 64
     - ``clk``
     - counter under which ``wb_data`` is encrypted (hand-off only)
   * - ``wb_new_counter``
     - out
     - 64
     - ``clk``
     - counter under which the line is to be encrypted (hand-off only)
   * - ``wb_credit``
     - in
     - 1
     - ``clk``
     - returns one writeback credit

Requests
--------

A request is accepted at a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both 1. A request offered while ``req_ready`` is 0 is not
accepted and has no effect. The west port holds two accepted requests, one in
the west input register and one in a skid entry behind it, and ``req_ready``
is 0 while both are taken and while the core is in reset. The request in the
input register waits there while the sequencer issues one of its own
operations, which go ahead of west requests, in the empty issue slot that
follows a tag write in the request's bank, while a purge or an install keeps
a quiet window (see *Memory ports*), and while the sequencer's request queue
has no entry to spare for it.

The request queue has 16 entries. A request that misses, or meets a node
that is held or blocked, takes an entry with its bank answer and keeps it
until it completes. Because a request takes its entry 11 cycles after it
leaves the input register, a request leaves only while the queue has a free
entry for it and for every request that left in the 11 cycles before it.
While ``w`` requests wait in the queue, the port therefore passes at most
16 - ``w`` requests in any 12 consecutive cycles:

=====================  =====================================================
Waiting requests       West requests passed at most
=====================  =====================================================
0 to 4                 one request a cycle
5 to 15                16 - ``w`` requests in 12 cycles, so one request
                       every 12 cycles with 15 waiting
16                     none until a waiting request completes, so hits
                       wait as well
=====================  =====================================================

While an entry is free, a request waits at most 11 cycles for the queue in
the input register, and one in the skid entry behind it up to 22 cycles from
its acceptance.
A stream into a node that is being fetched, parked or blocked therefore waits
at the west port once it fills the queue. To keep hits going while such
nodes wait, keep fewer than 16 requests to them outstanding.

Every accepted request completes exactly once on the counter port. A
completion is one cycle with ``ctr_valid`` at 1, and the port has no ready
signal. You must take a completion in the cycle in which it appears.
``ctr_id`` carries the request's ``req_id`` unchanged.

A verify returns the line's counter. An update increments it and returns the
new value. The counter of a line is formed from its leaf node, the node whose
index is ``(req_addr - region_base) >> 7``, and from the line's slot in it,
bits [6:0] of that offset.

=========  =================================================================
Bits       Field of ``ctr_value``
=========  =================================================================
[63:8]     major counter of the leaf node, 56 bits
[7:0]      minor counter of the line's slot, 0 to 255
=========  =================================================================

After ``INIT`` every counter is 0. An update overflows the leaf when no
format can hold the leaf's minors any more, because a minor would reach 256
or a 33rd minor becomes nonzero in a line that no longer fits
base-plus-delta. The overflowing update returns ``{major + 1, 1}``, and every
other line of that leaf then has the counter ``{major + 1, 0}``.

A request completes with ``ctr_fail`` at 1 and ``ctr_value`` 0 in these cases:

* The engine is not enabled (``STATUS.ENABLED`` is 0). This includes the
  time before ``INIT``, while ``INIT`` runs, and after a core reset.
* ``req_addr`` is below ``region_base``, or at or above
  ``region_base + region_size``, with the values copied at ``INIT``.
* A node on the request's path failed its MAC check when it was fetched.

A failed update changes nothing. When a fetched node fails its check, all
requests queued on it and on the pending nodes below it that wait for it
fail. Nothing is installed, and the next request to that part of the tree
fetches and checks the nodes again.

Ordering
--------

The engine completes requests to one leaf node (the 128 lines that share
``(req_addr - region_base) >> 7``) in the order in which it accepted them, and
each sees the updates to its line that were accepted before it and none that
were accepted after it. Requests to different leaf nodes may complete in any
order, and ``ctr_id`` tells them apart. The table gives the outcome wherever
requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Two requests to one line
     - They complete in acceptance order. Two updates return consecutive
       counters. When the second one overflows the leaf, it returns
       ``{major + 1, 1}``, and when the first one does, they return
       ``{major + 1, 1}`` and ``{major + 1, 2}``.
   * - A verify and an update to one line
     - They complete in acceptance order. The verify returns the counter
       before the update if it was accepted first, and the updated counter if
       it was accepted after the update.
   * - Requests to different lines of one leaf
     - They complete in acceptance order. An update changes only its own
       line's counter, except that an overflow also sets every other line of
       the leaf to ``{major + 1, 0}``.
   * - Requests to different leaves, in one bank or one set or not
     - The order is free. A hit can overtake a miss.
   * - Requests to a leaf that is being fetched
     - They wait in the sequencer's queue and complete in acceptance order
       once the leaf is checked and installed. If the leaf, or a node above
       it that the same walk fetched, fails its MAC check, all of them fail.
   * - Requests to a leaf whose format is changing
     - The update that causes the transition completes normally. Requests to
       the leaf that are accepted after it wait for the repack (128 /
       ``REPACK_WIDTH`` + 4 cycles) and then complete in acceptance order.
   * - Requests to a leaf that overflowed
     - The overflowing update completes at once with ``{major + 1, 1}``.
       Requests to the leaf that are accepted after it wait until the
       leaf overflow exchange has ended, and then complete in acceptance
       order.
   * - Requests below a node of level 1 or above that overflowed
     - A leaf that is in the node cache goes on hitting. A walk that needs the
       overflowed node's counter waits until its re-MAC ends. The order
       between leaves stays free.
   * - Two updates that would overflow, in different nodes
     - Overflows are taken one at a time. An update that would overflow while
       the overflow buffer is busy is not applied yet. Its node waits, and the
       update is applied and completes once the buffer is free. Every request
       to that leaf keeps its acceptance order.
   * - Updates that rotate among three or more nodes of one bank
     - An update that finds both of its bank's update registers holding other
       nodes waits until one is free. The order per leaf holds, and the rate
       falls below one counter per cycle.
   * - A request to a leaf that waits in the writeback station
     - The line is taken from the station without a MAC pass. Only the
       latency shows it.
   * - A request whose walk installs a node into a set whose ways all hold
       nodes with cached children
     - The install is refused, and the node waits and is fetched again while
       the engine evicts the cached children of one of those nodes, writing
       back the dirty ones. The request then completes with its counter,
       within the bound of *Completion bound*. Several requests that meet one
       such set go on one at a time, the first refused first. Misses of other
       leaves and hits go on meanwhile, at the rate that the section
       *Requests* gives for the requests that wait. Later requests to the
       evicted nodes miss and fetch them again, and their counters and order
       do not change.
   * - A request whose walk installs a node into a set that is full while
       one of its ways is held, blocked or in use by other requests
     - The install is refused, the node is fetched again, and its next
       install goes in a quiet window, in which ``req_ready`` can fall for
       about 20 cycles. A way that only a stream of hits keeps in use is
       taken, and later requests to the node that left miss and fetch it
       again. The order per leaf holds.
   * - Requests while ``INIT`` runs
     - They complete with ``ctr_fail`` and change nothing.

Latency and throughput
----------------------

A request is captured in the west input register at the edge that accepts it
(cycle 0). Without contention, a hit puts its completion in the east output
register at cycle 10. ``ctr_valid`` is therefore driven from the tenth rising
edge of ``clk`` after the accepting edge.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Figure
     - Value
     - Condition
   * - Hit latency
     - 10 cycles
     - a verify hit, or an update hit while at most two nodes of its bank
       take updates, with no contention
   * - Hit throughput
     - one completion a cycle
     - verify hits, and update hits that keep to at most two nodes per bank
       at a time
   * - MAC rate
     - one line every 9 cycles
     - shared by fills, victims, overflow re-MACs and ``INIT``
   * - Format transition
     - 128 / ``REPACK_WIDTH`` + 4 cycles
     - the node is blocked while the repack runs and its line is written,
       20 cycles at a width of 8
   * - Node overflow
     - about 18 cycles a child, or (``F`` + 7) / 4 cycles when that is longer
     - a node of level 1 or above, whose children that must be fetched take
       two MAC passes, so 127 of them take about 2,300 cycles at a short
       read latency. ``F`` is the read latency, and four fetches are kept in
       flight.
   * - Leaf overflow
     - about (50 + R) / 2 cycles a child
     - R is the channel's return latency of a hand-off, and the fill buffers
       set the pace, as *Leaf overflow exchange* derives
   * - ``INIT``
     - 11.5 cycles a node
     - each node of levels 0 to 3 holds one of the writeback station's two
       victim buffers for 23 cycles, for its MAC pass and its writeback

A miss costs a lookup of the parent counter through the router, which is
itself a pass through the banks and can miss in turn. Then come the memory
latency of the fetch, one MAC pass of the returned line, its install, and a
replay of the queued requests through the banks. The engine issues the fetches
for all missing levels of a walk at once, but holds 4 fetch credits and 2 fill
buffers after reset. The children of an
overflowed node of level 1 or above cost different amounts. A cached child is
only marked dirty, a child in the writeback station takes one MAC pass, and
any other child is fetched, checked under its old counter, MACed under its new
one and written back. The children of a leaf go through the exchange with the
channel that *Leaf overflow exchange* gives.

``INIT`` writes all nodes of levels 0 to 3. The number of nodes follows from
the region size as the specification's section *Tree and node format* gives
it. The bench runs ``miss`` and ``format`` time ``INIT`` from the ``CTRL``
write to the ``STATUS`` read that shows ``ENABLED``, and take 14,904 cycles
for 1,292 nodes and 2,344 cycles for 200 nodes, which is the rate in the
table above and 44 cycles more. The table below applies these figures to other
regions, with the memory side returning each writeback credit within 46
cycles.

=====================  ============  ==============  ==================
Region (lines)         Nodes         Cycles          Time at 900 MHz
=====================  ============  ==============  ==================
2^14                   131           about 1,550     about 1.7 us
2^20                   8,258         about 95,000    about 106 us
2^27                   1,056,833     about 12.2 M    about 13.5 ms
2^33 - 128 (largest)   67,637,279    about 778 M     about 0.86 s
=====================  ============  ==============  ==================

Completion bound
~~~~~~~~~~~~~~~~

Every request completes within a bound when no other traffic meets it. The
bound holds for a request accepted while the engine is enabled and has no
other request outstanding, no victim in the writeback station, and no
overflow, re-MAC or repack running, when no other request is accepted until
it completes. The memory side returns each line ``F`` cycles after its
``fetch_valid`` and each writeback credit within 46 cycles. ``L`` is the
number of levels that the request's walk fetches, 0 to 4.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Completes within (cycles)
   * - hit
     - 10
   * - walk that meets no full set
     - ``L`` (``F`` + 75) + 40, which is 1,140 for four levels at ``F`` = 200
   * - walk whose installs meet full sets
     - ``L`` (``F`` + 75) + 40 + the sum over the refused installs of
       (6 (``F`` + 60) + 20 + ``P``)
   * - one purge, ``P``
     - 20 (128 + 129 ``K``) + 100 ``D`` + 100 (``K`` + 1) + ``O`` ``M``,
       where ``K`` is the number of level 1 children of the purged node that
       count children (0 for a level 1 node, at most 128 for a level 2
       node), ``D`` the number of dirty lines that it evicts, and ``O`` the
       number of nodes that their parent updates overflow (at most 1 + ``K``
       and at most ``D``)
   * - one re-MAC, ``M``
     - 127 max(18, (``F`` + 7) / 4) + 100, which is 2,386 at ``F`` = 24 and
       about 6,700 at ``F`` = 200

Each dirty line is allowed 100 cycles: its station pass, and a transition or
a wait for an update register that its parent update may meet, which ends
within 60 cycles whether or not the bank's report of the block's end reaches
the sequencer. A walk has at most four installs, and the lines that its
purges evict are at most the 1,020 lines of the cache outside the request's
own path. One purge of a level 1 node with a single dirty child adds at most
3,140 + 6 ``F`` cycles, and 3,140 + 6 ``F`` + ``M`` when that child's update
overflows the node (about 11,000 at ``F`` = 200). The directed case of IN-1,
at ``F`` = 24 with three fetched levels and one such purge without an
overflow, has a bound of 3,621 cycles. The worst case, four purges of level 2
nodes with 128 counting children each and 516 overflows, gives about 4.94
million cycles (5.5 ms) at ``F`` = 200. The bound does not hold while other
requests walk under the purged node, since their installs can keep it
counted. An install refused without a named way counts as a refused install
with ``P`` = 0. Its round needs no unlink or lookup, which leaves room for its
quiet window, and within the premise only the walk's own replays can hold a
way of its set.

Memory ports
------------

The engine reads and writes 512-bit lines in the node format of the
specification's section *Tree and node format*, with the MAC in bits [63:0].
It fetches a node that a request or its own walk needs, once the node's parent
counter is known. During the overflow of a node it fetches each child that is
neither cached nor in its writeback station. For a leaf these children are the
protected lines whose counter is not 0, which it hands to the channel for
re-encryption before it writes them back. It writes back the nodes of levels 0
to 3 during ``INIT``, dirty victims under their parent's new counter, among
them the lines that a purge evicts, and re-MACed children during an overflow.

A fetch of an address that is still in the writeback station is answered from
the station once that victim's parent update is done, and does not appear on
``fetch_*``. Otherwise the fetch looks again later, and the victim may be
written back first, so a line can appear on ``fetch_*`` after its own
writeback. A checked line that cannot be installed yet gives its fill buffer
back when both fill buffers are taken and an urgent fetch or the overflow
waits for one. A checked line whose install finds no way, because every way of
its set is pinned, held, in use or keeps a cached child, is given back as
well. A node can therefore be fetched more than once, and each fetch is
counted in ``MISS_COUNT``. A node of levels 1 to 3 stays cached while any of
its children is cached, in the writeback station, or being fetched after a
walk looked the node up, so it is fetched again only after every such child
has left.

When every way of such a set keeps a cached child, the engine purges one of
those nodes of level 1 or 2. It evicts every cached node below it, one child
slot at a time, and writes back each dirty one under its parent's new
counter, as it writes back other victims. The purged node is then free to
leave the cache with the next install into its set. A purge therefore shows on
``wb_*`` as writebacks that no request caused, and on ``fetch_*`` as fetches
of the evicted nodes when requests need them again. The node whose install was
refused is fetched again in every round, once before each refusal and once
after the purge, and each of these fetches counts in ``MISS_COUNT``. The
parent update of an evicted dirty line can take a format transition or an
overflow, which count in ``TRANSITION_COUNT`` and ``OVERFLOW_COUNT``, and an
overflow's re-MAC fetches and writes back the node's other children as every
overflow does. An evict that meets a hit in flight on its way is sent again
after a quiet window, in which every west request waits, so ``req_ready`` can
fall for about 20 cycles during a purge. An install refused while some way of
its set is held, blocked or in use, with no way named, is fetched again and
installed in such a window too, once in each round of the refused node (about
``F`` + 60 cycles), because the engine cannot tell a way in use from a held
one. Hits and other misses go on between the windows, and during a purge.
The requests of a node that is parked until a purge ends keep their entries
in the request queue meanwhile, so they slow the west port as the section
*Requests* gives, and 16 of them hold it until the node installs.

Each of ``fetch_valid``, ``fill_valid`` and ``wb_valid`` marks one transfer in
each cycle in which it is 1, and each of ``fetch_credit``, ``wb_credit`` and
``fill_credit`` passes one credit in each cycle in which it is 1.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Port
     - Credit
     - After a core reset
     - In operation
   * - fetch
     - ``fetch_credit``, to the engine
     - the engine holds 4
     - ``fetch_valid`` uses one, ``fetch_credit`` returns one
   * - writeback
     - ``wb_credit``, to the engine
     - the engine holds 4
     - ``wb_valid`` uses one, for a writeback or a hand-off, and
       ``wb_credit`` returns one
   * - read return
     - ``fill_credit``, to the memory side
     - the memory side holds none, and the engine then grants 2, one for
       each fill buffer
     - ``fill_valid`` with ``fill_reencrypt`` at 0 uses one, and the engine
       grants one more each time it frees a fill buffer
   * - re-encryption return
     - none
     - no hand-off is outstanding
     - each hand-off that the memory side takes entitles it to exactly one
       ``fill_valid`` with ``fill_reencrypt`` at 1

The engine sends a fetch or a writeback only while it holds a credit for it,
at most one of each a cycle. The memory side can return credits late, hold
read-return credits, and send read returns back to back while it holds
credits. It must keep these rules:

* Send ``fill_valid`` with ``fill_reencrypt`` at 0 only while it holds a
  read-return credit.
* Return fetched lines in the order of their fetches, because a read return
  carries no address.
* Return a fetch or writeback credit only for a transfer that it has taken.
* Answer a fetch that follows a writeback of the same address with the
  written line. The engine never writes a line back while its own fetch of
  that line is outstanding, so a writeback need not be ordered against an
  earlier fetch of its address.
* Complete every channel write of a protected line whose counter the engine
  has returned before it serves a later fetch of that line by the engine.
  Complete such a write without waiting for a completion on ``ctr_*``, a
  fetch return or a read-return credit, because the fetch that it holds back
  can be the one that a waiting completion needs.

Leaf overflow exchange
~~~~~~~~~~~~~~~~~~~~~~

A leaf overflow gives every other line of the leaf the counter
``{major + 1, 0}``. The channel has encrypted those lines under their old
counters, so the engine has the channel re-encrypt each of them under its new
counter before it writes the line back with a new MAC. The exchange uses the
fetch, read-return and writeback ports and these four signals of its own:
``wb_reencrypt``, ``wb_old_counter``, ``wb_new_counter`` and
``fill_reencrypt``. An overflow of a node of level 1 or above changes no
encrypted data and uses no hand-off.

The engine takes the children of the leaf in slot order. The fetches follow
that order, and the hand-offs follow the order in which the children pass
their checks, which can differ from it (with uneven read latencies slot 95 can
be handed off before slot 94). The engine leaves out the line whose update
overflowed the leaf, because the channel writes that line under
``{major + 1, 1}``. It also leaves out every line whose old counter is 0,
because every write of the channel follows an update, so such a line has never
been written since ``INIT``. Each other child goes through these messages in
order:

.. list-table::
   :header-rows: 1
   :widths: 16 20 44 20

   * - Step
     - Port
     - Content
     - Credit
   * - fetch
     - ``fetch_*``
     - the child's line address
     - one fetch credit
   * - fetch return
     - ``fill_*``, ``fill_reencrypt`` 0
     - the line as stored, checked by the engine under the old counter
       ``{major, minor}``
     - one read-return credit
   * - hand-off
     - ``wb_*``, ``wb_reencrypt`` 1
     - ``wb_addr`` the child's address, ``wb_data`` the line as fetched,
       ``wb_old_counter`` ``{major, minor}``, ``wb_new_counter``
       ``{major + 1, 0}``
     - one writeback credit
   * - re-encryption return
     - ``fill_*``, ``fill_reencrypt`` 1
     - bits [511:64] of the hand-off decrypted under the old counter and
       encrypted under the new one, bits [63:0] unused
     - none, one return per hand-off
   * - writeback
     - ``wb_*``, ``wb_reencrypt`` 0
     - bits [511:64] of the return, with its MAC under the new counter in
       bits [63:0]
     - one writeback credit

The engine sends the hand-off only after the fetched line has passed its
check, and computes the new MAC over the returned line, which it trusts
because the channel is on chip. The hand-off carries both counters, although
the new one follows from the old, so that the channel re-encrypts from one
given counter to another as it encrypts under ``ctr_value``, and needs to know
neither how a counter splits into major and minor nor what an overflow does. A
channel that does not encrypt returns bits [511:64] unchanged. A child holds
one fill buffer from its fetch return to its writeback, and the buffer waits
for the re-encryption return while the hand-off is at the channel. At most two
children are therefore in the exchange at once, and at most two hand-offs are
outstanding. Up to four fetches of later children can be outstanding beside
them, as the fetch credits allow. Hand-offs and writebacks share the four
writeback credits with victims and with each other, and walks share the fetch
queue and the fill buffers with the exchange, in fetch order.

The engine sends the first fetch of the exchange only after the answer of the
overflowing update has left ``ctr_*``. Requests to one node complete in
arrival order and a bank answer reaches ``ctr_*`` without waiting, so every
counter of the leaf that the engine returned before the overflow has been sent
by then, and the last rule of *Memory ports* orders the channel's write of it
before the exchange's fetch. Once the writeback of the last child has been
sent, the leaf is released and the requests that waited for it complete.

A child that fails its check under the old counter is neither handed off nor
written back, and the exchange goes on with the next child. Its stored MAC then
fails under the new counter as well, so every later read of the line fails
until the channel writes it again. This is how a line that was tampered with
ends, and also a line that the channel never wrote but whose leaf has
overflowed before.

The time of a leaf overflow follows from the channel's return latency ``R``,
counted from the cycle of a hand-off's ``wb_valid`` to the cycle of its
``fill_valid``, and the read latency ``F`` of a fetch. Without contention a
child holds its fill buffer for 50 + ``R`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Interval
     - Cycles
   * - from its fetch return to the ``wb_valid`` of its hand-off, for the
       check pass (to choose the pass, load the line register, 17 cycles in
       the MAC partition and the result) and for sending the hand-off
     - 24
   * - until the re-encryption return
     - ``R``
   * - from the return to the ``wb_valid`` of its writeback, for the pass
       under the new counter and for sending the writeback
     - 24
   * - until the buffer takes the next read return
     - 2

Two fill buffers take one child every (50 + ``R``) / 2 cycles. The MAC
partition spends 18 of them, two passes at one line every 9 cycles, so the
fill buffers and not the MAC rate set the pace for every ``R``. The four fetch
credits keep the fetches ahead while ``F`` is at most four child periods, and
above that a child takes about (``F`` + 5) / 4 cycles when each fetch credit
returns with its line, since the next fetch leaves 5 cycles after the credit.
An overflow with ``W`` children to re-encrypt thus takes about
``F + W * max((50 + R) / 2, (F + 5) / 4)`` cycles. A child that fails its
check holds its buffer for about 25 cycles, 24 to the ``fill_credit`` that its
check result grants and one more until the buffer takes the next read return.
The table gives the time from the overflowing update's answer to the answer of
a verify queued behind it, for 127 children, as the review case ``tr8``
reports it (``release after`` in its log), and the mean spacing of the
hand-offs in the middle of the exchange, from the same run with ``+verbose``.
Each row is one run of
``CASES=tr8 JOBS=2 tests/review/run.sh +fill_latency=F +return_latency=R`` at
commit a13b717, and the release times are the same at commit 15259b4. The case's memory model returns a fetched line ``F`` + 1
cycles after its ``fetch_valid``.

==========  ==========  ================  =========================
``F``       ``R``       Cycles a child    127 children, in cycles
==========  ==========  ================  =========================
24          10          30                3,885
24          20          35                4,525
24          40          45                5,805
24          80          65                8,365
60          10          30                3,921
200         20          51                6,747
==========  ==========  ================  =========================

The channel must keep these rules for the exchange:

* Never write a hand-off to memory, and never answer a fetch with one.
* Answer every hand-off that it takes with exactly one re-encryption return,
  in the order of the hand-offs. The order of re-encryption returns against
  fetch returns is free.
* Send a re-encryption return without waiting for a read-return credit, for
  a fetch return or for a completion on ``ctr_*``. Requests to the leaf wait
  for the exchange to end, and the engine keeps a fill buffer for each return.
* Return the writeback credit of a hand-off as for a writeback, once the
  hand-off is taken. A hand-off is never written, so its credit must not wait
  for a write. The channel holds at most two hand-offs.
* Apply every engine writeback of a protected line before any channel write
  of that line whose counter arrived after the writeback was sent, and before
  any channel read of that line that opens after the writeback was sent.
* Decrypt and check a channel read of a protected line on the line as it
  stood when its counter arrived on ``ctr_*``. A read is open from the first
  to the last of its verify request, its counter, its data request and its
  data. When the memory side applies an engine writeback of the line while
  the read is open, the channel can keep this rule by doing the read again,
  verify included.

This table gives the outcome where the exchange meets other traffic on one
line or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - What meets the exchange
     - Outcome
   * - A channel write of a child whose counter the engine returned before the
       overflowing update
     - The memory side completes it before it serves the exchange's fetch of
       the line, so the exchange checks and re-encrypts the written line.
   * - A channel update of a child accepted after the overflowing update
     - It waits until the leaf is released and then returns
       ``{major + 1, 1}`` or higher. The channel's write under that counter
       is applied after the exchange's writeback of the line.
   * - A channel write of the line whose update overflowed the leaf
     - The exchange leaves that line out, and the order between the write and
       the exchange is free.
   * - A channel read of a child
     - A verify accepted after the overflowing update waits until the leaf is
       released and returns ``{major + 1, 0}``. A read that is open when the
       memory side applies the exchange's writeback of the line is done
       again, as the last rule above gives it.
   * - A child that fails its check, or whose old counter is 0
     - The line is not rewritten, and the exchange goes on.
   * - Walks and victims of other nodes
     - They go on during the exchange and share the fetch queue, the fill
       buffers and the writeback port with it. Their order against the
       exchange's messages is free, and they lengthen it. A fetch of another
       node can return behind up to four fetches of the exchange, which take
       their fill buffers about one child period apart, so a miss can take up
       to about ``4 * (50 + R) / 2`` cycles when ``F`` is shorter than that.
   * - An overflow of another node
     - The update that would cause it is refused and answered *join*, so the
       node keeps its counters and takes no overflow copy. It waits until this
       leaf is released, as *Ordering* gives it. A victim whose parent update
       is refused stays in its victim buffer, and a checked line that waits
       for that buffer gives its fill buffer back when the exchange waits for
       a read return.
   * - A core reset
     - Everything in flight ends, and the channel, which shares ``rst_n``,
       drops the hand-offs that it holds and sends no re-encryption return
       after the reset. While ``rst_n`` is asserted the channel sees no
       transfer from the engine, and after it no hand-off is outstanding.
       Memory can hold some children under their new counters and others
       under their old ones, but the reset ends the protected contents, so
       this state is never used.
   * - A reset of the AXI domain alone
     - The exchange goes on, and the channel sees no change.

Register slave
--------------

The slave is AXI4-Lite with a 12-bit byte address and 32-bit data, on
``axi_clk``, with the port timing that the integration notes give in *Port
budgets*. Only the bytes whose strobe is set in ``wstrb`` are written.

=======================================================  ========  ====================
Access                                                   Response  Effect
=======================================================  ========  ====================
read or write of a mapped word                           OKAY      as the map gives it
read or write of an unmapped address                     SLVERR    none
read of a write-only word                                OKAY      data 0
write to a read-only word                                OKAY      ignored
key write that arrives while the core is in reset        OKAY      dropped
=======================================================  ========  ====================

The registers live in two domains. The region and tree base registers are in
the AXI domain and are cleared by ``axi_rst_n``. The keys, their valid flags,
the status flags, the core's copy of the setup and the event counters are in
the core domain and are cleared by ``rst_n``. In the Type column, RO marks a
read-only word, RW a word that can be read and written, and WO a write-only
word.

.. list-table::
   :header-rows: 1
   :widths: 8 22 7 8 10 45

   * - Offset
     - Name
     - Type
     - Domain
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     -
     - 0x4B4D4945
     - constant
   * - 0x004
     - ``CTRL``
     - WO
     -
     - none
     - bit 0 ``INIT``, write 1 to initialize the tree
   * - 0x008
     - ``STATUS``
     - RO
     - core
     - see below
     - engine and key state
   * - 0x010
     - ``REGION_BASE_LO``
     - RW
     - AXI
     - 0
     - ``region_base[31:0]``
   * - 0x014
     - ``REGION_BASE_HI``
     - RW
     - AXI
     - 0
     - bit 0 ``region_base[32]``
   * - 0x018
     - ``REGION_SIZE_LO``
     - RW
     - AXI
     - 0
     - ``region_size[31:0]``, bits [6:0] read 0
   * - 0x01C
     - ``REGION_SIZE_HI``
     - RW
     - AXI
     - 0
     - bit 0 ``region_size[32]``
   * - 0x020
     - ``TREE_BASE_LO``
     - RW
     - AXI
     - 0
     - ``tree_base[31:0]``
   * - 0x024
     - ``TREE_BASE_HI``
     - RW
     - AXI
     - 0
     - bit 0 ``tree_base[32]``
   * - 0x030, 0x034
     - ``KEY_HASH_0``, ``KEY_HASH_1``
     - WO
     - core
     - 0
     - ``k_hash[31:0]``, ``k_hash[63:32]``
   * - 0x040 to 0x04C
     - ``KEY_CIPHER_0`` to ``KEY_CIPHER_3``
     - WO
     - core
     - 0
     - ``k_cipher[31:0]`` to ``k_cipher[127:96]``
   * - 0x050
     - ``VERIFY_COUNT``
     - RO
     - core
     - 0
     - verify completions, failed ones included
   * - 0x054
     - ``UPDATE_COUNT``
     - RO
     - core
     - 0
     - update completions, failed ones included
   * - 0x058
     - ``MISS_COUNT``
     - RO
     - core
     - 0
     - node fetches issued
   * - 0x05C
     - ``FAIL_COUNT``
     - RO
     - core
     - 0
     - completions with ``ctr_fail``
   * - 0x060
     - ``TRANSITION_COUNT``
     - RO
     - core
     - 0
     - format transitions
   * - 0x064
     - ``OVERFLOW_COUNT``
     - RO
     - core
     - 0
     - overflows

Every other address is unmapped. The event counters are 32 bits wide and
wrap.

=====  ======================  ==========================================  ===========
Bit    ``STATUS`` field        Meaning                                     Core reset
=====  ======================  ==========================================  ===========
0      ``ENABLED``             the engine serves requests, set when        0
                               ``INIT`` ends
1      ``INIT_BUSY``           ``INIT`` is running                         0
2      ``HASH_KEY_VALID``      every byte of ``k_hash`` has been written   0
                               since the last core reset or ``INIT``
3      ``CIPHER_KEY_VALID``    every byte of ``k_cipher`` has been         0
                               written since the last core reset or
                               ``INIT``
4      ``CORE_RESET``          the core domain is in reset                 1 during it
=====  ======================  ==========================================  ===========

Keys and INIT
~~~~~~~~~~~~~

The keys are held in the core domain only and cannot be read, and test mode
clears them as *Test pins* gives it. A key becomes
valid once every byte of it has been written, counting only the bytes whose
strobe was set. Any value is accepted, zero included. Because a key write that
arrives while the core is in reset is dropped, wait until
``STATUS.CORE_RESET`` reads 0 before you write the keys after a core reset.

A write of 1 to ``CTRL.INIT`` is accepted only while ``ENABLED`` and
``INIT_BUSY`` are 0 and both key-valid flags are 1. Otherwise it is ignored.
An ignored ``INIT`` does not count, so once an ``INIT`` has been accepted
every later one is ignored until the next core reset. An accepted ``INIT``
does the following, in order:

1. It copies ``region_base``, ``region_size``, ``tree_base`` and both keys
   into the core, and clears both key-valid flags.
2. It writes all nodes of levels 0 to 3 through the writeback port, each with
   zero counters in the uniform format and its MAC under parent counter 0.
3. It installs the root with zero counters.
4. It sets ``ENABLED``.

Register writes made after the copy change the registers but not the core's
copy, so the engine keeps the region, tree base and keys that ``INIT`` took
until the next core reset. You must keep ``region_size`` a multiple of 128, no
larger than 2^33 minus ``region_base``, and no larger than 2^33 minus 128.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. Each acts on its own domain only.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` (core)
     - ``axi_rst_n`` (AXI)
   * - Minimum length
     - 16 ``clk`` cycles
     - 8 ``axi_clk`` cycles
   * - Clears
     - the node cache, all queues and buffers, the credits to their reset
       counts, the keys and their valid flags, the core's copy of the region
       and tree base, ``ENABLED``, ``INIT_BUSY`` and the event counters
     - the region and tree base registers, and ends register access
   * - Keeps
     - the region and tree base registers
     - the keys and their valid flags, the core's copy, the counters, and
       the engine, which goes on serving requests
   * - While asserted
     - ``req_ready`` is 0, and ``ctr_valid``, ``fetch_valid``, ``wb_valid``
       and ``fill_credit`` are 0. The register slave still answers, with
       ``STATUS.CORE_RESET`` at 1.
     - No AXI channel accepts a transfer. The west request and east ports
       work as before.
   * - After release
     - ``req_ready`` stays 0 until the core has left reset. A request offered
       in the first cycle after the release waits for ``req_ready``, and once
       accepted it completes with ``ctr_fail``, because the engine is
       disabled until both keys are written again and ``INIT`` ends. The
       engine holds 4 fetch and 4 writeback credits and grants 2 read-return
       credits.
     - A transfer offered in the first cycle after the release waits for its
       ready signal. Register access resumes with the region and tree base
       registers at 0.

A core reset ends the protected contents of the tree. Requests that were
accepted before it do not complete, and the memory side is reset with it, so
no transfer is in flight on the east ports when it ends. When both resets are
asserted together, each clears its own domain as the table gives it.

Test pins
---------

You must hold ``scan_en`` and ``test_mode`` at 0 in functional operation. In
shift mode both are 1, and the scan chains, clocks and reset bypass are as the
integration notes give them in *Scan*. With ``test_mode`` at 1 the reset
synchronizers are bypassed, and ``rst_n`` and ``axi_rst_n`` reach the flops
straight from the pins.

No key bit reaches a scan chain, because the key registers in the table below
are off the chains and are cleared at every ``clk`` or ``axi_clk`` edge at
which ``test_mode`` or ``scan_en`` is 1. After a test the keys are zero while
both key-valid flags may still read 1, so you must assert ``rst_n``, write
both keys and give ``INIT`` again before you send requests.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - While ``test_mode`` or ``scan_en`` is 1
   * - core copy of ``k_hash`` and ``k_cipher``
     - cleared to 0 at each ``clk`` edge, off the scan chains
   * - AXI write data register
     - cleared to 0 at each ``axi_clk`` edge, off the scan chains
   * - key registers before and in the MAC partition
     - cleared to 0 at each ``clk`` edge, off the scan chains
