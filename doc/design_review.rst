Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and who worked concrete cases through it. Each
finding below was shown with a failing case, and the plan was fixed before the
specification was written. Rows DR-01 to DR-13 come from the review of the
plan. Rows from DR-14 on come from later reviews, listed by the change that
they reviewed.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With ways allocated at the miss, node 0 of levels 0 to 3 after a reset
       fall into one set beside the pinned root. Three levels take the free
       ways, the fourth finds none and its fetch never issues. Four cold
       leaves whose parents share a set deadlock the same way.
     - serious
     - A way is allocated only when a checked line is installed. Pending
       nodes live in the sequencer's table by node. The level is hashed into
       the bank and set.
     - bank pipeline model (deadlock); bench run ``miss`` (cold walk, four
       cold leaves under one set)
   * - DR-02
     - An overflowed node kept serving hits during its 2,300-cycle re-MAC. A
       sibling verify returned the new counter while memory still held the
       old MAC, and a child in the writeback station failed its check.
     - serious
     - The overflowed node is blocked, hits included, until release. The
       updated child is left out. Cached children are touched, children in
       the writeback station are MACed there under the new counter.
     - message model (data, order); bench run ``overflow``
   * - DR-03
     - A MAC mismatch at level 2 left the level 1 and level 0 lines of the same
       walk in both fill buffers for good. No read-return credit came back and
       every miss stopped.
     - serious
     - A mismatch fails every request queued on the node and on the pending
       nodes below it, frees their entries and installs nothing. A fetch is
       issued only once its parent counter is known, so no line waits in a
       fill buffer for another.
     - bench run ``tamper`` (each level, then traffic that must complete)
   * - DR-04
     - A core reset alone, with fetches outstanding, left the memory side
       returning old lines and credits, which were paired with new fetches.
     - serious
     - ``rst_n`` is also the east partner's reset, so nothing is in flight
       on the east ports when it ends. The integration notes state this.
     - bench run ``reset_core``
   * - DR-05
     - A core reset rezeroed the root while the keys stayed, so a recorded node
       line became valid again once the root's minor reached its old value.
     - serious
     - A core reset clears the core's key copy and the key-valid flags. The
       engine stays disabled until both keys are written again and ``INIT``
       is given, and ``INIT`` consumes the flags.
     - bench runs ``tamper`` (replay) and ``reset_core``
   * - DR-06
     - Two updates and a verify to one line, one cycle apart, read the line
       before the first increment, so both updates returned one counter and
       a zero-compressed insertion moved the second increment to another slot.
     - serious
     - Every request to a node in an update register takes its minor from the
       register in cycle 7, with its rank corrected for insertions since its
       read.
     - bank pipeline model; bench run ``format``
   * - DR-07
     - The pending mark cleared on a replay flagged as last while a request
       that joined one cycle earlier was still queued, so a later verify
       overtook it.
     - serious
     - A held way counts joins and replays and is released when they are
       equal. The first replay of a round adds the requests that missed while
       the install was in flight.
     - bank pipeline model (order); bench run ``miss``
   * - DR-08
     - A dirty victim still in the writeback station was fetched again,
       answered from the station and checked against its stale MAC.
     - serious
     - A line answered from the station is installed dirty without a MAC pass.
     - bench run ``evict``
   * - DR-09
     - With one update register, updates alternating between two nodes of a
       bank cost a read and a write each, 500 counters per 1,000 cycles.
     - serious
     - Two update registers per bank. The throughput claim covers verify
       streams and update streams of at most two nodes per bank, and the rate
       for three nodes is stated.
     - bench runs ``workload`` (``hit_counters_per_kcycle``) and ``format``
       (three-node rate)
   * - DR-10
     - Past the MAC slab, two 25 um lanes offered about 1,280 east-west tracks
       on M4 and M6 for about 1,560 wires.
     - serious
     - Each lane is sized from its track count, about 31 um, so the band is
       about 93 um and the die about 280 by 370 um.
     - global route of the top with no overflow, congestion map in ``runs/``
   * - DR-11
     - A 127-input prefix popcount after the 240 ps SRAM read, or inside the
       update loop, missed the 1,058 ps budget at the slow corner.
     - serious
     - The rank count spans cycles 5 and 6 and the hit takes 10 cycles. The
       loop corrects a precomputed rank instead of counting again.
     - placed timing of ``koala_bank`` at the slow corner; bench figure
       ``hit_latency_cycles``
   * - DR-12
     - A repack of 16 minors a cycle with all three candidates needs about
       7,700 cells, not 5,000.
     - serious
     - The estimate is 7,700 at 16 and 5,100 at 8, and ``REPACK_WIDTH`` is
       set from the first synthesis.
     - first synthesis cell counts per unit (``runs/``)
   * - DR-13
     - The bank's flops alone take about 1,200 um2 as scan flops, so the
       planned area put the bank at 56% from the start.
     - minor
     - The bank is sized from its flops, about 126 by 138 um.
     - placement utilization of ``koala_bank``

Review of the specification
---------------------------

The specification changed the plan in five places: fetches wait for the
parent counter, one issue slot a cycle with a fixed seven-cycle bank answer,
a transition blocks only its node, INIT writes every node, and a child that
fails its check during an overflow is left alone. A reviewer who saw only the
requirements and the specification worked cases through it. Rows marked open
are not yet in the design and stand in the specification's open items.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - Dirty leaves in the writeback station whose parents were evicted each
       need their parent fetched and installed, but installs wait for a free
       victim buffer. The fill buffers fill and every miss hangs.
     - serious
     - Inclusion. Each bank way counts the children that walks looked up
       through it (the lookup operation) and that have not left (the unlink
       operation, sent when a victim buffer frees, a fetched node fails its
       check or an install finds no way), and a way with a count is never a
       victim. Every victim's parent update therefore hits or joins.
     - ``tests/review`` case ``incl`` (twelve installs that each evict a dirty
       leaf whose parent the setup tried to evict: no parent update misses);
       bench run ``evict``; bank unit test (child counts); message model
       (``without_inclusion`` deadlocks)
   * - DR-15
     - An overflow's touch of a cached child that is itself blocked joined and
       kept joining, so the overflow never ended and the child was never
       released.
     - serious
     - Touch is served whatever the hold count or block.
     - bank unit test (touch of a blocked way); bench run ``overflow``
   * - DR-16
     - ``seq_overflow_ok`` fell one and two cycles after the first overflow,
       so updates already in flight overflowed as well, three at once.
     - serious
     - Overflow permission is a bit on each update (``seq_overflow_ok``),
       given by the router to at most one update in flight while the overflow
       buffer is free. An update refused it joins and is replayed after
       release.
     - bench run ``overflow`` (two overflows in consecutive slots)
   * - DR-17
     - An install chose the way of a node whose update was still in cycles 4
       to 7, so the increment was lost or a later register write-back
       overwrote the installed line.
     - serious
     - Ways hit in cycles 4 to 7 are not victims. A victim in an update
       register is read from there, and the register is freed (PM-9).
     - bank unit test; bench run ``evict``
   * - DR-18
     - Update registers never drained while every slot read the data SRAMs,
       and a third node had no register and no defined answer.
     - serious
     - A register writes back in any cycle without a data read. A third node
       that cannot displace a register joins, blocked until a register frees.
     - bank unit test (three nodes); bench run ``format`` (three-node rate)
   * - DR-19
     - A verify one slot behind a zero-compressed insertion read its presence
       and rank from the old map and answered 0 after the update answered 1.
     - serious
     - Presence comes from the update register's current map, and the rank is
       corrected for insertions below the slot.
     - bank pipeline model; bench run ``format``
   * - DR-20
     - Sequential reads into a cold leaf queued about 130 requests on one
       entry against 5-bit join counts and no stated queue depth.
     - serious
     - The queue has 16 entries, and a west request goes only while the
       queue has a free entry for every west request that can still take
       one (12 free entries until the fix of RQ-1), so joins stay below 32.
     - bench run ``miss`` (stream into a cold node)
   * - DR-21
     - A dirty line written back and fetched again before the write reached
       memory came back stale and failed its check.
     - serious
     - The memory side keeps read-after-write order on one address, stated
       in the integration notes.
     - bench memory model (ordered); integration notes
   * - DR-22
     - An update answered {M, 6} to line D, then a sibling overflowed the leaf.
       The re-MAC fetched D before the channel's write of D landed, failed it,
       and the write then landed under a counter the leaf no longer gave.
     - serious
     - The channel completes every write whose counter was returned before
       it serves the engine's fetch of that line. The leaf overflow exchange
       hands each checked child to the channel on the writeback port with its
       old and new counters (``wb_reencrypt``, ``wb_old_counter``,
       ``wb_new_counter``), takes it back re-encrypted on the read-return
       port (``fill_reencrypt``, no credit) and MACs it under its new counter
       before its writeback.
     - ``tests/review`` cases ``re1`` and ``tr8`` (pass); bench run
       ``reencrypt`` (pass), whose channel model encrypts every line under its
       counter and reads every line of an overflowed leaf back as written
   * - DR-23
     - An overflow of a node of a small tree walked slots without a child and
       re-MACed other nodes of the tree, or lines past its end.
     - serious
     - Only slots below the next level's count are walked.
     - bench run ``overflow`` on a region whose level counts are not powers
       of 128
   * - DR-24
     - The specification had no floorplan, pin plan, clock plan, power grid or
       port budgets, and a bank's 1,274 ports cannot be wired through a 12 um
       channel.
     - serious
     - The floorplan places the banks' pin edges on the band, with the pins
       on M4 and M5 along the edge. The sections are derived in the
       specification from the first synthesis and placement.
     - placement and global route of the top
   * - DR-25
     - With west requests first, the sequencer's operations would never issue
       under a stream of hits.
     - minor
     - The sequencer's operations have priority, and every completion uses
       the issue slot.
     - bench run ``miss``
   * - DR-26
     - An install to bank 1 one slot after an install to bank 0 needed the one
       line bus at the same time.
     - minor
     - Installs are at least four slots apart.
     - bench run ``evict``
   * - DR-27
     - Writes with no strobes could mark a key valid with the key zero, and
       several register outcomes were unstated.
     - minor
     - A key is valid only once every byte of it has been written since the
       last core reset or INIT. Writes to read-only words, reads of ``CTRL``
       and the largest region are stated. A tree that overlaps the region is
       not refused, and a zero key is not refused either.
     - bench run ``axi``
   * - DR-28
     - The keys sit on scan chains, so shift mode on a running part shifts them
       out.
     - minor
     - Every key register, the AXI write data register among them, is kept off
       the chains and cleared while ``test_mode`` or ``scan_en`` is 1. Clearing
       on ``test_mode`` alone would leave a shift with ``scan_en`` only, and a
       capture from a shifted-in state under the real keys.
     - scan key check (``make scan-keys-mie``), which fails on the routed
       netlist of flow run 49, where the keys are on the chains, and passes
       on the placed netlist of flow run 55; it must be run again on the
       next routed top
   * - DR-29
     - ``axi_clk`` is a second pin, and no skew between the two clock pins is
       budgeted.
     - minor
     - None. The SoC balances the two clocks at the pins, as the plan states;
       the clock uncertainty covers the rest.
     - flat timing across both clocks
   * - DR-30
     - Nothing states that protected lines carry this engine's MAC, or that
       the channel checks it.
     - minor
     - The integration notes state the MAC format of protected lines.
     - integration notes
   * - DR-31
     - INIT of the largest region writes 67,637,279 nodes, about 0.68 s, which
       was unstated.
     - minor
     - The time is stated. A faster INIT was not added.
     - bench run ``axi`` (INIT on a small region)
   * - DR-32
     - Dirty children of an overflowing node, evicted during its re-MAC, waited
       in the writeback station for a parent update that joined the blocked
       node. The station filled and the re-MAC's own fetches could not return.
     - serious
     - The overflow takes over the node's children in the station: each is
       MACed under the new counter, written back, and its parent update is
       dropped, so the node's minor for it stays 0.
     - bench run ``overflow`` (a child in the writeback station)

Findings of the protocol models
-------------------------------

The Murphi models of ``doc/protocol_model.rst`` found these cases. Each has
its cycle-by-cycle counterexample there. Rows marked open are rules that the
RTL does not yet follow, or follows only in part.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PM-1
     - After a leaf overflow, the engine's re-MAC writeback of a protected
       line was overtaken by the channel's newer write of it, and the line
       then failed every check.
     - serious
     - The memory side applies every engine writeback of a protected line
       before any channel write of that line whose counter arrived after the
       writeback was sent. The leaf stays blocked until the exchange's last
       writeback has been sent, so every later counter of a child arrives
       after that child's writeback.
     - ``tests/review`` case ``tr8`` (the verify queued behind the overflow
       completes after every writeback); the channel's side is not covered
       (the message model fails with the rule left out)
   * - PM-2
     - A walk read its parent counter just before a station victim's parent
       update raised it; the victim left and the walk's fetch failed with
       nothing tampered.
     - serious
     - Stated in the specification; no directed test yet shows that the RTL
       follows it. A miss takes the line from the station when its pending entry is made,
       without a parent lookup (the sequencer checks the station before every
       fetch).
     - message model; bench run ``evict``
   * - PM-3
     - A line answered from the station left two trusted copies.
     - serious
     - Settled in the specification (*Station copies*). The engine takes the
       line only after the victim's parent update is done, so no update is in
       flight to discard. It keeps the station's copy, writes the older copy
       of an address first, and memory ends with the newer copy. The message
       model gives the copy up instead.
     - ``tests/review`` case ``pm3`` (a line taken from the station, updated
       and evicted again while its first copy waits for a credit, reads back
       from memory with its newest counter); message model
       (``without_station_gives_line_up``)
   * - PM-4
     - A station victim's parent missed, and the parent's install waited for
       station room that waited on that parent. Clean-way installs first did
       not help.
     - serious
     - Fixed by inclusion, as DR-14, so a victim never waits for an install.
       The message model keeps the earlier fill-buffer rule as an alternative
       that also passes.
     - message model (``without_inclusion`` deadlocks,
       ``fill_never_waits_instead`` passes); ``tests/review`` case ``incl``
   * - PM-5
     - A miss answered after the install was issued was left out of the first
       replay's count when that replay went before the install's answer.
     - serious
     - Stated in the specification; no directed test yet shows that the RTL
       follows it. The first replay waits for the install's answer.
     - pipeline model; bench run ``miss``
   * - PM-6
     - A request in cycle 3 in the same cycle as a blocking update's cycle 7
       slipped through and read during the repack.
     - serious
     - Stated in the specification; no directed test yet shows that the RTL
       follows it. Joins for a new block include the request in cycle 3.
     - pipeline model; bank unit test
   * - PM-7
     - A replay turned into a join by a block, or by a missing register or
       overflow permission, did not break the round, and a later replay
       overtook it.
     - serious
     - Stated in the specification; no directed test yet shows that the RTL
       follows it. Every replay answered join breaks its round.
     - pipeline model; bank unit test
   * - PM-8
     - Two updates and a verify of the first node on consecutive slots: the
       verify answered the old counter, or found no line.
     - serious
     - Stated in the specification; no directed test yet shows that the RTL
       follows it. A clean register is not displaced while a request to its node is in
       cycles 3 to 7.
     - pipeline model; bench run ``format``
   * - PM-9
     - With ways in update registers never victims, an install could wait for
       ever when no further update came to the bank.
     - serious
     - Settled in the specification. No register keeps its way from being a
       victim: a way in an update register is evicted like any other, its line
       is read from the register, and the register is freed. Only ways in
       cycles 4 to 7 are kept (DR-17).
     - bank unit test (an install into a set whose other ways are held
       replaces the way in an update register); pipeline model
       (``without_clean_register_no_pin``)
   * - PM-10
     - With inclusion, two middle nodes fill both ways, and each counts a
       leaf that was looked up through it and is checked or being fetched.
       Neither leaf's install finds a victim, and neither count ends.
     - serious
     - An install that finds no way gives its line and its parent's count
       back and looks the parent up again.
     - message model (``without_refused_install_drops`` deadlocks); bank
       unit test (child counts); bench run ``evict``

Second review of the plan
-------------------------

A second reading of the plan and the requirements, with nothing run, gave
five cases. Each held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A leaf overflow gives 127 data lines new counters, but their data stays
       encrypted under the old ones, so the channel decrypts garbage although
       every MAC matches.
     - serious
     - The leaf overflow exchange hands each child that passes its check
       under the old counter to the channel with its old and new counters,
       and MACs the re-encrypted line that the channel returns under the new
       counter before it writes it back. A child that fails its check is
       neither handed off nor written back.
     - ``tests/review`` cases ``tr8`` and ``re1`` (pass); bench run
       ``reencrypt`` (pass), which writes 32 lines of one leaf under a keyed
       stand-in cipher, overflows the leaf twice and reads every line back as
       the plaintext written
   * - SR-2
     - Dirty victims whose parents were evicted fill the writeback station,
       each parent install evicts another, and the engine hangs.
     - serious
     - Fixed by inclusion, as DR-14 and PM-4.
     - ``tests/review`` case ``incl``; bench run ``evict``
   * - SR-3
     - A channel write of line X still in flight when a sibling overflows the
       leaf: the re-MAC checks the old X under the new counter and fails it,
       and the write then lands under a counter the leaf no longer gives.
     - serious
     - As DR-22 and PM-1. The channel completes a write whose counter was
       returned before it serves the exchange's fetch of the line, so the
       exchange checks and re-encrypts the written line. A write whose update
       arrives during the exchange waits for the release and is applied after
       the exchange's writeback, and a channel read that is open when the
       memory side applies that writeback is done again.
     - ``tests/review`` case ``re1`` (the write before the overflow is
       checked and handed off); the channel's rules are not covered (the
       message model fails with the rule left out)
   * - SR-4
     - The first overflow checks data lines that were never written, and a
       failed child check had no defined outcome.
     - serious
     - A child that fails its check is neither re-MACed nor written back, and
       the overflow goes on.
     - bench run ``overflow`` (children never written fail and stay failing)
   * - SR-5
     - A verify one cycle behind an overflowing update passed the hold check
       before the block existed and answered the new counter.
     - serious
     - Requests to the node that are younger than the blocking update are
       answered join and replayed after the block.
     - bank unit test (younger requests behind transitions and overflows)

Review of the resized top
-------------------------

The top's sequencer and stations were resized from what can be outstanding
(``doc/spec.rst``, *Sequencer and station sizes*). A review that saw only the
requirements and a one-page statement of that change worked eleven cases
through it. Each case was then checked against the specification and the
RTL, and where it could happen, a directed case in ``tests/review/`` drives
it from the ports. The rules that fixed them are in the specification
(*Sequencer and station sizes*), and every case in ``tests/review`` now
passes. TR-12 to TR-14 were found by reading the RTL while those fixes were
made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR-1
     - A walk's installs evict two dirty leaves whose parents miss, so both
       victim buffers are held. The next install and the parents' installs
       each need a free victim buffer, and the victims wait for exactly those
       installs.
     - serious
     - An ordinary install leaves a victim buffer free while a victim may
       wait for an install. Only an urgent install (the parent of a waiting
       victim, or a node that its walk waits for) or an install from the
       station takes the last one. With inclusion no victim waits for an
       install (TR-12).
     - ``tests/review`` case ``tr1`` (passes). Under inclusion the dirty
       leaves keep their parents and level 2 node 0 cached, so the walk
       installs only level 1 node 0 and its victim's parent is cached. The
       case no longer reaches the failing case, which inclusion rules out.
   * - TR-2
     - Two cold walks leave two free entries in the pending table. The
       victims of their installs need three free entries for their parent
       updates, and the walks' next installs wait for a victim buffer.
     - serious
     - Walk lookups leave one entry free, which only the parent update of a
       victim takes, so a victim's update needs one entry instead of three.
       An urgent lookup may go without a reserved entry and takes none when it
       misses.
     - ``tests/review`` cases ``tr2`` and ``tr2_incl`` (both pass). Under
       inclusion ``tr2`` no longer reaches the failing case, since level 1
       nodes 1, 3, 5 and 7 keep level 2 node 0 and level 3 node 0 cached, so
       each walk takes two entries and evicts none of the dirty leaves. It is
       kept as a case of two cold walks beside dirty leaves. ``tr2_incl``
       uses the tree of ``tr20`` and starts a four-level walk from level 3
       node 1 and a two-level walk under level 1 node 9 back to back, beside
       23 dirty leaves that fill the six sets the walks install into. The
       walks hold five entries and leave one free, no reserving lookup is
       sent with fewer than two entries free beyond the reservations, and the
       parent update of the first install's victim is sent with the last
       free entry. All six installs evict dirty leaves, no parent update
       misses, both leaves complete with the reference model's counters
       within 670 cycles (``make review``), and every dirty leaf reads back
       with counter 1. The
       case's checks fail when only the far walk is sent, and on a copy of
       the sequencer whose lookups may take the last free entry.
   * - TR-3
     - A second update refused during a re-MAC would find no free entry.
     - moderate
     - None needed. A refused west update waits in the request queue, and a
       refused victim update uses the entry that it reserved.
     - ``tests/review`` cases ``tr3`` and ``tr3_incl`` (both pass). Under
       inclusion the cached leaves of ``tr3`` keep level 2 node 0 and level 3
       node 0 cached, so its cold walk holds two entries, not four, and three
       are free when the updates of leaves 130 and 260 are sent. It is
       kept as a case of two west refusals during an exchange.
       ``tr3_incl`` uses the tree of ``tr20``. The exchange of leaf 16 holds
       one entry and a four-level walk from level 3 node 1 holds four. The
       update of leaf 130 is then refused with one entry free and waits in
       the request queue without an entry. The walk's first install evicts
       dirty leaf 468, whose parent update would overflow level 1 node 3. That
       update is sent with the last free entry, refused, and takes the entry
       that it reserved, so all six entries are held. After the release both
       overflows run in turn, every request completes with the reference
       model's counters, and leaf 468 and a sibling read back under the
       node's new counter. The case's checks fail when leaf 16 does not
       overflow, and on a copy of the sequencer whose victim updates reserve
       no entry.
   * - TR-4
     - The overflow permit checks for two free entries but reserves none,
       and an allocation with no free entry is dropped without notice.
     - serious
     - The overflowed node takes an entry only on the terms of a west miss,
       and the permit no longer counts entries. Without an entry the re-MAC
       sends the release itself, then a first replay with one join that mends
       the round broken by retried lookups. Every allocation is backed.
     - ``tests/review`` case ``tr4`` (overflow while a cold walk holds the
       table, passes), bench run ``overflow``. Under inclusion the cold walk
       holds two entries, not four, as in ``tr3``. Four entries stay free,
       which is still not enough for a west miss, so the overflowed leaf
       still runs without an entry.
   * - TR-5
     - With four fetches out and both fill buffers holding re-MACed children
       that wait for the writeback port, a walk's fetch finds the fetch queue
       full and retries the station lookup every two cycles. A writeback
       waits while a lookup is open, so the port never opens.
     - serious
     - The fetch waits in its decide step, without a new lookup, until the
       queue has room.
     - ``tests/review`` case ``tr5`` (passes)
   * - TR-6
     - A dirty child evicted before its slot is visited would be checked
       against the old counter and fail on untampered data.
     - serious
     - None needed. Cached children are touched first, and an evicted child
       keeps its parent update in its victim buffer until release.
     - ``tests/review`` case ``tr6`` (passes)
   * - TR-7
     - A leaf fetched on its miss would wait in a fill buffer for its parent's
       counter and block the parent's return.
     - serious
     - None needed. A fetch is issued only once its parent's counter is
       known.
     - ``tests/review`` case ``tr7`` (passes)
   * - TR-8
     - Fetching the children of a leaf overflow one at a time takes longer
       than the specification's 2,300 cycles.
     - moderate
     - The pass under the new counter follows the check pass without waiting
       for its result: 2,346 cycles at a read latency of 24 and 2,382 at 60
       (2,924 and 2,960 before). At 200 the fetch credits limit it (6,676).
       The leaf overflow exchange then replaced this re-MAC for leaves, and
       its time follows the interface document's *Leaf overflow exchange*.
     - ``tests/review`` case ``tr8`` (3,921 cycles at a read latency of 60
       and a return latency of 10, within the case's limit of 4,117 cycles;
       passes), run with ``+fill_latency=60 +return_latency=10`` at commits
       a13b717 and 15259b4
   * - TR-9
     - The top's own logic is 44,495 cells against the specification's
       24,000 and the sign-off limit of 36,000.
     - moderate
     - Open, in ``signoff/pending``.
     - flow run 28
   * - TR-10
     - The worst placed path started at ``test_mode``, which is constant in
       func, and hid the real worst path.
     - minor
     - The flow holds ``test_mode`` at 0 by case analysis. The placed worst
       slack is -335 ps (open).
     - flow runs 27 and 28
   * - TR-11
     - The bank port table named ``req_overflow_ok``, which the bank does not
       have.
     - minor
     - The table gives ``seq_overflow_ok`` and its timing.
     - ``doc/spec.rst``
   * - TR-12
     - A dirty victim whose parent and grandparent both miss waits for a walk
       that installs two or more nodes. Each install can evict a further dirty
       line whose parent misses, and that walk needs entries beyond the one
       kept for victims, which walks blocked on the victim buffers can hold.
     - serious
     - Fixed by inclusion: a victim's parent is cached, so no victim waits
       for a walk or an install.
     - ``tests/review`` cases ``tr16`` and ``incl``
   * - TR-13
     - Two fetches that both find their lines in the station pin both victim
       buffers, and neither install finds a free buffer.
     - serious
     - A fetch takes a line from the station only from a victim whose parent
       update is done and while a buffer is free for the install. Otherwise
       it looks again at the next retry tick.
     - ``tests/review`` case ``tr13`` (two lines asked for while both wait in
       the station: the buffers are never pinned together, and both complete)
   * - TR-14
     - Children evicted during a re-MAC fill both victim buffers while they
       wait for the release, checked lines that wait to be installed hold both
       fill buffers, and the re-MAC waits for a read return.
     - serious
     - A checked line that may not be installed gives its fill buffer back
       while the re-MAC or an urgent fetch waits, and is fetched again.
     - ``tests/review`` case ``tr14`` (two children evicted and two walks
       started during a re-MAC: all complete and the re-MAC ends)

Review of the deadlock rules and the moved MAC slab
---------------------------------------------------

The rules above and the top floorplan with the MAC slab at the band's west
end were reviewed again from the requirements and the specification alone.
The findings below were worked out by hand, and directed cases in
``tests/review`` then reproduced TR-15, TR-16, TR-18 and TR-20.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR-15
     - Two ordinary installs issue four cycles apart while the station is
       empty, so the second may take the last victim buffer. Both evict dirty
       leaves whose L1 parents miss, and the parents' urgent installs wait for
       a buffer that only those victims free.
     - serious
     - Fixed by inclusion: the parents of the dirty leaves stay cached, so
       both victims' parent updates hit and neither waits for an install.
     - ``tests/review`` case ``tr15`` (passes)
   * - TR-16
     - TR-12 is reachable: a victim waits for its L1 parent while the L2
       node also misses, and the L2 node's urgent install takes the last
       buffer and evicts a second dirty victim. With two walks holding five
       entries, the L2 node's urgent lookup misses, takes no entry and is
       never fetched.
     - serious
     - Fixed by inclusion, which counts every child in the cache, in the
       station or checked and waiting, not only dirty ones, since a clean
       child can become dirty after its parent was evicted.
     - ``tests/review`` case ``tr16`` (passes)
   * - TR-17
     - A stream of verifies to one cold leaf fills the 16-entry request queue
       (5 waiting and 11 answers), and the walk's parent lookups at L2 and L3
       need two more queue entries.
     - serious
     - Not a fault in the engine. Walk lookups are elements of their pending
       entries and victims' parent updates elements of their victim buffers,
       so neither takes a request queue entry, as the specification states
       (*Sequencer and station sizes*).
     - ``tests/review`` case ``tr17`` (passes)
   * - TR-18
     - A walk's parent counter is read once. A sibling's parent update, or an
       overflow of the parent while the checked line gave its fill buffer
       back, changes the counter before a fetch or refetch, so an untampered
       line fails its check and its requests complete with ``ctr_fail``.
     - serious
     - A line that its parent's overflow marked dirty after its fetch walks
       again when it gives its fill buffer back, instead of being fetched
       again under the counter that it was checked under. Its lookup joins the
       blocked parent and its fetch reads the line that the re-MAC wrote. A
       sibling's parent update changes only the sibling's counter, which a
       pending copy of that sibling takes while it waits for its fetch.
     - ``tests/review`` case ``tr18`` (a leaf that waits for a victim buffer
       after its check when its level 1 parent overflows is marked dirty,
       gives its fill buffer back to the re-MAC, walks again and is fetched
       after the re-MAC wrote it, and its verify completes without
       ``ctr_fail``)
   * - TR-19
     - A dirty child evicted during its parent's re-MAC sends a parent update
       that joins the blocked parent. The re-MAC then MACs the child in the
       station and drops the update, so the join is never replayed and the
       parent's hold count stays above zero for good.
     - moderate
     - Not a fault in the engine. The re-MAC drops only the update's result,
       while its join stays in the parent's queue and is replayed after the
       release, which brings the hold count back to zero.
     - ``tests/review`` case ``tr19`` (passes; it evicts the parent's last
       cached child first, then shows that the parent is evicted and fetched
       again)
   * - TR-20
     - During a four-level walk a second leaf miss finds two free entries and
       is refused by the rule of more than four free, so misses queue and
       ``req_ready`` falls for hits too.
     - minor
     - A leaf miss also takes an entry while more than one is free and no
       other entry can still need a new one. That shallow leaf looks its parent
       up without a reservation until the margin allows one. With inclusion a
       four-level walk means that nothing below its level 3 node is cached,
       so in a tree with one level 3 node the second leaf's parent misses as
       well and is fetched after the first walk's ancestors. A cached parent
       beside a four-level walk needs a second level 3 node, which a region
       of more than 2^28 lines has.
     - ``tests/review`` cases ``shallow`` (the second leaf takes an entry and
       never waits in the request queue) and ``tr20`` (in a region of 2^28 +
       128 lines, a leaf under cached level 1 node 3 takes an entry beside a
       walk from level 3 node 1 and is fetched before that walk's leaf). INIT
       of that region writes 2,113,669 nodes, about 23 million cycles, so the
       case moves INIT's write address past the nodes that it never uses.
   * - TR-21
     - The 147.96 um slab reaches past the seam of the west bank pair, so it
       lies under both west banks' pin edges, and the lanes beside it carry
       the line bus twice besides the west banks' ports, about 2,730 wires or
       61% of their tracks, not the third that the specification derived.
     - moderate
     - The derivation in the specification now counts the lanes. A global
       route on the partition abstracts decides the band.
     - flow runs 40 and 42
   * - TR-22
     - The clock pins sit in a lane that holds no cells, so about 149 um of
       unbuffered wire (about 82 ps) comes before the root buffer, with a slow
       slew at the slow corner.
     - minor
     - Open. Place a fixed input buffer at each clock pin, and count the run
       in the insertion budget.
     - flat clock latency of flow run 42

Findings while adding inclusion
-------------------------------

The message model's case of inclusion is PM-10 above. IN-1 was found by
reasoning about the bank's sets. It has no directed case, since it needs a
region of more than 256 level 1 nodes and traffic that the engine does not make
by itself.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IN-1
     - With more than 256 level 1 nodes, four nodes of levels 1 to 3 can share
       a set and all count cached children. Every install into that set is
       refused until one of those children is evicted, which only an install
       into the child's own set does, so a request whose node maps there waits
       for other traffic.
     - moderate
     - Fixed in release 1.3. The engine purges a node of such a set, and
       evicts the node's cached children itself (see *Review of the IN-1
       fix* below).
     - ``tests/in1`` (``make in1``): request 5 completes within the
       interface's bound of 3,621 cycles
   * - IN-2
     - The specification answered a refused overflow *join* with
       ``rsp_event`` 2, while the bank answers it *join* with ``rsp_event``
       0, since the event is set only for an update that is served. Found by
       the cases ``tr3_incl`` and ``tr2_incl``, which had to read the refusal
       inside the bank.
     - minor
     - The specification now gives ``rsp_event`` 0. The sequencer reads
       only *join* from such a response, so the function is unchanged.
     - ``tests/review`` case ``tr3_incl`` (refusals during a leaf exchange
       complete with the reference model's counters)
   * - IN-3
     - A transition of leaf 190 takes hold entry 2 of bank 2 while the
       update of leaf 186, itself one update from a transition, waits for a
       register in entry 1. Two verifies join the block of leaf 190, and the
       release of leaf 186 falls between the two replays of their round, so
       the second completes 46 cycles after the transition, beyond the
       specification's 45 (review case ``join46``).
     - minor
     - Settled in the specification, section "Bank partition ports", with
       the RTL unchanged. The request in place k of a transition's round
       completes at most R + (k - 1) + 2D cycles after the transition. D
       counts the other operations that the sequencer issues before its
       replay, and R is the earlier of 45 cycles from the bank's report and
       J + 40 from the restart timer, J being the first joined request's
       cycle. Here R is 41 and D is 2, so the bound is 46. The report is
       lost for a first request that joins 20 cycles after the transition,
       which then completes after 60 cycles, and when another bank reports in
       the same cycle. No bound holds while a re-MAC holds the overflow
       permit.
     - ``tests/review`` cases ``join46`` (46 against 46) and ``join_queue``
       (every offset, and 16 joined verifies at their bounds of 45 to 60);
       bench run ``format``
   * - IN-4
     - The sequencer takes one block-end report a cycle, that of the
       highest-numbered bank, and drops a lower bank's report of the same
       cycle. It also drops a report for a node that has no pending entry
       yet. A dropped report leaves the node's queue to the 15-cycle restart
       timer, so a verify that joins a transition 20 cycles after it
       completes after 60 cycles with no other traffic. Found while settling
       IN-3, the first from the RTL and the second by the case
       ``join_queue``.
     - minor
     - Open. Stated in the specification with the bound that then holds. A
       fix needs a report queue, or a report for a node whose first request
       joins late.
     - ``tests/review`` case ``join_queue`` (a late join); two banks that
       report in one cycle are not covered
   * - IN-5
     - The bank treats a touch as a verify (``koala_bank.sv`` at the way's
       hold check), so a touch that reaches a held or blocked way is answered
       join, as section "Holds and blocks" of the specification says, and
       unlike DR-15's resolution, by which a touch is served whatever the
       hold count or block. A joined touch keeps one of the sequencer's two
       touch slots until it is served, and a child whose round is broken is
       released only under the overflow permit, which waits for the re-MAC
       to end. With two cached children of an overflowing node in that state
       and a third child still to touch, the re-MAC cannot end. Found by
       reading the RTL while the specification and interface were
       brought into agreement, and shown by the case ``in5_touch``: the
       re-MAC of level 1 node 1 stopped at slot 114 with both touch slots
       held by the joined touches of leaves 240 and 241, and had not ended
       20,000 cycles after the overflow.
     - serious
     - Fixed in the bank. A touch is never answered join, so it is served
       whatever the way's hold count or block, as DR-15 and the protocol
       model have it, and section "Holds and blocks" of the specification now
       names only verifies and updates. A replayed touch still lowers the
       hold count when served. The bank's unit bench no longer checks a
       touch against the node's request order.
     - ``tests/review`` case ``in5_touch`` (passes); the protocol model's
       ``without_touch_never_joins`` configuration deadlocks without the
       rule

Review of the second physical pass
----------------------------------

The scan chain order, the bank's clock pin at the east end of its edge, the
top's denser power mesh with the bump pad model, and the clock leaf split
were reviewed from the requirements and a description of the changes alone.
The findings were worked out by reasoning; none has been reproduced by a run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The RTL ties ``scan_out`` to 0 while the layout drives it from the
       last flop of each chain, so an output comparison fails whenever that
       flop holds 1.
     - serious
     - Not a fault here: ``scan_out`` is listed under ``[[inserted]]`` and is
       not compared, and the AXI chain has its own ports (``scan_in[8]``,
       ``scan_out[8]``).
     - equiv of the top's sign-off run on flow run 49, which passes with
       the scan outputs not compared
   * - R3-2
     - A chain link from one partition's ``scan_out`` to the next
       partition's first flop is short and can miss hold at FF by up to the
       flat skew between the partitions.
     - moderate
     - Open. Measure shift-mode hold flat at FF; add lockup latches or hold
       buffers on the links that miss.
     - flat timing in shift mode at FF on flow runs 49, 50 and 29: the 40
       worst hold paths are functional paths into ``u_mac`` and one into
       ``u_bank3`` (-28.1 ps worst), and the chain links among them meet by
       6.3 ps or more; the other links were not listed
   * - R3-3
     - Test control is not stated: clock-gate test enables, the AXI clock
       during shift, SRAM bypass, and ``test_mode`` timed through the reset
       bypass at the functional clock.
     - moderate
     - Partly not a fault: the gates' test enable is ``scan_en``, ``axi_clk``
       is its own port, and the flow false-paths ``test_mode``, which
       sign-off holds by case analysis in each mode. Coverage around the
       SRAMs is not measured (no ATPG is run).
     - scan shift simulation of every chain (flow run 42)
   * - R3-4
     - One early offset per partition clock pin, taken at the slow corner,
       drifts at FF because the top's chain is mostly cell delay and the
       bank's tree is partly wire and SRAM load.
     - moderate
     - Open. Compare the insertion delays of each partition's views per
       corner and the flat skew at FF; build the chains to match at both
       corners if they differ.
     - flat clock latency on flow run 49: ``u_bank3``'s flops start 65.9 ps
       after ``u_bank0``'s at SS and 45.2 ps after them at FF, so the offsets
       drift between the corners as described
   * - R3-5
     - A sink moved off its leaf after the tree arrives later by the chain's
       delay, which spends skew and hold margin against its former
       siblings.
     - moderate
     - Open. Measure the moved sinks' arrivals flat; prefer a smaller sink
       cluster diameter for the tree if they stand out (15 pins moved in
       flow run 49, 14 of them AXI registers).
     - not measured: the flat run of flow run 49 reports groups, not the
       moved sinks
   * - R3-6
     - The IR result rests on bumps every 40 um and a 16 um pad spreading the
       current over the straps, which a coarser bump map would not give; no
       electromigration check at the via stacks or the SRAM supply pins.
     - serious
     - Open. The 40 um bump pitch is the plan's; the integration notes state
       the pitch and pad that the analysis assumes, and the SoC's bump map
       must confirm them. A run with one source per bump and a current
       density check of the via stacks remain to be done.
     - sign-off IR of the top on flow run 49 passes with sources on each
       bump's pad; the bump map and the current density check remain
   * - R3-7
     - Only the banks' power is stated for the grid; the MAC partition and
       the top's own cells, and scan shift activity, are not analysed.
     - moderate
     - Partly open: sign-off's IR check takes every instance's power from the
       workload (202.2 mW in all in flow run 49), but shift-mode IR is not
       analysed.
     - sign-off IR on flow run 49, which passes; shift mode not run

Review of the leaf overflow exchange
------------------------------------

The leaf overflow exchange was reviewed from the requirements, the plan and a
one-page statement of the exchange before its RTL was written. Each finding
was then checked against the specification and the RTL. The specification
was fixed where a finding held. ``tests/review`` drives the exchange from the
ports in cases ``tr8`` and ``re1``, and runs other traffic beside it in cases
``tr3`` to ``tr5``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RE-1
     - A child's counter {M, k} answered just before the overflowing update
       waits in the response merge, and the exchange's fetch of that child
       leaves first. The memory side serves the line under {M, k - 1}, the
       check fails, and the channel's write under {M, k} is lost.
     - serious
     - Not a fault. The response merge has no queue, so every bank answer
       leaves ``ctr_*`` two cycles after its bank response, and requests to
       one node complete in arrival order. The first fetch of the exchange
       waits for the overflow copy, several cycles after the overflowing
       update's own answer. The interface document now states this order.
     - ``tests/review`` cases ``re1`` (the updated child is the first
       fetch) and ``tr8``, which check that the first child fetch follows
       the answers (pass)
   * - RE-2
     - A channel that completes its operations in order holds a write of
       child c behind a read that misses, while the memory side holds the
       exchange's fetch of c behind that write, and the read's fetch return
       waits behind the fetch of c.
     - serious
     - The rule that orders a channel write before the engine's fetch now
       says that the write is completed without waiting for a completion, a
       fetch return or a read-return credit, in the interface document and
       the integration notes.
     - not covered; a rule of the channel, which the bench's channel model
       keeps because it writes at once
   * - RE-3
     - A second overflow during a long exchange keeps a copy or its victims
       in the writeback station, installs wait for victim buffers, checked
       lines hold both fill buffers, and the exchange's next read return
       finds no buffer.
     - serious
     - Not a fault. The overflow copy has its own buffer, and an update that
       would overflow while the token is taken is refused and answered
       *join*, so it rebases nothing and takes no copy. Victims whose parent
       update is refused wait in the victim buffers, and a checked line that
       waits for a victim buffer gives its fill buffer back while the
       exchange waits for a read return. The interface document now states
       this outcome.
     - ``tests/review`` cases ``tr3`` (two overflows refused during a leaf
       exchange, and a cold walk beside it), ``tr3_incl`` (a victim whose
       parent update is refused during a leaf exchange waits in its buffer),
       ``tr5`` (victims and cold walks during a leaf exchange) and ``tr18``
       (a checked line gives its buffer back during a re-MAC), which pass
   * - RE-4
     - A hand-off is never written, so a memory side that returns a
       writeback credit when the line is written never returns it, and after
       four hand-offs every writeback stops.
     - moderate
     - The interface document now requires the credit of a hand-off to be
       returned once the hand-off is taken, as for a writeback.
     - ``tests/review`` cases ``tr8`` and ``re1`` and the bench, whose
       channel models return hand-off credits like writeback credits
   * - RE-5
     - Four fetches of the exchange ahead of a miss of another node make
       that miss wait for four child periods instead of its read latency.
     - minor
     - Kept, and the interface document gives the added wait. The same four
       fetches keep the exchange at its buffer pace up to a read latency of
       four child periods. Two fetches ahead would raise the time of 127
       children at a read latency of 200 from the 6,747 cycles that ``tr8``
       measures (``+fill_latency=200 +return_latency=20``, commits a13b717 and 15259b4)
       to about 13,200 by the specification's formula, while four
       delay a miss only where its read latency is below four child
       periods.
     - not measured
   * - RE-6
     - The rule for channel reads says a writeback "falls" while a read is
       open, and no rule orders a read that opens after an engine writeback
       was sent. A read served ahead of the queued writeback returns the old
       line, which fails under {M + 1, 0}.
     - minor
     - The memory side applies every engine writeback of a protected line
       before any channel read of the line that opens after the writeback
       was sent, and a read is done again when the memory side applies the
       writeback while the read is open.
     - not covered; a rule of the channel
   * - RE-7
     - The hand-off adds 130 pins where 2 would do, since
       ``wb_data[63:0]`` can carry the old counter and the channel can form
       the new one with an increment.
     - minor
     - Kept. The hand-off gives the channel both counters, so it
       re-encrypts from one given counter to another as it encrypts under
       ``ctr_value``, and needs to know neither the split of a counter into
       major and minor nor what an overflow does. The 1,300 east pins fit the
       edge. The whole exchange adds 404 cells to the top's own logic, 46,607
       against 46,203, with 128 counter flops among them (``make -f
       flow/flow.mk mie-synth`` at commits 041895f, with the fix of TR-18,
       and 2154bc6).
     - ``flow/koala_mie/koala_mie.sdc`` constrains the new ports, and
       ``signoff run signoff/koala_mie.early.toml --early`` on that
       synthesized netlist passes its sdc, constrained and exceptions checks

Review of the IN-1 fix
----------------------

The IN-1 fix (the document *IN-1 fix: the engine purges a node that blocks a
set*) was reviewed from the requirements, the specification and that
statement alone, before the change was applied to any database. The
findings below are the review's cases as given; none has yet been
reproduced in a simulation or the message model at the time of the review.
The statement and the patch were then revised for every finding, as the
paragraph after the table says, and the revised change is in the RTL of
release 1.3. The directed case of IN-1 itself is ``tests/in1``
(``make in1``), which stalls on release 1.2's RTL and completes on release
1.3's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FX-1
     - Region of 2^24 lines. Bank 3, set 34 holds level 2 node 5 (N) and
       level 1 nodes 204, 460 and 716, each counting a cached child. A read
       of leaf 139 is refused there and names N, whose purge starts. A read
       of leaf 82,059, whose parent is level 1 node 641 (slot 1 of N, in
       bank 2, set 49), is refused in set 34 too and starts no purge. The
       purge evicts node 641, which answers "counts children", enters it,
       finds the leaf not cached, and evicts node 641 again, which answers
       the same while the second walk holds the count: the purge never ends
       and no other set can be purged.
     - critical
     - Applied. Enter a counting child at most once and pass it over on a
       second such answer; purge no node that is an ancestor of any pending
       node, not only of the refused one.
     - not covered
   * - FX-2
     - Region of 2^24 lines. Bank 0, set 32 holds level 1 nodes 199, 455,
       711 and 967, cached with no child. Four reads to leaves 25,472,
       58,240, 91,008 and 123,776 (128 times each node), all mapping to the
       same set, each raise their own parent's count by their walk. Every
       install is refused, each purge of another parent finds no cached
       child and ends, and the counts held by the walks never fall unless
       one install lands in another walk's unlink-to-lookup gap.
     - critical
     - Applied. A refused node unlinks its parent and does not look it up again
       while its set stays full; it waits for an install into the set or the
       end of a purge, and the oldest refused node of the set enters first.
     - not covered
   * - FX-3
     - A purge's evicted dirty child updates the named node and can overflow
       it or start a format transition. A level 1 node with 32 nonzero
       minors whose one cached child, in slot 127, takes minor 255 is blocked
       through a re-MAC of its 127 other children: about 8,470 cycles at a
       200-cycle read latency against the stated 3,060 + 6F (4,260). A level
       2 purge can cause up to 129 re-MACs, about 4.8 million cycles in the
       statement's worst case. The statement's port section leaves out the
       re-MAC's fetches and writebacks and the change in OVERFLOW_COUNT,
       TRANSITION_COUNT and MISS_COUNT.
     - moderate
     - Applied. Add the re-MACs and transition blocks to the bound and the
       worst case, and list their effects at the ports and registers.
     - not covered
   * - FX-4
     - Leaf 1,493,248 (region of at least 191,135,872 lines) has its level
       1, 2 and 3 ancestors (11,666, 91 and 0) all in bank 1, set 53, so "any
       set holds at most two ancestors of a node" is false. What holds, over
       every node index, is that the set a node installs into holds at most
       two of its ancestors, so at least two of the four ways may be purged.
     - minor
     - Applied. Reword the claim in the statement and the specification, and
       make ``eco/in1_set_sharing.py`` check the reworded claim.
     - not covered
   * - FX-5
     - A uniform level 1 node whose evicted dirty leaf has minor 7 takes a
       transition, which blocks it for 20 cycles, so "the purge makes no
       block" is false, and the bound's independence of IN-4 is not shown.
       The specification's wait for an update register ends only with other
       traffic, which the statement treats as a wait that ends by itself.
     - minor
     - Applied. Reword the claim; bound these blocks by the restart timer or
       state IN-4 as a condition of the bound; settle the update-register
       wait.
     - not covered
   * - FX-6
     - A stream of hits every 4 cycles to one cached child keeps it in
       cycles 4 to 7 at every 16-cycle retry tick, so every evict is refused
       and the purge stalls while the stream lasts.
     - minor
     - Applied. Retry a refusal for cycles 4 to 7 at the next free slot, or
       hold new requests to that way briefly.
     - not covered
   * - FX-7
     - The statement's bank port table leaves out ``rsp_event`` 3 for a
       clean evict, which the sequencer needs to unlink, and the top-port
       text leaves out the refused node's fetch in every round (about 1,300
       fetches of one line during a level 2 purge at a 200-cycle read
       latency).
     - minor
     - Applied. Add both to the tables.
     - not covered

The review found these sound: every level 3 node maps to its own set and
none to the root's; a region of at most 256 level 1 nodes never fills a set
with counting nodes; an evict runs only at a count of 0, and the count
covers cached nodes, station copies and walks; the empty router slot after
an evict and the refusal in cycles 4 to 7 close the lookup and unlink races;
victim spacing, the station and the update registers; a second refusal
during a purge, a MAC failure, a core reset during a purge and an AXI reset
alone; and the hit path's 10 cycles. The directed case ``tests/in1`` also
found that the fault needs 604 level 1 nodes at least (the root's set) and
four nodes of levels 1 to 3 first share a set at 659, not at 257 as the
specification's limit of 256 might suggest.

The revised statement and ``eco/in1.patch`` settle the findings as follows,
each checked on a copy of the repository with the patch applied, with
directed cases from the top's ports that are not yet in ``tests/``:

- FX-1: the purge enters a counting child at most once and never purges a
  node above a pending node that is not parked. The case of the finding
  (leaves 82,059 and 139 read together) hung on the first patch (node 641
  answered "counts children" 17 times, no completion in 30,000 cycles) and
  completes after 2,242 and 2,158 cycles on the revised one.
- FX-2: a refused install that names a way parks its node, and parked nodes
  go on one at a time, oldest first, while no purge runs. The finding's case
  did not stall on the first patch at a read latency of 24 or 200 cycles,
  so the livelock was not reproduced; all four requests complete on the
  revised patch.
- FX-3 and FX-5: the bound now counts re-MACs, transition blocks,
  update-register waits and a lost block-end report (IN-4) for each evicted
  dirty line, and the port text lists their fetches, writebacks and counter
  registers. No case makes a purge overflow a node.
- FX-4: the claim now reads that the set a node installs into holds at most
  two of its ancestors and at most one level 3 node, two ways in all, and
  ``eco/in1_set_sharing.py`` checks that claim (and fails with
  ``--level-step 0``).
- FX-6: an evict refused only in cycles 4 to 7 is sent again after a quiet
  window in which the sequencer's queue-full signal holds the west requests.
  With a verify of one leaf every 4 cycles beside the IN-1 case, the first
  patch never completed request 5 in 30,000 cycles; the revised one
  completes it after 3,894.
- FX-7: both port tables are completed.

On the patched copy, ``make rtl``, ``make unit``, ``make bench`` (hit latency
10 cycles, 1,000 counters per 1,000 cycles), ``make review``, the bench's
seeds and ``make control-x-rtl`` pass, and ``tests/in1`` completes request 5
after 2,126 cycles against the revised bound of 3,601 for that case.

The message model has a configuration of IN-1 with two sets of two ways
(``inclusion_stall`` and ``purge_frees_the_set`` in ``make model``,
*Koala-MIE protocol models*): on the rules without the purge it finds the stall, and
with the first version's purge rules it passes. It has no level 2 purge, no
time and no parking, so it covers neither FX-1, FX-2, FX-3, FX-5 nor FX-6.
A run of two requests outside ``make model`` needed two rules that the
specification should state: a walk whose parent overflows before its
fetched line returns looks the parent up again, and a child evicted after
the re-MAC has fetched it waits for the release before it takes the new
counter. Whether the RTL keeps both was not checked.


Review of the RTL repairs
-------------------------

Three faults of release 1.2's RTL were found by simulation from the top's
ports, and the RTL of release 1.3 mends them: ST-1 and RS-1 below, and IN-1
above. The mends were then reviewed from the requirements and their
statement alone (the IN-1 fix's statement, the retry pace and the reset
gating), with the RTL at commit 15259b4 read against them. Rows RV-1 to
RV-8 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ST-1
     - Region of 10 level 1 nodes. Level 1 node P overflows when its
       evicted dirty child V adds its 33rd nonzero minor, or takes a
       transition block. Two verifies under P and then one under another
       uncached level 1 node, in consecutive cycles, stop the engine: the
       two walks under P were answered join and wait for the retry tick,
       the third leaf probes its parent at every tick and misses, and the
       probe was always chosen first, so the two retries that would free
       the entries its reserved lookup needs were never sent.
     - critical
     - Fixed in release 1.3. The probes, retried lookups and retried
       touches take turns in one ring at the retry tick, and a tick whose
       pick is not sent stays owed (specification, *Retry pace*).
     - ``tests/review`` cases ``stop_l1`` (overflow) and
       ``stop_l1_block`` (transition block)
   * - RS-1
     - ``rst_n`` asserted between clock edges with ``req_valid`` 1:
       ``req_ready`` stayed 1 at the first two rising edges, so requests
       were taken into the reset, and ``ctr_valid``, ``fetch_valid``,
       ``wb_valid`` and ``fill_credit`` could still pulse, since the units
       reset from a registered copy of the released reset.
     - moderate
     - Fixed in release 1.3. The five outputs are gated with the reset
       synchronizer's output, which falls with ``rst_n``.
     - ``tests/review`` case ``reset_outputs``
   * - RV-1
     - The IN-1 case's set, with level 1 nodes 1, 3 and 5 and level 2 node
       0 cached, then leaves 213, 469 and 725 (bank 1, set 53) sent back to
       back. All three are refused and park. The oldest takes the token,
       but it gave its parent's count back and needs more than three free
       entries for a reserved lookup, which the two parked nodes hold while
       they wait for its token. No request completes. Shown in simulation
       at commits a13b717 and 15259b4.
     - critical
     - Fixed at commit 5432e5e. A parked node holds no pending entry: a
       parked leaf's requests wait as a parked orphan, and parked walks go
       on one at a time.
     - ``tests/in1`` case ``in1_park``
   * - RV-2
     - A parked node gives its parent's count back, so the parent can be
       evicted while it waits, fetched again by a later walk, refused and
       parked behind it. When the older node takes the token its lookup
       joins the parked parent, and neither moves. Needs two sets full of
       counting nodes, or one set that holds a leaf and its parent (leaf
       71 and level 1 node 0). Shown in simulation at commits a13b717 and
       15259b4 in a region of 1,025 level 1 nodes.
     - critical
     - Fixed at commit 5432e5e. A parked node above a leaf parks the walks
       in its list and is freed, and the turn passes to every entry that the
       parked walk's lookups make, a parent fetched again among them.
     - ``tests/in1`` case ``in1_park_parent``
   * - RV-3
     - The parking and oldest-first token are in the RTL but not in the
       message model, which has no parked nodes, no token and no
       pending-table margins. RV-1 and RV-2 lie in that part.
     - major
     - The message model has pending-entry margins, orphans, parking and
       the turn. RV-1 and RV-2 deadlock on the former rules and pass on the
       new ones.
     - ``make model`` configurations ``parked_in_entries``,
       ``parked_without_entries``, ``parent_parked_in_entry`` and
       ``parent_parked_without_entry``
   * - RV-4
     - At a tick the ring's probe goes ahead of the same node's
       reservable walk. A lookup that meets a tick then costs 13 cycles
       more (a four-level walk at ``F`` = 24 took 392 cycles against 379),
       inside the completion bound but not counted in it.
     - minor
     - Fixed at commit 5432e5e. A node whose reserved lookup can go stays
       out of the retry ring, and a four-level walk takes 379 cycles at every
       phase.
     - the lead sweep of the IN-1 case (0 to 15 cycles), run outside
       ``tests/``
   * - RV-5
     - No case in the repository showed ST-1 when the retry pace was
       changed.
     - minor
     - The cases ``stop_l1`` and ``stop_l1_block`` were added.
     - as for ST-1
   * - RV-6
     - The top-level testbench ignores the first two samples after
       ``rst_n`` falls, so a build without the gates of RS-1 passes every
       run of it.
     - minor
     - The testbench checks the five outputs from the first sample after
       the assertion, and its ``reset_core`` run asserts ``rst_n`` while each
       east output is 1. Its reset runs fail on the RTL of commit a13b717.
     - the testbench's ``reset_core`` and ``reset_both`` runs, and
       ``tests/review`` case ``reset_outputs``
   * - RV-7
     - The five gated ports are driven from the synchronizer's flop across
       the die, and ``rst_n`` reaches them through its clear. No flow run
       had timed these paths.
     - minor
     - Timed by the layout of release 1.3. The release run at commit
       3ba9d28 on flow run 102 gives the five ports their output delays in
       every corner, and all of them meet, with one register endpoint
       elsewhere missing setup by 0.49 ps.
     - the top's sign-off runs
   * - RV-8
     - The README said that the IN-1 fix is not applied while the RTL
       contains it.
     - minor
     - The README states the RTL's state.
     - none needed

The review found these sound: the completion bound within its premise
(one request, no other traffic), where the ring holds only the walk's own
candidates, so the final IN-1 request completed after 2,126 cycles at each
of 16 phases against a bound of 3,601; the reset edges, with no glitch, no
request taken at the release edge and no change in scan shift; the quiet
window, the release of the station's pinned buffer after a refusal, and the
recovery of the named node's index.

Review of the parking fix
-------------------------

The parking fix of RV-1 and RV-2 (commit 321c6f1) was reviewed from the
requirements and the IN-1 fix's statement alone, with the RTL change and
the message model read against them and directed cases run from the top's
ports.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RP-1
     - The IN-1 region with bank 1, set 53 holding level 3 node 0, level 1
       nodes 146 and 402 and leaf 213. Verifies of leaf 213 every 4 cycles
       keep its way busy, so installs of leaves 469 and 725 there are
       refused without a named way, and the two keep their entries. A
       shallow leaf (900) then probes a parent that misses. After the
       stream ends the three never complete: three entries are free and
       each walk needs four. Shown in simulation at commits 15259b4 and
       321c6f1 with a read latency of 200 cycles.
     - critical
     - Fixed at commit 8aaa66c. A node refused without a named way keeps
       its entry and its parent's count, gives its line back and is fetched
       again under the counter that it holds, so it never needs a new
       entry.
     - ``tests/in1`` case ``rp_dead``; ``make model`` configurations
       ``unnamed_refusals_in_entries`` and ``unnamed_refusals_keep_counts``
   * - RP-2
     - An install into a set whose other ways count children is refused
       without a named way for as long as hits keep the fourth way busy
       in cycles 4 to 7, so no purge starts. A verify of leaf 469 beside
       400 verifies of leaf 213 every 4 cycles completes after 1,654
       cycles, with its line fetched 19 times, against 196 without them.
       Shown in simulation at commit 321c6f1.
     - major
     - Fixed at commit 8aaa66c. The next install after a refusal without a
       named way goes in a quiet window, which holds the west requests from
       five cycles before the install to its answer.
     - ``tests/in1`` case ``rp_busy``; ``make model`` configurations
       ``busy_way_refuses`` and ``quiet_install``
   * - RP-3
     - During a purge, every miss to a leaf without an entry waits behind
       the parked orphan, and once four such misses hold queue slots the
       queue-full signal stops every west request, hits too, until the
       purge ends. Six unrelated misses completed after 1,435 to 1,523
       cycles and a hit after 1,410 (198 to 662 and 352 at commit 15259b4).
       Shown in simulation at commit 321c6f1.
     - major
     - Fixed at commit 8aaa66c. Parked orphans wait in a list of their own,
       which other orphans and west misses pass while the oldest parked one
       waits for a purge or the turn. Each leaf keeps at most one orphan.
     - ``tests/in1`` case ``rp_stall``
   * - RP-4
     - A turn holder whose named ways are all excluded, because other
       pending walks that hold no count lie below them, keeps its entries
       and walks again while those walks wait for the entries that it
       holds. Needs the level 1 and level 2 ancestors of one leaf in one
       set (a region of about 2^28 lines). Reasoned, not simulated.
     - major
     - Fixed at commit 8aaa66c. The turn holder parks at its fourth named
       refusal that starts no purge.
     - ``make model`` configurations ``turn_holder_spins`` and
       ``turn_holder_parks``
   * - RP-5
     - In the cycles between a node's parking and its stow in the orphan
       list, a later refusal can take the free turn, so the node parked
       first does not always go first. Order only. Reasoned.
     - minor
     - Fixed at commit 8aaa66c. A refusal takes a free turn only while no
       node is parked, in the parked list or still in its entry.
     - not covered
   * - RP-6
     - The directed case's bound and two figures of the IN-1 statement
       gave 3,601 and 5,185 cycles where the formula gives 3,621 and 5,205.
     - minor
     - The case and the statement use 3,621 and 5,205.
     - ``tests/in1`` case ``in1``
   * - RP-7
     - The message model cannot show RP-1 to RP-4: it has no busy ways, no
       refusal without a named way while entries are short, two tree
       levels, a parked node that leaves in one step and no flow control
       at the west port, and its document does not list these omissions.
     - note
     - The model has a busy leaf way and the configurations of RP-1, RP-2
       and RP-4, and the *Koala-MIE protocol models* list what it leaves
       out: time, levels 2 and 3, the cycles between parking and stow, west
       flow control, and livelocks that one interleaving escapes.
     - as for RP-1, RP-2 and RP-4

The review found no fault of per-leaf order or double completion: a
parked leaf's requests stay one chain, a request that arrives between the
refusal and the stow joins the parked entry and one that arrives later
finds the lead, and every case counted one completion per request with the
reference model's counter.

Review of the refusal rules
---------------------------

The rules that settle RP-1 to RP-5 (commit 8aaa66c) were reviewed from the
requirements and the IN-1 fix's statement alone, with the RTL and the
message model read against them and cases run from the top's ports. The
review found no deadlock, double completion, wrong counter or break of
per-leaf order: its cases with several parked leaves, streams of hits,
refusals without a named way and a shallow leaf, at read latencies of 24
and 200 cycles, completed with the reference model's counters.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RQ-1
     - A parked leaf's requests stay in the request queue, and the queue
       holds every west request once more than four of its entries are in
       use. Five requests to one parked leaf, as a sequential read of one
       page gives, therefore close the west port for the whole purge, hits
       included: hits of a cached leaf completed up to 1,674 cycles after
       their offer at a read latency of 24 and 2,554 at 200. Shown in
       simulation at commit e0babb7.
     - major
     - Fixed at commit 75b92ea. The sequencer counts the west requests
       from their bank issue to their answer, and a west request goes only
       while the queue has a free entry for it and for every west request
       of the 11 cycles before it. Each request that can still miss thus
       has an entry, so the queue cannot overflow, and waiting requests slow
       the west port only beyond four and hold it only when all 16 entries
       wait (specification, *Requests*). The hits of ``rq_queue`` complete
       within 20 cycles of their offer at read latencies of 24 and 200
       (``tests/in1/run.sh rq_queue``, and with ``+fill_latency=200``, at
       commit 7eaadd5).
     - ``tests/in1`` cases ``rq_queue`` and ``rq_fill`` (15 waiting
       requests with hits beside them, then a full queue); the sequencer's
       assertion of a free entry at every queue write
   * - RQ-2
     - The request refused first does not always go on first: a turn
       holder that parks at its fourth refusal goes to the tail of the
       parked list, the list fills in entry order, and the way that a purge
       frees goes to whichever install comes first. With other traffic a
       refused request can wait without a bound in more ways than the
       documents state. Completion order shown in simulation, the
       unbounded wait reasoned.
     - minor
     - Open. Since the fix of RQ-1 the west port stays open while fewer
       than 16 requests wait, so west misses go on arriving during a purge,
       and refusals and parked leaves can meet one set more often.
     - not covered
   * - RQ-3
     - The message model's parking configurations send only verifies of
       slot 0, so counters and per-leaf order through parking are not
       checked, and it models the quiet window as an install that a busy
       way cannot refuse. With updates allowed, one configuration passed
       and another stopped after 420 s and 5.38 million states with no
       error.
     - minor
     - Open.
     - not covered
   * - RQ-4
     - Each node refused without a named way takes a quiet window in
       every round, and nothing limits how many are refused at once. About
       19 hits in 2,300 cycles were delayed in one case, where the
       documents give only the figure of one round.
     - note
     - Open. The fix of RQ-1 leaves the quiet windows as they were. Beside
       the rate of the specification's *Requests*, they are now the only
       holds of the west port that a purge causes while fewer than 16
       requests wait.
     - not covered
   * - RQ-5
     - The purge's quiet window is raised before its evict has a victim
       buffer and lasts until the answer, so it can be longer than the
       documents state. Reasoned.
     - note
     - Fixed with RF-2: the window is raised and kept only while the evict
       may claim its victim buffer.
     - ``tests/in1`` case ``rq_window``
   * - RQ-6
     - The specification's *Requests* section leaves out the install's
       quiet window.
     - note
     - Fixed. The section names the quiet windows of a purge and of an
       install after a refusal without a named way, with a reference to
       *Quiet window*.
     - reading

Review of the request flow control
----------------------------------

The flow control that settles RQ-1 was reviewed from the requirements, the
specification's *Requests*, *Quiet window* and *Sequencer and station sizes*
and the interface's *Requests*, *Ordering*, *Memory ports* and *Completion
bound*, and then checked against the RTL of commit 46eae78. The RTL keeps the
specification's rule exactly: ``west_issue`` is 1 in cycle c + 1, the
registered bank answer reaches the sequencer in cycle c + 9, the in-flight
count drops and the queue entry is written in cycle c + 11, and no other
request takes an entry. A cycle model of the rule, with hits only and a
constant number of free entries, passes exactly the rates of the
interface's table. No overflow, lost or double completion, deadlock or
break of per-leaf order was found. The new cases ``rq_block`` (requests
that join a format transition fill all 16 entries at one request a cycle)
and ``rq_storm`` (streams to six cold leaves fill the queue and make
orphans) complete with the reference model's counters at read latencies of
24 and 200 (``tests/in1/run.sh rq_block`` and ``rq_storm``, each also with
``+fill_latency=200``). The 13 runs of the top-level testbench pass, built
as ``tb/run.sh`` builds it but with two jobs. A monitor of the sequencer's
signals, added to a copy of the case bench and not kept, showed a purge's
quiet window against a stream of hits on the child that it evicts lasting
17 cycles. The case bench's memory side can now return writeback credits
late (case setting ``writeback_latency``), which RF-2 needs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - The interface's *Requests* says that no request waits more than 11
       cycles for the queue while an entry is free. With 15 requests
       waiting, the port passes one request in 12 cycles, and a request
       that the skid entry takes behind a waiting one waits for both:
       three verifies of a cached leaf offered back to back completed 11,
       22 and 33 cycles after their offers, so the third left the port 22
       cycles after its acceptance. Shown in simulation on the RTL of
       commit 46eae78 (``tests/in1/run.sh rq_skid``, the same with
       ``+fill_latency=200``).
     - minor
     - Fixed in the documents. The RTL keeps its rule, and the interface's
       *Requests* now gives the wait of the input register (at most 11
       cycles) and of the skid entry behind it (up to 22 cycles from its
       acceptance) while an entry is free. The case holds the third verify
       to 33 cycles from its offer and the others to 22.
     - ``tests/in1`` case ``rq_skid``
   * - RF-2
     - RQ-5 made concrete. After an evict is refused with ``rsp_event``
       1, the purge holds the west port for four cycles and then until the
       evict's answer, but the evict still needs a victim buffer on the
       terms of an ordinary install. The refused evict frees its claim at
       its answer, and the sequencer chooses an install of another walk
       ahead of an evict, so the install can take that buffer in the four
       cycles and keep it for a dirty victim. While the other buffer holds
       the purge's previous dirty child, the evict then waits for a
       writeback, whose credit the memory side may return late, or, when
       the purged node overflowed and the child's parent update joined its
       block, for the end of the re-MAC. With writeback credits returned
       2,000 cycles after each writeback, the west port stayed closed for
       about 1,630 cycles, and hits of a cached leaf completed 1,635 to
       1,641 cycles after their offer, against the interface's "about 20
       cycles". With a credit still free, the monitor run showed the same
       install stretch the window to 37 to 40 cycles. Shown in simulation
       on the RTL of commit 46eae78 (``tests/in1/run.sh rq_window``). The
       re-MAC variant is reasoned.
     - major
     - Fixed. The purge raises its window only while its evict may go (a
       victim buffer on the terms of an ordinary install, and no install
       holding the line bus), counts its four cycles only then, and drops
       the window when that room goes before the evict's issue, so the
       evict never waits for a writeback credit or a re-MAC with the west
       port held. While the purge waits to send that evict again,
       ordinary installs, which need the same room, wait (QW-1 below). The
       install's quiet window already follows its own install's room. What
       else delays either window's operation once it has its room is
       bounded: the line bus is held at most five cycles by an install
       already sent, an evict keeps others out for three cycles, and each
       operation chosen ahead of it takes one cycle, or two for a lookup.
       In ``rq_window`` every hit now completes within 50 cycles of its
       offer. The re-MAC variant is reasoned, not simulated.
     - ``tests/in1`` case ``rq_window``

Review of the quiet-window mend
-------------------------------

The mend of RF-2 was reviewed from the requirements, the specification's
*Quiet window* and the interface's *Requests* and *Memory ports*, and then
read against the RTL of the purge, the sequencer's injection choice and
flow control, the router and the top. ``tests/in1/run.sh rq_window`` passes
on the mended RTL (382 checks) and fails on the RTL before it, where three
verifies complete 1,635 to 1,641 cycles after their offers against 50. A
trace of the purge, added to a private copy of the RTL and not kept, showed
the window's timing after a refused evict answered in cycle t: ``quiet``
rises in t + 2, the evict is granted in t + 7, and ``seq_full`` holds the
west port from t + 3 until one cycle after the answer. The last west request
issues in t + 2 and the evict reaches the router in t + 8, so five cycles
pass with no west issue before the evict, as before the mend, and a window
dropped and raised again keeps the same spacing. No other hold of the west
port waits on a writeback credit, a fetch, a re-MAC or a purge, apart from
the queue-count rule once 16 requests hold entries, which the interface's
*Memory ports* states.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - QW-1
     - The sequencer chooses installs ahead of evicts, and each install
       takes the line bus for five cycles and, while victims are not
       settled, the victim buffer room until its answer. Since the west
       port now stays open while the evict lacks room, misses of other
       leaves that install every 16 cycles or less could keep the retried
       evict from ever holding its room for the seven cycles it needs. A
       probe with misses every 12 cycles lost the window twice to installs
       before the grant. Reasoned, with no run that starved it outright.
     - minor
     - Fixed. While the purge waits to send a refused evict again,
       installs that need ordinary room wait, so the evict goes first
       once the room is back. Urgent and station installs still go, since
       waiting victims need them.
     - reasoned
   * - QW-2
     - The re-MAC variant of RF-2 has no directed case: the case bench
       treats every hand-off as a failure, and an overflow of a level 1
       node during a purge needs about 256 writebacks of one child.
     - note
     - Open. The variant rests on reasoning: a parked victim counts as
       settled, so the window drops only when both victim buffers are
       taken.
     - not covered
