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
