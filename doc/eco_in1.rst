IN-1 fix: the engine purges a node that blocks a set
====================================================

Inclusion keeps the parent of every cached node cached, and a bank way whose
child count is not zero is never a victim. In a region of more than 256 level
1 nodes, four nodes of levels 1 to 3 that all count cached children can fill
one set. Every install into that set is then refused until one of those
children is evicted, which only an install into the child's own set does, so
without a purge a request whose walk installs into the set waits for other
traffic and, without any, never completes (case IN-1 of the design review).
The registers accept a region of up to 2^33 - 128 lines, so the engine frees
such a set itself. ``rtl/`` contains the change. ``eco/in1.patch`` holds it as
a patch that applies to commit 7fbd9ea, and no build applies it.

The rule
--------

When an install finds no way and every valid way of its set that is not
pinned counts children, the bank names one of those ways in its answer. The
sequencer then evicts every cached descendant of the named node, deepest
first, with a new bank operation, *evict*, that removes a node only when an
install could take its way. Once the writeback station has written the
evicted lines back and lowered the named node's count to zero, that node is an
ordinary victim, and the refused node's next install takes its way or another
free one. A node therefore still leaves the cache only when nothing below it is
cached, in the station or being fetched, so inclusion holds throughout.

The sequencer purges a named node only when no other purge runs, the node is at
level 1 or 2, and it is not an ancestor of a pending node that is not parked
(see below). A parked node soon has no entry, so it never keeps a purge from
starting. The refused node is one of those pending nodes, so a node above it
is never purged, and neither is a node above another walk, whose count the
purge could not end. Each pending node names from a way that moves on by one at
each of its refusals, so four refusals in a row name every way of the set that
counts children. The set that a node installs into holds at most two of its
ancestors, the root among them, and at most one level 3 node, and together they
take at most two of its ways. ``eco/in1_set_sharing.py`` checks this over every
node index of every level with the level hash, and fails with a hash step of 0.
So at least two of the four ways may be purged for the refused node itself.
Note that the ancestors of one node can share a set that none of them installs
into (leaf 1,493,248 has its level 1, 2 and 3 ancestors in bank 1, set 53),
which the rule does not need.

A refused install that names a way *parks* its node. The node gives its line
and its parent's count back as before, and then its pending-table entry as
well. A parked leaf's requests wait in the request queue as an orphan that is
marked parked, at the tail of the orphan list. A parked node of level 1 to 3
parks every node whose lookup waits in its list, one a cycle, and then frees
its entry. A parked node therefore holds no entry, count, fill buffer or
victim buffer, and no lookup ever waits in a parked entry.

Parked orphans wait in a parked list of their own and go on one at a time,
oldest first. The oldest parked orphan takes an entry on the terms of a west
miss once, in addition, no purge runs and no entry holds the *turn*, and it
then goes ahead of the ordinary orphans and west misses. Its new entry holds
the turn, and so does every entry that a lookup of its walk makes. An entry
gives the turn up when it is installed, fails or parks again. The walk that
holds the turn is an ordinary walk that can use the whole table, however many
nodes are parked. Walks that meet one full set therefore never hold counts in
it together, and a purge never races a round of the node that it serves.
While the oldest parked orphan waits for a purge or the turn, ordinary orphans
and west misses take entries past it, so a purge holds up only the walks that
it serves.

A refusal that names a way does not park a node of the walk that holds the
turn when no purge runs and the refusal starts none. The node looks its parent
up again at once and names from the next way at its next refusal. A refused
node whose walk does not hold the turn takes it in the same way when no entry
holds it and no node is parked, in the parked list or still in its entry. The
refusals of one walk thus name the ways of its set in turn while they cannot
start a purge. A new entry names from way 0, so a node that parked at every
such refusal would name way 0, its own parent, at every round. At its fourth
refusal that names a way the node parks all the same, since it has then named
every way once, and the walks that keep those ways from being purged get the
entries that its walk held.

An install refused without a named way meets a set in which a way that
counts no children is held, blocked or in cycles 4 to 7 of another operation,
or a bank without room for another hold, and each of these ends without an
install. The node keeps its entry and its parent's
count, gives its line back and is fetched again with the counter that it
holds, and its next install goes in a quiet window like an evict's, so that a
stream of hits to the busy way cannot refuse it again. A line that came from
the writeback station or that its parent's overflow marked dirty looks its
counter up again first. Such a node never needs a new entry.

The purge enters a level 1 child that answers *counts children* once. When the
child gives that answer again after its own children are gone, a walk under it
holds the count, and the purge passes the child over, so every purge ends
after at most 128 + 129 ``K`` evicts, ``K`` being the number of entered
children. An evict that is refused only because an
operation in cycles 4 to 7 hits its way is sent again after a quiet window, in
which the router holds every west request from four cycles before the evict
until its answer, so a stream of hits to the child cannot refuse it for long.
The purge raises the sequencer's existing queue-full signal for the window.

What is seen at the ports
-------------------------

No port is added at any level. At the top ports a purge shows as writebacks of
the dirty lines that it evicts, each under its parent's new counter like any
victim, and as later fetches of the evicted nodes when requests need them
again. A refused node is fetched again in every round, so its line can appear
on ``fetch_*`` once for each refusal, and each of those fetches counts in
``MISS_COUNT``. The parent update of an evicted dirty line can take a format
transition or an overflow of the purged node or of an entered child, which
count in ``TRANSITION_COUNT`` and ``OVERFLOW_COUNT``. An overflow's re-MAC then
fetches and writes back the node's other children as for any overflow, and
those fetches count in ``MISS_COUNT`` too. During a quiet window every west
request waits, so ``req_ready`` can fall for about 20 cycles, once for each
evict refused for cycles 4 to 7 and once in each round of a node whose install
was refused without a named way. A parked leaf's requests keep their entries
in the request queue until it installs, and slow the west port as the section
*Requests* of the Koala-MIE interface gives it.
Counters, failures and the order of completions are as before.

At the bank's ports the changes are these:

==================  ===========================================================
Port                Change
==================  ===========================================================
``req_op``          7 is evict, until now unused
``req_minor``       bits [1:0] of an install give the way from which a refusal
                    names a way
``rsp_status``      for evict, 0 evicted, 1 not cached, 2 refused because the
                    way is pinned, held, blocked or in cycles 4 to 7, 3 refused
                    because the way counts children
``rsp_event``       on an install answered status 3, 1 when it names a way. On
                    an evict, 3 when a clean line was evicted, and 1 with
                    status 2 when the way was refused only because an
                    operation in cycles 4 to 7 hits it
``rsp_tag``         the named way's tag on an install that names a way, and
                    the evicted line's tag on an evict with event 3
``victim_*``        a dirty evicted line, kind 0, in the evict's cycle 8
==================  ===========================================================

Order of the operations
-----------------------

1. The refused install answers status 3, ``rsp_event`` 1, and the named
   node's tag. The refused node unlinks its parent and parks, and its entry
   goes. When the purge that it starts, or one that already runs, has ended
   and the orphans parked before it have gone on, its leaf's requests take a
   new entry, and the walk looks the parent up again, fetches, checks and
   installs the node. A refusal that starts no purge while none runs parks
   nothing when its walk holds the turn or takes it, and the node looks its
   parent up again at once, unless it is the node's fourth refusal that names
   a way.
2. The purge sends an evict for each of the named node's 128 child slots in
   slot order, one at a time, each after the answer to the one before. An
   evicted dirty child goes through the station as an install's victim does:
   the update of its parent (the named node), its MAC pass, its writeback and
   the unlink of its parent. An evicted clean child only unlinks its parent. A
   child that is not cached is passed over. A child refused with status 2 is
   sent again at the next retry tick, every 16 cycles, or after a quiet window
   when ``rsp_event`` is 1.
3. A level 1 child of a level 2 node that counts children answers 3. The
   purge then visits that child's 128 slots in the same way, waits until both
   victim buffers are free, and evicts the child again. A second answer 3 of
   the same child passes it over.
4. After the last slot the purge waits until both victim buffers are free, and
   ends.

An evict claims a victim buffer from its issue to its answer as an ordinary
install does. It is sent only while no install holds the line bus, no install
or evict goes out in the three cycles after it, and the router leaves the
bank's next slot empty after it, since the way's valid bit changes one cycle
later than that slot would read it.

Interactions
------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - A held or blocked child (queued requests, a transition, an overflow, a
       wait for an update register)
     - The evict is refused with status 2 and sent again every 16 cycles
       until the hold or block ends. The child's queue and its order are not
       touched, since an evict never joins.
   * - A child in cycles 4 to 7 of another operation
     - Refused with status 2 and ``rsp_event`` 1, and sent again after a
       quiet window.
   * - A pinned way (the root)
     - Never named and never a child, and an evict of it would be refused.
   * - A child whose line is in an update register
     - The line is read from the register and the register freed, as for an
       install's victim.
   * - The named node or an entered child overflows during the purge
     - An evicted dirty child's parent update joins the blocked node and waits
       in the station until the release, where the re-MAC MACs it under the
       new counter, as for a child that an install evicts during a re-MAC. A
       touch of a child that the purge evicted misses and finds the child in
       the station. The purge waits for the station at its next drain. A
       node overflows at most once in one purge, because every later update
       of it comes from another child slot, which the rebase left at 0.
   * - A parent update of the purge takes a transition or waits for an update
       register
     - The node is blocked for 20 cycles, or until the bank's next cycle
       without a data read writes a register through. The parent update
       joins, and its replay follows the bank's report or, when the
       sequencer drops the report (IN-4), the restart timer.
   * - A leaf overflow exchange of a child
     - The child is blocked until the exchange ends, so its evict waits.
   * - A refusal while a purge runs, or that names a level 3 node or a node
       above a pending node that is not parked
     - No purge starts. The refused node parks while a purge runs, or while
       another walk holds the turn or a node is parked, or at its fourth
       refusal that names a way. Otherwise its walk holds or takes the turn,
       and the node walks again at once.
   * - An install refused without a named way (a held or blocked way, one
       in cycles 4 to 7 of another operation, or no room for a hold)
     - The node keeps its entry and count, is fetched again and installs in
       a quiet window. A stream of hits to the busy way is held for about 20
       cycles, and the install takes a way that only the stream kept busy.
   * - Misses of other leaves while a parked orphan waits for a purge or the
       turn
     - They take entries past the parked orphan, or wait as ordinary orphans
       only while the table has no room, so hits and other misses go on
       during the purge.
   * - A new walk under the named node during the purge
     - It is not parked, so its child may be installed behind the scan and
       keep the node counted. The purge passes over a child that such a walk
       holds and ends, and the next refusal names a way again. No bound holds
       with such traffic.
   * - Several walks refused in one set, none of whose named ways may be
       purged (their ways count only each other's walks)
     - Every refused walk but the one that holds the turn parks and gives its
       count and entries back, and the walks go on one at a time, so the
       walk that goes on finds ways whose counts are 0, and the whole table.
   * - A parked node's parent is evicted while it waits, fetched again by a
       later walk and refused there
     - The parent parks as well, and the walk that waits in its list parks
       with it. When the parked leaf takes the turn, its lookup makes an
       entry for the parent that holds the turn too, and the parent's
       refusals name the ways of its own set in turn.
   * - A MAC mismatch of the refused node or a node above it
     - Its requests fail as before, and the purge runs to its end. An entry
       of the turn that fails gives the turn up.
   * - A core reset
     - The purge, the orphans, parked or not, the pending table with its
       named ways and turn, and the bank's pending invalidation are cleared
       with the rest of the core. A reset of the AXI domain alone does not touch the purge.

Completion bound
----------------

The bound holds for a request accepted while the engine is enabled and has no
other request outstanding, no victim in the station, and no overflow, re-MAC
or repack running, while no other request is accepted until it completes. The
memory side returns each line ``F`` cycles after its ``fetch_valid`` and each
writeback credit within 46 cycles, as for ``INIT``. The figures below come from
the RTL's pipeline as the specification states it:

* A walk costs 12 cycles for the miss and one lookup for each missing level,
  then for each fetched level a station lookup, the read, the MAC pass, the
  install and the replay that gives the next level its counter, about
  ``F`` + 55 cycles, and 12 cycles for the final replay. ``L`` fetched levels
  take at most ``L`` (``F`` + 75) + 40 cycles.
* A refused node's round, from one install to the next, is the unlink, the
  lookup, the station lookup, the read, the MAC pass and the install, at most
  ``F`` + 60 cycles. The request's node is the only one parked, so its leaf's
  requests take a new entry within a few cycles after the purge ends. When
  the parked node is above the leaf, the leaf's own lookup makes the node's
  entry again first. 20 cycles are allowed for both.
* An evict's answer returns 11 cycles after its issue, and the next evict goes
  out two cycles later, so an evict takes 13 cycles. Installs and the other
  operations of the rounds can delay it by the line bus and the empty slots,
  so 20 cycles are allowed for each.
* A dirty evicted line holds a victim buffer for its parent update, its MAC
  pass, its writeback and its unlink, about 40 cycles, and evicts wait for a
  free buffer. Its parent update can also find the parent blocked by a
  transition or a wait for an update register, which its replay ends within
  60 cycles, the bound of case IN-3 of the design review with the report
  dropped as IN-4 allows. So 100 cycles are allowed for each dirty line, and
  the bound holds whether or not the bank's report reaches the sequencer.
  Each wait for both buffers to be free is at most 100 cycles.
* A parent update that overflows its node blocks the purge through that
  node's re-MAC of its 127 other children, at most ``M`` = 127 max(18,
  (``F`` + 7) / 4) + 100 cycles (the specification's *Node overflow*, with
  100 cycles for the release and its mend): 2,386 cycles at ``F`` = 24 and
  about 6,700 at ``F`` = 200.

A purge of a node with ``K`` level 1 children that count children (``K`` is 0
for a level 1 node and at most 128 for a level 2 node) sends at most
``N`` = 128 + 129 ``K`` evicts and waits ``K`` + 1 times for the station. Its
parent updates overflow at most ``O`` nodes, at most one per node updated, so
``O`` is at most 1 + ``K`` and at most ``D``, the number of dirty lines that it
evicts. It takes at most

   ``P`` = 20 ``N`` + 100 ``D`` + 100 (``K`` + 1) + ``O`` ``M`` cycles.

Each refused install of the request's walk waits for at most four rounds
before a node that may be purged is named, for its purge, for the return of
its requests, and for at most two more rounds until the install that takes the
freed way. The walk holds the turn from its first refusal that starts no
purge, so its refusals name the ways in turn. With ``L`` fetched levels and
purges ``P1`` to ``PL``, the request completes within

   ``L`` (``F`` + 75) + 40 + the sum over its refused installs of
   (6 (``F`` + 60) + 20 + ``Pi``) cycles.

A hit completes after 10 cycles, and a walk that meets no full set within
``L`` (``F`` + 75) + 40 cycles, 1,140 at ``F`` = 200. One refused install
whose purge clears a level 1 node with one dirty cached child adds at most
3,140 + 6 ``F`` cycles without an overflow, and 3,140 + 6 ``F`` + ``M`` cycles,
about 11,000 at ``F`` = 200, when that child's update overflows the node.

The directed case of IN-1 (``tests/in1``, ``F`` = 24) fetches three levels for
its last request and refuses one install, whose purge clears level 1 node 146
with one dirty child, leaf 18,688, whose update raises slot 0 of the node from
0 to 1 and so can take neither a transition nor an overflow (``K`` = 0,
``D`` = 1, ``O`` = 0). The bound is 3 x 99 + 40 + 6 x 84 + 20 + 2,560 + 100 +
100 = 3,621 cycles.

The worst case is four refused installs that each purge a level 2 node with
128 counting children, with up to 1,020 dirty lines evicted in all (the cache
less the request's own path) and an overflow of every node that they update,
516 in all. That gives 4 x 345,700 + 102,000 + 516 ``M`` + 4 (``F`` + 75) + 40
+ 24 (``F`` + 60) + 80 cycles, about 4.94 million cycles or 5.5 ms at ``F`` = 200,
of which 3.44 million are re-MACs. It needs about 1,000 cached lines under four
named nodes, and a purge of a level 1 node with few cached children, the usual
case, takes a few thousand cycles.

Cost
----

==========================  =================================================
Item                        Change
==========================  =================================================
bank registers              13 flops: three bits in each of the four pipeline
                            records from cycle 4 to cycle 7, and the
                            invalidation one cycle after an evict
bank logic                  the evict condition, the named-way choice, the
                            select of the reported tag, the clear of a valid
                            bit, and the answer, event and victim terms, an
                            estimated 160 cells
sequencer registers         about 130 flops: the purge unit (state, target,
                            depth, two slot counters, the entered child and
                            the quiet count, 49 flops), the named way, parked,
                            turn and quiet bits of each pending entry (30),
                            the parked list's head, tail and second element
                            (15) and its oldest node (26), the install's
                            quiet window (4), the evict answer (1) and the
                            evict spacing (2)
sequencer and router logic  the purge unit (about 280 cells), the evict
                            choice and its fields, the ancestor check against
                            every pending entry, the turn, the move of a
                            parked leaf's list to the parked list and its
                            pop, the install's quiet window, the claim count
                            and two terms of the queue-full signal, an
                            estimated 1,200 cells in all, and one term of the
                            router's empty slot
partition ports             none
hit path                    unchanged, 10 cycles and one counter a cycle
==========================  =================================================

The cell figures are estimates from the changed modules, not from the flow.
Against the top's own 49,439 cells (flow run 85) the change is about 2%. The
refusals without a named way, the fourth refusal's park and the parked list
add 35 flops to the sequencer. A generic Yosys synthesis of the sequencer
alone (``read_slang`` and ``synth -flatten``, no cell library) gives 29,525
cells at commit 8aaa66c against 28,748 at commit a38d6a3, so they cost about
800 generic cells, about 3% of the sequencer.

The bank's cycle 3 gains the evict condition beside the install check and a
select between the named and the install way in front of the reported tag.
The tag write enables, which the install way drives, are unchanged.
Whether the bank (+12.2 ps at the slow corner, routed in release 1.1) and the
top take these terms without a new violation is for their next flow run to
show.

IN-4 stays open. Its fix needs a queue of block-end reports, or a register of
one report for each bank, in front of the sequencer's one report a cycle, and
a report kept for a node whose entry is made later. The bound above allows
for a dropped report with the restart timer, so it does not depend on that
fix.

Verification
------------

On a copy of commit 049a2b5 with ``eco/in1.patch`` applied, whose ``rtl/`` is
the present one, ``make rtl``, ``make unit``, ``make bench`` (13 of 13 runs,
1,000 counters per 1,000 cycles and a hit latency of 10 cycles), ``make
review`` (25 of 25 cases), ``tb/seeds.sh`` (66 of 66 runs) and ``make
control-x-rtl`` (no unknown control output in 400 cycles) pass. The directed
case of IN-1 completes its last request after 2,126 cycles, within its bound
of 3,621. The first form of this change completed it after 453 cycles, because
its refused node went on with its rounds during the purge and took the named
node's way as soon as the count fell. A parked node waits for the whole purge,
128 evicts at least.

With parked nodes that hold no entry, ``make rtl`` is clean and ``make unit``
(13 of 13), ``make in1``, ``make bench`` (13 of 13 runs, 1,000 counters per
1,000 cycles and a hit latency of 10 cycles), ``make seeds`` (66 of 66 runs)
and ``make review`` (25 of 25 cases) pass. The directed case of IN-1 still
completes its last request after 2,126 cycles. The case of RV-1 (the IN-1 set,
level 1 nodes 1, 3 and 5 and level 2 node 0 cached through leaves 128, 384
and 640, then verifies of leaves 213, 469 and 725 sent back to back) stopped
for good on release 1.3, and now completes the three requests after 2,129,
1,954 and 2,047 cycles with the reference model's counters. The directed cases
of ``tests/in1``, run by ``tests/in1/run.sh`` on this RTL, complete as well:
``in1_park`` (RV-1) after 2,134, 1,957 and 2,048 cycles, and
``in1_park_parent`` (RV-2) its four grouped requests after 287, 2,213, 1,613
and 982 cycles, all with the reference model's counters.

With refusals without a named way that keep their entry, the turn holder's
park at its fourth refusal and the parked list apart, ``make rtl`` is clean and
``make unit`` (13 of 13), ``make in1``, ``make bench`` (13 of 13 runs, 1,000
counters per 1,000 cycles and a hit latency of 10 cycles), ``make seeds``
(66 of 66 runs) and ``make review`` (28 of 28 cases) pass, and ``make model``
passes 35 of 35 configurations. The directed case of IN-1 completes its last
request after 2,126 cycles, and after 3,006 at a read latency of 200, as before.
``in1_park`` completes after 2,134, 1,957 and 2,048 cycles as before.
``in1_park_parent`` completes its four grouped requests after 287, 4,224, 288
and 2,842 cycles (287, 2,213, 1,613 and 982 before). The misses of leaf 3 and
of the walk that installs node 1,024 no longer wait behind the parked leaf 71,
so node 0 is evicted and fetched again during the first purge, and leaf 71's
walk meets a second purge before it completes.

The review cases of the findings below were run from the top's ports with
``tests/in1/run.sh`` and a bench whose request limit was raised to 512, on the
RTL of commit 321c6f1 and on this RTL:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Case
     - Commit 321c6f1
     - This RTL
   * - ``rp_dead`` (``F`` = 200)
     - leaves 469, 725 and 900 never complete, and the ports are quiet for
       28,260 cycles
     - all 443 requests complete with the model's counters, leaves 469, 725
       and 900 after 795, 549 and 547 cycles
   * - ``rp_busy``
     - leaf 469 completes after 1,654 cycles, 43 cycles after the stream of
       hits ends, and its line is fetched 19 times
     - leaf 469 completes after 267 cycles, refused once and installed in
       the quiet window that follows (196 cycles without the stream)
   * - ``rp_stall``
     - the six misses complete after 1,435 to 1,523 cycles and the verify
       hit of leaf 51,456 after 1,410
     - the six misses complete after 198 to 291 cycles, the hit after 208,
       and request 5 after 2,134
   * - ``rp_dead_noe``, ``rp_nobusy``, ``rp_nostall``
     - complete
     - complete

Review findings
---------------

The design review's findings on the first form of this change (FX-1 to FX-7)
are settled as follows. The cases of FX-1, FX-2 and FX-6 are directed cases
from the top's ports, run on a copy with the first patch and on one with this
patch, at a read latency of 24 cycles unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Finding
     - Change
     - Case and result
   * - FX-1
     - A counting child is entered once and passed over on a second answer
       3, and no node above a pending node that is not parked is purged.
     - Region of 2^24 lines. Leaves 91,648, 26,112 and 58,880 are read first,
       so bank 3, set 34 holds level 2 node 5 in way 0 and level 1 nodes 716,
       204 and 460. Leaves 82,059 and 139 are then read together. With the
       first patch, the refusal of leaf 139 starts a purge of node 5, node 641
       answers 3 seventeen times, and neither request completes within 30,000
       cycles. With this patch node 5 is not purged, node 716 is, and the two
       requests complete after 2,242 and 2,158 cycles.
   * - FX-2
     - A refused install that names a way parks its node, and parked nodes go
       on one at a time, oldest first.
     - Region of 2^24 lines. Level 1 nodes 199, 455, 711 and 967 are cached
       in bank 0, set 32 without a cached child, and leaves 25,472, 58,240,
       91,008 and 123,776, which map to that set, are read together. The
       first patch did not stall, at a read latency of 24 or 200: the first
       refused node's unlink left its parent's way free long enough for
       another install. The livelock needs installs that always miss those
       gaps, which no case has made. With this patch the first refusal parks
       its node and every request completes.
   * - FX-3
     - The bound counts the re-MACs (``O`` ``M``) and 60 cycles of a
       transition for every dirty line, and the port section lists the
       re-MAC's traffic and the counters.
     - The directed case of IN-1 completes after 2,126 cycles against its
       bound of 3,621, and after 3,006 against 5,205 at a read latency of
       200. No case makes a purge overflow a node.
   * - FX-4
     - The claim is that the set a node installs into holds at most two of
       its ancestors and at most one level 3 node, which take at most two of
       its ways.
     - ``eco/in1_set_sharing.py`` passes (at most 2 such ways at every
       level), and fails with ``--level-step 0`` (up to 4).
   * - FX-5
     - The transition and register waits of a purge's parent updates are
       stated and bounded with the restart timer, so the bound holds with
       IN-4 open. The specification now says that a wait for an update
       register ends at the bank's next cycle without a data read.
     - The bound's derivation. No case makes a purge's update take a
       transition or wait for a register.
   * - FX-6
     - An evict refused only for cycles 4 to 7 is answered ``rsp_event`` 1
       and sent again after a quiet window.
     - The case of IN-1 with a verify of leaf 18,688 every 4 cycles while
       request 5 runs. With the first patch the evict of leaf 18,688 is
       refused at every retry tick and request 5 does not complete within
       30,000 cycles. With this patch the evict is refused once and then
       taken, and request 5 completes after 3,894 cycles (a second purge
       follows, because the stream fetches leaf 18,688 again).
   * - FX-7
     - The bank table lists event 3 and the tag of a clean evict, and the port
       section lists the refused node's fetch in every round. A parked node
       is not fetched while the purge runs, so a purge no longer adds a fetch
       every round.
     - The tables above.

The review of the RTL repairs (the design review's section *Review of the RTL
repairs*) found four faults of the parking rule as it stood in release 1.3,
where a parked node kept its entry and the turn passed only among parked
entries. They are settled as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Finding
     - Change
     - Check
   * - RV-1
     - A parked node gives its entry up, and its requests wait as a parked
       orphan, so the walk that holds the turn takes its entries from a table
       that parked nodes do not fill.
     - Message model ``parked_in_entries`` (three leaves refused in one set
       with a table of four entries) deadlocks on the rules of release 1.3,
       and ``parked_without_entries`` passes.
   * - RV-2
     - No lookup waits in a parked entry, since a parked node above a leaf
       parks the walks in its list and frees its entry. The entries that the
       turn holder's lookups make hold the turn too, so a parent that is
       fetched again for it is refused as part of its walk and names its own
       set's ways in turn.
     - Message model ``parent_parked_in_entry`` (leaf 4 parks, its parent
       is evicted by the walk of leaf 6, fetched again for leaf 4 and
       refused) deadlocks on the rules of release 1.3, and
       ``parent_parked_without_entry`` passes.
   * - RV-3
     - The message model now has the pending table's margins, orphans, parked
       nodes and the turn (*Koala-MIE protocol models*, section *Inclusion
       stall*).
     - ``make model``
   * - RV-4
     - A node whose reserved lookup may go is left out of the ring at the
       retry tick, so its lookup goes as a walk, not as a probe.
     - The directed case of IN-1 with a lead of 0 to 15 cycles before each
       request: request 1 (four fetched levels) took 392 cycles at leads 6
       and 9 and 379 otherwise on release 1.3, and takes 379 at every lead.
       The last request takes 2,126 cycles at every lead.

The review of parked nodes without entries (commit 321c6f1) found the faults
below. They are settled as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Finding
     - Change
     - Check
   * - RP-1
     - A refusal without a named way keeps its node's entry and count, and the
       node is fetched again, so only the turn's node walks again after a
       refusal and needs a new entry.
     - Message model ``unnamed_refusals_in_entries`` deadlocks on the rules
       of 321c6f1 and ``unnamed_refusals_keep_counts`` passes. Case
       ``rp_dead`` completes.
   * - RP-2
     - The next install after a refusal without a named way goes in a quiet
       window. The bank does not tell a busy way from a held one, so every
       such round takes the window.
     - ``busy_way_refuses`` deadlocks on the rules of 321c6f1 and
       ``quiet_install`` passes. Case ``rp_busy`` completes leaf 469 after
       267 cycles.
   * - RP-3
     - Parked orphans wait in a list of their own, which ordinary orphans and
       west misses pass while the oldest parked orphan waits for a purge or
       the turn.
     - Case ``rp_stall``. The message model has no flow control and checks
       only the order and completion of the orphans.
   * - RP-4
     - The node of the turn parks at its fourth refusal that names a way and
       starts no purge.
     - ``turn_holder_spins`` deadlocks on the rules of 321c6f1 and
       ``turn_holder_parks`` passes. No case from the ports.
   * - RP-5
     - A refused node takes a free turn only while no node is parked, in the
       parked list or still in its entry.
     - Reading. The model stows a parked node in one step.
   * - RP-7
     - The model's omissions are listed in *Koala-MIE protocol models*,
       section *Inclusion stall*.
     - none needed
