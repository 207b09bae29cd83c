Directed cases for the sequencer and station sizes
==================================================

The review of the changed sequencer and station plan reported eight failing
cases for the function (TR-1 to TR-8). Each was checked against the
specification (sections "Misses, evictions, transitions and overflow" and
"Sequencer and station sizes") and against the RTL of ``koala_sequencer``,
``koala_seq_overflow``, ``koala_fill_station``, ``koala_writeback_station``
and ``koala_router``. Where the case can happen, a directed test in
``tests/review`` drives it from the ports of ``koala_mie`` and checks the
specification's outcome: every accepted request completes exactly once with
the right counter, within a stated cycle bound, and without ``ctr_fail`` on
untampered data.

You run the cases with ``tests/review/run.sh``. It builds the bench with
Verilator (about 3 minutes), runs three cases at a time and ends with an
``N passed, M failed`` line. ``CASES="tr1 tr5"`` picks cases, and arguments
such as ``+verbose`` (a trace of the ports) go to every case. Each case programs the region and keys, runs INIT and then
sets up the cache state that it needs through ordinary requests. Some cases
also store node lines in the memory model that a run of updates would have
left there (one minor at 255, in the zero-compressed format, with the MAC
under the parent's counter), computed with the bench package's MAC. Every
case first checks that a line written by INIT carries the bench's MAC. When a
case sees no progress, it prints the sequencer and station state.

Results
-------

The whole script takes about 4 minutes with the build (3 min 47 s and
4 min 15 s in two runs) and 24 s to 27 s on a reused build, with cases of
1 s to 21 s run three at a time. Three cases pass and four
fail, and the failing cases stay in. Cases ``tr3``, ``tr6`` and ``tr7`` cover
findings that do not apply, to confirm the outcome that the RTL gives.

======  =========================  ======  ===========================================
Case    Finding                    Result  Outcome
======  =========================  ======  ===========================================
tr1     TR-1, applies              FAIL    deadlock, a cold leaf never completes
tr2     TR-2, applies              FAIL    deadlock, two cold leaves never complete
tr3     TR-3, does not apply       pass    refused overflows wait in the request queue
(none)  TR-4, applies              --      not built, see below
tr5     TR-5, class applies        FAIL    deadlock in a re-MAC, by another path
tr6     TR-6, does not apply       pass    no ``ctr_fail``, child counter correct
tr7     TR-7, does not apply       pass    every fetch follows its parent's fetch
tr8     TR-8, in part              FAIL    2,960 cycles against about 2,300
======  =========================  ======  ===========================================

Findings
--------

TR-1 applies. An install is issued while one victim buffer is free
(``install_room``), and nothing keeps the second buffer for the install that
a waiting victim's parent needs. Case ``tr1`` uses 17 level 1 nodes. It
fills the set of level 1 node 0 and the set of level 2 node 0 with dirty
leaves, evicts the parents of those leaves with clean leaves under other
parents, and then verifies leaf 5. The installs of level 2 node 0 and level 1
node 0 evict two dirty leaves. Their parent updates miss, and the parents'
lines wait for a victim buffer, as does leaf 5's own line:

.. code-block:: text

   [51003] tr1 stuck: free entries 3, reserved 0, victim buffers busy 11, fill buffers busy 11, overflow engine busy 0
   [51003] tr1 stuck: MAC credits 2, line locked 0, installs out 0, fetch pipeline 0, victim states 2 2, writeback credits 4
   [51007] tr1 stuck: entry 0 valid 1 state 6 level 0 index 5
   [51007] tr1 stuck: entry 2 valid 1 state 3 level 1 index 2
   [51007] tr1 stuck: entry 3 valid 1 state 6 level 1 index 3
   [51007] FAIL: cold leaf 5 completes once without ctr_fail

Both victims wait for their parent updates (state 2), level 1 node 3 and
leaf 5 wait to be installed (state 6), and level 1 node 2 cannot return
because both fill buffers are held. A cold walk takes about 400 cycles, and
the bound is 20,000.

TR-2 applies, and it needs neither the parents' misses of TR-1 nor a third
walk. Case ``tr2`` uses 8 level 1 nodes, fills the sets of level 3 node 0
(0xD5) and level 2 node 0 (0x8E) with dirty leaves whose parents stay cached,
and sends two cold leaves under level 1 nodes 0 and 2 back to back. The two
walks hold four entries. The installs of level 3 node 0 and level 2 node 0
put both dirty leaves into the victim buffers, and a leaf's parent update is
sent only while three entries are free beyond those reserved. Two are free,
so the victims wait for entries and both level 1 installs wait for a victim
buffer:

.. code-block:: text

   [33489] tr2 stuck: free entries 2, reserved 0, victim buffers busy 11, fill buffers busy 11, overflow engine busy 0
   [33489] tr2 stuck: MAC credits 2, line locked 0, installs out 0, fetch pipeline 0, victim states 1 1, writeback credits 4
   [33493] tr2 stuck: entry 2 valid 1 state 6 level 1 index 0
   [33493] tr2 stuck: entry 3 valid 1 state 6 level 1 index 2
   [33493] FAIL: first cold leaf completes once without ctr_fail

TR-3 does not apply. A refused west update takes no table entry. When no
entry is free beyond the west reserve, it waits as an orphan in the request
queue, and a refused victim update uses the entry that it reserved at its
issue. Case ``tr3`` overflows leaf 16, starts a cold walk that holds four
entries (one entry is then free, as in the finding) and updates two more
leaves whose minors are at 255. All four requests complete with the expected
counters (``{1, 1}`` for the three overflows).

TR-4 applies from the RTL. The permit tests ``free_nodes >= reserved + 2``
but reserves nothing, and neither an overflow's allocation nor the allocation
behind a reserved lookup checks for a free entry. With no entry free, the
allocation is dropped, so a walk stops, or the overflow engine waits for
the release of an entry that does not hold its node. The failing case needs
two lookups of different nodes that both miss, one from a level 1 node
(needs 2 free) and one from a level 2 node (needs 1 free), reserved within
the 10 cycles after the token's grant. In a tree with one level 2 node the
second lookup finds the first one's entry, so the case needs a region of
more than 2^21 lines. Its INIT takes about 183,000 cycles, about a minute in
this build, and the grant and the two misses must fall within about 10
cycles of each other, which needs a sweep of start times. No test was
built, so TR-4 is unchecked.

TR-5 describes a real class of deadlock, and case ``tr5`` ends in one, but
by another path than the finding's. The case stores level 1 nodes 1 and 2
with the minors of dirty leaves 176 and 305 at 255, overflows leaf 16, and
during its re-MAC evicts leaf 176 and sends three more cold leaves. The
eviction's parent update is refused as described. The other cold leaves wait
as orphans, because a west miss takes an entry only with five free, so the
finding's two waiting fills never formed. After the re-MAC the refused update
is replayed, overflows level 1 node 1, and that node's re-MAC stops at slot 6:

.. code-block:: text

   [37123] tr5 stuck: re-MAC phase 2 child 3 slot 6 buffers 5 5, fetches out 4
   [37123] tr5 stuck: fetch queue held 4 unsent 0, fetch credits 0, fill buffer tags 10 10, memory side fill credits 0 reads 4
   [37123] tr5 stuck: fetch pipeline 3, station lookup 0, answer 1, writeback port open 0, re-MAC writeback request 1
   [37124] tr5 stuck: fetch pipeline 2, station lookup 1, answer 0, writeback port open 0, re-MAC writeback request 1
   [37127] tr5 stuck: entry 0 valid 1 state 2 level 0 index 1073

Both fill buffers hold re-MACed children that wait for the writeback port.
The fetch queue holds four of the engine's fetches, whose lines need those
buffers. Leaf 1073's fetch finds the queue full in the decide step and goes
back to the station lookup, and this repeats every two cycles. A writeback
waits while a lookup or its answer is in progress (``line_open``), so the
port never opens and nothing frees. Any cold walk that reaches its fetch while
a re-MAC has four fetches out and both buffers waiting to write can start this
loop. A fix must let the writeback port win over a repeated lookup, for
example by holding the fetch pipeline in its decide step without a new lookup
until the queue has room.

TR-6 does not apply. The RTL keeps the touch pass. A child evicted during the
re-MAC keeps its parent update in its victim buffer until the release, since
the overflowed node is blocked. Its slot's station lookup then matches, so it
is not fetched. Case ``tr6`` overflows level 1 node 1 through a victim update,
evicts dirty child 228 (slot 100) by the time the visit is at slot 7, and
then verifies the child, the trigger leaf and a sibling, and the child again
after it was fetched from memory. All return the right counter without
``ctr_fail``. The child's victim buffer stays busy for the whole re-MAC, as
the finding warns (``+verbose`` trace):

.. code-block:: text

   [16731] tr6: evict leaf 228 during the re-MAC, visit at slot 0
   [16868] tr6: leaf 228 evicted, visit at slot 7
   [19691] tr6: re-MAC ended
   [19724] writeback 0000004e4

TR-7 does not apply. An entry enters the fetch state only when its parent's
counter arrives (``deliver_walk``), and the overflow engine checks under the
counter of the overflow copy, so no returned line waits for a counter. Case
``tr7`` sends four cold leaves under level 1 nodes 0, 2, 4 and 6 at a read
latency of 200 cycles. All complete with counter 0, and every node's fetch
follows its parent's.

TR-8 applies in part. The engine keeps up to four child fetches in flight
and uses both fill buffers, so its time is not the finding's
127 x (32 + L). It is still longer than the specification's "about 2,300"
cycles, because each fill buffer holds a child through both MAC passes (17
cycles each, with waits for the MAC) and its writeback, so the two buffers
give about one child every 23 cycles. At a read latency of L cycles above about 80, the four fetch credits
limit it instead. Case ``tr8`` stores the 128 protected lines of leaf 0 with
valid MACs and measures the time from the overflowing update to the
completion of a verify queued behind it. It checks the time against the
specification's figure plus 10%, and all 127 writebacks against their MACs
under ``{1, 0}``:

==============  ===========  ===================  ===================
Read latency    Re-MAC       Finding's estimate   Specification
==============  ===========  ===================  ===================
24 cycles       2,924        7,100                about 2,300
60 cycles       2,960        11,700               about 2,300
200 cycles      6,696        29,500               about 2,300
==============  ===========  ===================  ===================

Open items
----------

The specification's claim that a started walk can always finish does not
hold in the RTL (cases ``tr1``, ``tr2``, ``tr5``). Its victim buffer and
pending table sizes, its re-MAC time and the fetch pipeline's retry need to
change, and the design review table needs rows for TR-1 to TR-8. TR-4 has
no test. Only the read latencies in the table were tried, with writeback
credits returned 3 cycles after each writeback.

After the fix
-------------

The sequencer, the overflow unit and both stations were then changed by the
rules that the specification now gives under "Sequencer and station sizes":
reserved pending entries for a walk and one kept for victims' parent updates,
urgent nodes and installs, victim-buffer claims, the fill-buffer give-back,
the fetch wait without a new lookup, and an overflow entry on the terms of a
west miss. A case ``tr4`` was added for TR-4, an overflow while a cold walk
holds the table. ``make review`` at the commit that brought the fix:

.. code-block:: text

   tr1 pass in 12 s
   tr2 pass in 7 s
   tr3 pass in 8 s
   tr4 pass in 7 s
   tr5 pass in 9 s
   tr6 pass in 8 s
   tr7 pass in 5 s
     FIGURE remac_cycles 2382
   tr8 pass in 1 s
   8 passed, 0 failed

``tests/review/misses`` is empty. The re-MAC of tr8 takes 2,382 cycles at a
read latency of 60 (2,960 before), against the case's limit of 2,530. Note
that tr4 was not run on the RTL before the fix, so it is not shown to fail
there. The rules are argued free of deadlock only while a victim's
grandparent is cached when its parent misses (design review TR-12, open).

Cases for the deadlock rules
----------------------------

The review of the deadlock rules and the moved MAC slab gave six findings for
the function (TR-15 to TR-20). Each now has a directed case, ``tr15`` to
``tr20``, run on the RTL of the commit that moved the MAC slab. The checks
are those of the cases above: every accepted request completes exactly once
with the expected counter and without ``ctr_fail``, a cold walk within 20,000
cycles and every later access within 5,000. Each case also prints the state
that its finding describes in the cycle that it forms, so you can tell
whether the case reached it.

Two cases hold back answers of the memory side, which the specification
allows, since it bounds neither the read latency nor the return of writeback
credits. ``tr15`` holds the read returns until both of its cold leaves are
due, so that the two lines are checked one MAC slot apart. ``tr18`` uses up
the four writeback credits and returns them 200 cycles after the overflow.
The cases from ``tr15`` on run from initial blocks of their own. With every
case in one initial block, the generated C++ function held about 70,000
lambdas and the assembler rejected duplicate lambda symbols.

``JOBS=2 tests/review/run.sh`` builds with two compile jobs in about 6
minutes and runs the 14 cases two at a time in about 70 s.

======  =======  =======  ======  ================================================
Case    Finding  Reached  Result  Outcome
======  =======  =======  ======  ================================================
tr15    TR-15    yes      FAIL    deadlock, later requests never complete
tr16    TR-16    yes      FAIL    deadlock of TR-12, later requests never complete
tr17    TR-17    yes      pass    lookups take no request queue entry
tr18    TR-18    yes      FAIL    ``ctr_fail`` on an untampered leaf
tr19    TR-19    yes      pass    the join is replayed, no hold after release
tr20    TR-20    yes      FAIL    second leaf waits in the request queue
======  =======  =======  ======  ================================================

Cases ``tr1`` to ``tr8`` still pass in the same run, so the script ends with
``10 passed, 4 failed``, and the four failing cases are listed in
``tests/review/misses``.

TR-15 applies. Case ``tr15`` uses 17 level 1 nodes. It fills sets 0x20 and
0x31 with dirty leaves under level 1 nodes 2, 4, 6 and 8, evicts those
parents with clean leaves under other parents, and sends cold leaves 1312 and
1585, whose parents are cached. The two installs issue 9 cycles apart while
the station is empty, so the second takes the last victim buffer. They evict
leaves 288 and 305, whose parent is level 1 node 2. That node's urgent
install then waits for a buffer, and both victims wait for it:

.. code-block:: text

   [28327] tr15: two installs out, victim buffers busy 01, states 1 0
   [28336] tr15: both victim buffers busy, level 0 index 288 state 2, level 0 index 305 state 1, installs out 1
   [33351] tr15 stuck: MAC credits 2, line locked 0, installs out 0, fetch pipeline 0, victim states 2 2, writeback credits 4
   [33355] tr15 stuck: entry 2 valid 1 state 6 level 1 index 2
   [33355] FAIL: dirty leaf 288 completes once without ctr_fail

The two cold leaves complete, since their own installs were answered, and the
deadlock shows on the next request that needs a walk. Note that without the
held read returns the lines arrive 13 cycles apart, the first install is
answered before the second is chosen, and the case passes.

TR-16 applies, and it shows that TR-12 is reachable with a single walk. Case
``tr16`` fills the set of level 2 node 0 (0x8E) with dirty leaves, which
evicts that node, fills set 0x20 with dirty leaves, and evicts level 1 nodes
1 to 8. Cold leaf 1312 under cached level 1 node 10 then evicts leaf 288,
whose parent and grandparent both miss. The urgent install of level 2 node 0
takes the last victim buffer and evicts leaf 398, whose parent (level 1 node
3) misses as well, and both level 1 installs wait for a buffer:

.. code-block:: text

   [31188] tr16: both victim buffers busy, level 0 index 288 state 2, level 0 index 398 state 1, installs out 1
   [36117] tr16 stuck: free entries 4, reserved 0, victim buffers busy 11, fill buffers busy 11, overflow engine busy 0
   [36121] tr16 stuck: entry 1 valid 1 state 6 level 1 index 2
   [36121] tr16 stuck: entry 2 valid 1 state 6 level 1 index 3

The finding's variant, in which two walks hold five entries and the level 2
lookup takes none, was not built, since the deadlock forms without it.

TR-17 does not apply to the RTL. A walk's lookups and a victim's parent
update are list elements of their own entries and victim records, and only
west requests take request queue entries. Case ``tr17`` evicts level 3 node 0
and level 2 node 0 and sends 40 verifies of leaf 5, one a cycle while
``req_ready`` allows. While level 2 or level 3 node 0 is pending, the queue
has one free entry, and all 40 verifies complete in order with their counters
(``0xFF`` for slot 3, stored at 255):

.. code-block:: text

   [14182] tr17: level 3 node 0 pending, request queue free 1, req_ready 0, free entries 2

TR-18 applies, by its second path. Case ``tr18`` checks leaf 256 (slot 0 of
level 1 node 2) under counter 0 while a victim waits for its parent's
install. The victim's parent install evicts dirty leaf 321, whose parent
update overflows level 1 node 2 while leaf 256 is being checked. The line is
marked dirty and keeps its counter, and since both victim buffers stay busy
it gives its fill buffer back to the re-MAC and is fetched again. The re-MAC
has already fetched slot 0, and it writes the line back under ``{1, 0}``
before the refetch returns, so the refetch fails its check under 0
(``+verbose`` trace, 0x500 is leaf 256):

.. code-block:: text

   [27862] tr18: overflow, leaf 256 in entry 1 state 5 dirty 1 counter 0000000000000000
   [27908] tr18: leaf 256 gives its fill buffer back, re-MAC at slot 2
   [27914] fetch 000000500
   [28076] writeback 000000500
   [28112] counter id 201 value 0000000000000000 fail 1

The first path, a sibling's parent update before a fetch, was not found. A
parent update changes only its own slot, and an overflow sends children that
have not fetched yet back to their lookup.

TR-19 does not apply to the RTL. The parent update of a child evicted during
the re-MAC is not dropped. It joins the blocked parent and is replayed after
the release, and the station's answer at the child's slot only stops a
fetch. Case ``tr19`` evicts dirty child 228 during the re-MAC of level 1 node
1. The bank's hold table for that node (bank 2, set 17) shows the join
during the re-MAC and nothing after the release. A cold leaf under the node
then completes in 136 cycles, and four leaves in the node's set evict it, so
a later walk fetches it again:

.. code-block:: text

   [16895] tr19: leaf 228 evicted, visit at slot 9, victim states 2 0, parent update joined 01
   [16895] tr19 during the re-MAC: bank 2 set 17 way 0 hold count 1, overflow block 1, broken 0
   [19423] tr19 after the release: bank 2 set 17 has no hold or block

TR-20 applies. In case ``tr20`` cold leaf 5 walks all four levels, and leaf
404 under cached level 1 node 3 misses while the walk holds four entries. It
takes no entry, waits in the request queue and is fetched after leaf 5:

.. code-block:: text

   [14182] tr20: the walk holds 4 entries, reserved 0
   [14199] tr20: leaf 404 has an entry 0, waits in the request queue 1, free entries 2
   [14657] tr20: 5 fetches, leaf 5 is fetch 3, leaf 404 is fetch 4

The case checks the derivation's claim that a second leaf uses the second
fill buffer while the first walk goes on. It does not check ``req_ready``,
because six queued misses drop it under the specification as well.

The design review table still shows TR-15 to TR-20 as not covered, and its
"Covered by" column needs these case names. Every case ran at one read
latency (24 cycles for ``tr15``, ``tr16`` and ``tr18``, 60 for the others)
with writeback credits returned 3 cycles after each writeback, apart from the
holds above.

Cases for inclusion
-------------------

Under inclusion ``tr2`` and ``tr3`` no longer reach the states of TR-2 and
TR-3, because their cached leaves keep level 2 node 0 and level 3 node 0
cached and every cold walk takes two entries. Both stay in, and two cases
rebuild the states in the tree of ``tr20`` (2^28 + 128 lines, two level 3
nodes), whose level 3 node 1 stays uncached beside cached leaves. INIT writes
leaves 0 to 1,279 in ``tr2_incl`` and 0 to 1,023 in ``tr3_incl``. Both cases
run at a read latency of 60 and take their expected counters from the bench's
reference model (``koala_tb_reference``), which the review build now
includes. They watch the pending table and the banks' refused overflows
through hierarchical probes, as the other cases do, and print each new low of
free entries with the nodes that hold the table.

========  =======  =======  ======  =============================================
Case      Finding  Reached  Result  Outcome
========  =======  =======  ======  =============================================
tr2_incl  TR-2     yes      pass    five entries held, the victim update takes
                                    the last, every request completes
tr3_incl  TR-3     yes      pass    six entries held, the west update waits in
                                    the queue, every request completes
========  =======  =======  ======  =============================================

In ``tr2_incl`` 23 dirty leaves fill the six sets that two walks install
into: a four-level walk from leaf 2,097,152 and a two-level walk from leaf
1,168 under uncached level 1 node 9. The walks hold five entries, the lookup
of leaf 1,168 waits for the margin, and the first install's victim sends its
parent update with the last free entry. All six installs evict a dirty leaf,
every parent update hits, and both leaves complete 670 cycles after the
first was sent:

.. code-block:: text

   [21679] tr2_incl: 1 free entries, reserved 0, held by L0/2097152 L0/1168 L1/16384 L2/128 L3/1
   [21794] tr2_incl: victim parent update sent with 1 free entries, reserved 0, held by L0/2097152 L0/1168 L1/16384 L2/128 L3/1
   [22295] tr2_incl: 5 reserving walk lookups, 0 sent with fewer than two free beyond the reservations
   [22295] tr2_incl: 6 victim parent updates answered, 0 missed

In ``tr3_incl`` leaf 16 overflows into a leaf exchange that takes an entry,
and the walk from leaf 2,097,152 takes four. The update of leaf 130 that
would overflow it is refused with one entry free and waits in the request
queue. The walk's first install evicts dirty leaf 468, whose parent update
would overflow level 1 node 3. It reserves the last entry, is refused, and
takes that entry, and leaf 468 waits in its victim buffer. After the release
leaf 130 overflows first, the replayed update of level 1 node 3 is refused
once more and then overflows it, and the re-MACs end 2,536 cycles after the
three requests complete:

.. code-block:: text

   [15629] tr3_incl: overflow of level 0 node 130 refused (west), 1 free entries, reserved 0, re-MAC busy 1
   [15851] tr3_incl: overflow of level 1 node 3 refused (internal), 1 free entries, reserved 1, re-MAC busy 1
   [15856] tr3_incl: 0 free entries, reserved 0, held by L0/16 L0/2097152 L1/16384 L2/128 L3/1 L1/3
   [19570] tr3_incl: level 0 node 130 overflows
   [19719] tr3_incl: level 1 node 3 overflows

Each check that the state was reached was seen to fail on a bad input, in
builds from scratch copies that were not kept. With only the far walk sent,
``tr2_incl`` fails the five-entry and last-entry checks. With a sequencer
whose lookups keep no entry free, the walks hold all six entries and
``tr2_incl`` fails the five-entry and lookup-margin checks. Without the
overflow of leaf 16, ``tr3_incl`` fails every refusal check. With a
sequencer whose victim updates reserve no entry, the reservation count wraps
to 15, ``tr3_incl`` fails the reservation check and the update of leaf 130
never completes.

Note that the bank answers a refused overflow with ``rsp_event`` 0, where
the specification (sections "Bank partition ports" and "Misses, evictions,
transitions and overflow") said ``rsp_event`` 2. The sequencer reads only the
join, so the cases find refusals from the bank's ``overflow_refused`` and do
not check the event. The specification now gives ``rsp_event`` 0 (IN-2 in the
design review).

``JOBS=2 make review`` then passes all 22 cases in 7 min 13 s with the build,
and ``make bench`` passes 13 of 13 runs.

Replays after a transition's block
----------------------------------

Case ``join46`` is finding IN-3 of the design review. A transition of leaf
190 takes hold entry 2 of bank 2, two verifies join its block, and the second
completed 46 cycles after the transition, where the specification allowed 45.
The RTL is frozen, so the specification now states the bound that the RTL
meets (section "Bank partition ports"), and the case checks it.

The sequencer chooses one operation a cycle from its table's flops and
applies the choice in the next cycle only if it still holds. After a release,
an install, an unlink or the last replay of a queue, the choice made in the
same cycle still saw the old state, so the next slot stays empty, and after
an install, lookup or unlink the router adds its own empty slot. Releases
rank above replays, and replays go to the lowest entry of the pending table
first. In ``join46`` the restart timer of leaf 190 ran out one cycle before
the bank reported the end of its block, so the first verify was replayed at
once. The report of leaf 186 arrived in between, and leaf 186 sits in entry 1,
below leaf 190 in entry 2, so its release and its replay went before the
second verify. Each cost two slots. A scratch build of the case with a trace
of the router's injections, not kept, shows the order (operation 4 is a
release, 0 a verify and 1 an update):

.. code-block:: text

   T 5209 bank 2 done set=46 tag=0
   T 5210 bank 2 done set=47 tag=0
   T 5211 inj op=4 lvl=0 idx=190 minor=62 id=82 rep=0 first=0 joins=0 cmpl=0
   T 5213 inj op=0 lvl=0 idx=190 minor=4 id=7d rep=1 first=1 joins=0 cmpl=0
   T 5214 inj op=4 lvl=0 idx=186 minor=58 id=81 rep=0 first=0 joins=0 cmpl=0
   T 5216 inj op=1 lvl=0 idx=186 minor=0 id=76 rep=1 first=1 joins=0 cmpl=0
   T 5218 inj op=0 lvl=0 idx=190 minor=5 id=7e rep=1 first=0 joins=0 cmpl=0

Reading the sequencer for this case found two more ways in which a first
replay comes later than the 45 cycles. The sequencer takes one block-end
report a cycle, that of the highest-numbered bank, and drops a report of a
lower bank in the same cycle, where the specification said that it takes all
four. It also drops a report of a node that has no entry yet. The entry is
created in cycle 10 of the first joined request and the report is taken in
cycle 30 of the transition, so a verify that joins 20 cycles after the
transition waits for the restart timer and completes after 60 cycles. The
first was read from the RTL and not reproduced. The second is in the new case
``join_queue``.

The specification now derives the bound from the report, the restart timer
and the replay order. The request in place k of the node's queue completes at
most R + (k - 1) + 2D cycles after the transition. R is the earlier of 45 + L
cycles from the report, L being the cycles that reports of the same bank
ahead of it cost, and J + 40 from the timer, J being cycle 0 of the first
joined request. D counts the other operations that the router issues from
the sequencer before the replay. The report counts only for J of at most
19 + L. The bound holds while the overflow permit is set, no update ahead in
the queue starts a new block and the node's entry is created at its first
join. The specification states that no bound holds for every traffic.

Both cases watch the transition's issue, the first joined request's issue,
the bank's report and every injection of the router through hierarchical
probes, and compute the bound of each joined verify from them.

==========  ======  ===============================================================
Case        Result  Outcome
==========  ======  ===============================================================
join46      pass    verify 1 at 41 cycles (bound 41, J = 1, D = 0), verify 2 at 46
                    (bound 46, D = 2, the release and replay of leaf 186)
join_queue  pass    a lone verify at J = 1 to 4 completes at J + 40, at J = 5 to 19
                    at 45, at J = 20 at 60 (report not taken), at 21 and 22 it hits;
                    16 verifies from J = 5 complete at 45 to 60, each at its bound
==========  ======  ===============================================================

``join_queue`` raises slot 0 of 23 leaves of bank 2 to 7 and then runs 22
trials of a transition and one verify, J growing by one, and a last
transition with 16 verifies of its leaf from J = 5. Every figure in the table
equals the bound, so the case also shows that the bound is reached:

.. code-block:: text

   [11326] join_queue: the verify 20 cycles after the transition, replay 1 of leaf 78, completes 60 cycles after the transition (bound 60: first joined request at 20, report not taken, 0 other operations)
   [11635] join_queue: a lone verify joins the block up to 20 cycles after the transition
   [11758] join_queue: verify 16 of leaf 90, replay 16 of leaf 90, completes 60 cycles after the transition (bound 60: first joined request at 5, report late by 0, 0 other operations)
   [5249] join46: verify 2 joined to the transition of leaf 190, replay 2 of leaf 190, completes 46 cycles after the transition (bound 46: first joined request at 1, report late by 0, 2 other operations)

Each check was seen to fail on a scratch copy of the RTL, not kept, with hold
entry 2 of every bank held broken (mutant 97 of the top's analysis, which
breaks only bank 2) and the sequencer's block-end match removed. ``join46``
then fails both verifies of leaf 190, which no longer sit in one round, and
``join_queue`` fails its trial at J = 6 with 46 cycles against 45.

The bench run ``format`` checks the same bound. Its limit for a joined verify
is now the earlier of 45 and J + 40, plus a cycle for each verify ahead and
two for each operation of another node that the step allows. Its sweep,
staggered and timing steps allow none, and the step of the third hold entry
allows four, a release and a replay of each of its two joined leaves. The
figures are unchanged: 41 and 43 cycles for J = 1 and 3, 45 from J = 5, and
41 and 42 for the two verifies of the third hold entry, against limits of 49
and 50. With mutant 97 applied to a scratch copy of the RTL as above, the
``format`` run fails:

.. code-block:: text

   format: verify 2 of a transition in the third hold entry completes 57 cycles after it
   ERROR at 81501.148 ns: format: verify 2 of a transition in the third hold entry of bank 2 completes 57 cycles after it, beyond 50

``JOBS=2 make review`` passes all 24 cases in 359 s with the build, with
``tests/review/misses`` empty. After a later change to the cases' printout
alone, ``CASES="join46 join_queue" JOBS=2 bash tests/review/run.sh`` passes
both again in 255 s with the build, ``join46`` in 2 s (113 checks) and
``join_queue`` in 5 s (956 checks). ``make bench`` passes 13 of 13 runs.
The mutant analysis, the seeds, coverage and ``gatesim`` were not run for
this change.
