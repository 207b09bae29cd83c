Koala-MIE protocol models
=========================

Two Murphi models check the parts of the engine whose main job is ordering and
ownership. ``model/murphi/koala_messages.m`` covers the messages between the
engine and the memory side: walks, fetches, read returns, evictions with their
parent updates, overflow re-MACs, credits, tampering and core reset.
``model/murphi/koala_bank_pipeline.m`` follows one bank cycle by cycle from
cycle 2 to cycle 8, with the tables that its hold check reads in cycle 3 and
that cycle 7 writes. Both were written from the specification before the RTL.

Every protocol rule that a model depends on is a named constant set to 1,
except the fill-buffer rule of PM-4, which inclusion replaced and which one
configuration turns on in its place, and ``PURGE``, ``PARKING`` and
``ENTRIES``, which the IN-1 configurations set, so that every other
configuration keeps the rules without the purge and without a limit on
pending entries. The check script runs each model with all
rules applied, then leaves each rule out in turn and expects the
counterexample that the rule prevents. A rule that the specification does not
yet state is listed in *Findings* with the change that it needs.

Running the checks
------------------

The models need Rumur (Debian package ``rumur``) and GCC. You run them with
the check script:

.. code-block:: sh

   model/murphi/run.sh              # both models
   model/murphi/run.sh pipeline     # one model

The Makefile's ``model`` target runs the same script. The script translates
each configuration with Rumur, compiles the verifier with ``-O2 -mcx16`` and
runs it, two configurations at a time with one thread each, and prints one
line per configuration as it finishes. One thread per verifier loses little,
because the verifier's final deadlock pass runs on one thread anyway. It stops
a verifier after 300 s or at 1.5 GB of address space, writes its files to
``build/murphi`` and ends with a count of passed and failed checks. It exits
with status 1 if a configuration that applies every rule finds an error, or
if a configuration that leaves a rule out does not find the expected one. The
number of configurations run at once and the work folder can be changed with
``MODEL_THREADS`` and ``MODEL_BUILD``. These checks do not run in CI.

Verifiers are built without counterexample traces, which halves their compile
time, and a verifier is kept while its configured model and the tools are
unchanged. A configuration with an unexpected verdict is built again with its
trace and run again, so its log (``build/murphi/NAME.log``) always shows the
trace. To keep the traces of the expected violations as well, you set
``MODEL_TRACES=1``.

A configuration passes when every invariant and assertion holds in every
reachable state, and when from every reachable state a state can be reached in
which every request has completed and nothing is left in flight. The second
condition is the deadlock check. It also catches a livelock from which no
path leads out.

Message model
-------------

The model contains the engine, the memory side and an attacker on the memory
bus. Each step is one message or one table update, so the bank's pipeline is a
single step here.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Contents
   * - tree
     - the root on chip and pinned, ``MIDDLES`` nodes below it, and
       ``LEAVES_PER_MIDDLE`` leaves below each. Every node has two slots, and
       each leaf slot protects one line. A counter has a major of 0 to 3 and a
       minor of 0 or 1. An increment overflows when the minor is 1 and may
       overflow earlier, which stands for a line whose format is full.
   * - cache
     - one set of two ways besides the root, or two sets of two ways
       (``SETS``), with dirty, held and blocked state, and a queue of waiting
       operations for each node. Inclusion is read from the state instead of
       a count. A node with a child that is cached, in the writeback station,
       or looked up and not yet installed is never a victim.
   * - sequencer
     - pending entries that look up the parent counter, fetch, check and
       install, requests replayed in order, internal verifies, updates and
       touches, one overflow at a time with the re-MAC of every other child,
       and with ``PURGE`` the purge of a named node
   * - stations
     - two fill buffers, two fetch credits, one writeback buffer and two
       writeback credits
   * - memory side
     - a line store in which each line carries the counter that it was MACed
       under, fetches served and returned in order against read-return
       credits, writebacks applied in order, and the channel's write of a
       protected line after each update answer
   * - attacker
     - once after each INIT, records a line and puts it back later, or
       corrupts a line
   * - reset
     - a core reset clears both sides and everything in flight. INIT writes
       every node under new keys through the writeback port before the engine
       is enabled. The deadlock check applies after the last reset, since a
       reset ends every request.

A read return that no walk or re-MAC is waiting for is an error, and so is a
credit beyond the count that the specification gives.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - ownership
     - each node has at most one trusted copy in the cache, in a checked fill
       buffer or in the writeback station
   * - data
     - a line that passes its check is the newest version of its node. Until
       the attacker acts, no line in memory passes its check under the newest
       counter unless it is the newest version, or a newer copy is on chip or
       being written, and when everything is idle, memory holds the newest
       version of every node that is not cached and every protected line
       carries its current counter.
       Every counter answered equals that of a reference that applies the
       requests to each leaf in acceptance order. A request fails only after
       the attacker has acted.
   * - order
     - requests to one leaf complete in acceptance order
   * - inclusion
     - the parent of every dirty cached node and of every node in the
       writeback station is cached
   * - deadlock
     - from every state, a state with every request completed and the engine
       drained is reachable

.. list-table:: Message model configurations
   :header-rows: 1
   :widths: 26 20 14 40

   * - Configuration
     - Tree
     - Requests
     - What it adds
   * - ``messages_two_leaves``
     - 1 middle, 2 leaves
     - 3, 2 at a time
     - walks that meet at a shared parent, an overflow of the middle node
       with a leaf to re-MAC, leaf overflows with protected lines to re-MAC
   * - ``messages_two_middles``
     - 2 middles, 1 leaf each
     - 2, 2 at a time
     - victims whose parent is no longer cached, a root overflow with a
       middle node to re-MAC
   * - ``messages_attack_reset``
     - 1 middle, 2 leaves
     - 2 per INIT
     - the attacker, and one core reset at any point followed by INIT
   * - ``purge_frees_the_set``
     - 2 middles, 2 leaves each, in two sets, started warm
     - 1
     - the purge of IN-1, as *Inclusion stall* describes

The model leaves out the formats, so a transition is only a delay and is not
modeled. Apart from the configurations of IN-1 it has one fully associative
set, so it cannot show a set that fills while other sets are free. The MAC
partition is a single step with no buffers of its own, and credits come back
at once. The request queue depth and the flow control on ``req_ready`` are not
modeled. The channel holds at most one write of each protected line in flight.
A larger tree or a third request in the two-middle tree runs past the
five-minute limit, so the two-middle tree with three requests was run once
outside the script, as *Run figures* gives it.

Bank pipeline model
-------------------

The model is one set of one bank. Each Murphi step is one clock. Every stage
from cycle 2 to cycle 8 does its work on the state as it stood at the start of
the cycle, and the router then puts at most one operation into cycle 2. The
operations are verify, update, install and release. In any cycle the router
may take the west request or a sequencer operation, or leave the slot empty,
which covers the sequencer's priority together with any sequencer latency.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Contents
   * - ways
     - valid, node, dirty, hold count, overflow block, repack timer, register
       wait and broken round, and the data SRAM line of each way
   * - update registers
     - node, way, line and whether the line has been written back. A register
       writes back in a cycle without a data read at cycle 4 and without an
       install write at cycle 5.
   * - router
     - one operation a cycle, from the west input register or the sequencer,
       the slot after an install left empty, installs at least four slots
       apart, and ``seq_overflow_ok`` on at most one update in flight while
       the overflow buffer is free
   * - sequencer
     - a pending entry per node whose fetch and check end after any delay,
       the late-miss count, a queue per node replayed in rounds with
       ``req_first`` and ``req_joins``, and release after an overflow's
       re-MAC or after an overflow was held back
   * - events
     - an update at cycle 7 may take a transition or an overflow. A
       transition blocks its node for two cycles.

A line is a version number, the count of updates applied to it. The repack is
shortened because a shorter block leaves more interleavings open, and the real
repack takes 128 / ``REPACK_WIDTH`` + 4 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - order
     - requests to one node are served in arrival order, and a replay is
       served only at the head of its queue
   * - data
     - every served request reads the newest version of its node, and its
       counter counts every earlier update. No request that passed its hold
       check before a block set on its node is served after it, so none uses
       an old format or major. A victim line carries every update. An update
       is never applied to a way that has been given to another node, and a
       register is never written back over another node.
   * - holds
     - a served replay finds a hold count above zero, and a replay never
       misses
   * - deadlock
     - from every state, a state with every request served, every queue
       empty, every hold count zero and no block is reachable

.. list-table:: Pipeline model configurations
   :header-rows: 1
   :widths: 26 14 10 12 38

   * - Configuration
     - Nodes, ways
     - Registers
     - Requests
     - What it adds
   * - ``pipeline_cold``
     - 2 in 1
     - 1
     - 3
     - misses, late misses, installs over a victim, first replays
   * - ``pipeline_warm_two``
     - 2 in 2, cached
     - 1
     - 4
     - back-to-back updates and verifies, displacement, register waits,
       two overflows close together
   * - ``pipeline_warm_three``
     - 3 in 2, two cached
     - 2
     - 3
     - two registers shared by three nodes, with misses and evictions

The model leaves out the formats and the rank correction of the update
registers, the touch, lookup and unlink operations with the child counts, the
pinned root, the 8-entry table of hold counts and blocks with its limit on
installs, the MAC and fill path, the other banks and the response merge.

Decisions the specification left open
-------------------------------------

The models rest on these decisions, which the specification should state.

* The walk checks a fetched line under the parent counter it looked up, not
  under the parent's counter when the line returns.
* The router issues requests to one leaf in acceptance order.
* A replay that was served at cycle 3 and then held back at cycle 7 gives its
  count back, so the rule that the hold count goes up by one holds for a
  replay as well as for a new request.
* A parent update dropped by an overflow (the specification's section
  *Misses, evictions, transitions and overflow*) may already have joined the
  blocked parent and been counted there. The sequencer must still replay it once, as
  a verify, or the parent's hold count never returns to zero. The message
  model's queues carry no counts, so this rule is argued, not checked.
* A walk whose parent overflows after the parent's lookup and before the
  fetched line returns looks the parent up again, and a line that was already
  fetched is dropped when it returns (``OVERFLOW_REWALKS``). The re-MAC may
  rewrite the line in memory under the new counter in between, and the old
  counter would then fail it with nothing tampered. The specification's
  section *Misses, evictions, transitions and overflow* says that such a node
  looks up the new counter, but not for which steps of its walk.
* A dirty child evicted during its parent's re-MAC takes the new counter in
  the writeback station at once only if the re-MAC has not yet reached it.
  Once the re-MAC's touch has missed it and the re-MAC fetches it, the
  child's parent update joins the blocked parent and waits for the release,
  so that the re-MAC's writeback of the old line lands before the victim's.
  Taking the new counter at once let the re-MAC's late writeback of the old
  line overwrite the victim in memory.

Findings
--------

The message model applies inclusion (``INCLUSION``) and the drop of a checked
line that cannot be installed (``REFUSED_INSTALL_DROPS``), as the
specification states them under *Inclusion*. Without inclusion the
two-middle tree deadlocks as PM-4 describes, and without the drop it deadlocks
as PM-10 describes. The fill-buffer rule that PM-4 first proposed
(``FILL_NEVER_WAITS``) is off, and one configuration checks it in place of
inclusion, where it also passes.

The models apply six rules that the specification already states. The IDs
are those of the design review.

* A fetch returns a line written back before it (DR-21).
* The channel completes its write of a protected line before the engine's
  fetch of it (DR-22).
* Touch is served whatever the hold count (DR-15).
* ``seq_overflow_ok`` goes to one update at a time (DR-16).
* A child in the writeback station takes the new counter of an overflowed
  parent (DR-32).
* A dirty victim whose parent fails its check is dropped. Keeping that victim
  would hold its writeback buffer for good and stop every later install.

Leaving out any of the first three gives a failure in the message model. A
first version of the pipeline model, in which ``seq_overflow_ok`` was one
level for every update in flight while the overflow buffer was free, let two
overflows through two slots apart, as DR-16 found.
The message model passes with and without the rule of DR-32.

The other rules are missing from the specification or wrong in it. Each row
gives the counterexample, the directed test that drives it on the RTL where
one exists, and the change. A row whose test is "none" is checked by the model
alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 18 36

   * - ID
     - Counterexample
     - Test
     - Change to the specification
   * - PM-1
     - Leaf L answers an update of slot 0 with {0, 1}. An update of slot 1
       overflows L, and the re-MAC fetches protected line D0 after the
       channel's write of it, MACs it under {1, 0} and writes it back. After
       release, an update of slot 0 answers {1, 1}, and the channel's write of
       D0 under {1, 1} lands before the re-MAC's writeback, which overwrites
       it. D0 then fails every check.
     - ``tests/review`` case ``tr8``, the engine's side only (the verify queued
       behind the overflow completes after all 127 writebacks)
     - The memory side applies the channel's write of a protected line after
       every writeback of that line that the engine sent before it answered
       the update whose counter the write carries.
   * - PM-2
     - Leaf B is updated and evicted, and waits in the writeback station for
       its parent update. A verify of B misses and its walk reads the
       parent's counter for B, {0, 0}, just before the victim's parent update
       raises it to {0, 1}. The victim is written back under {0, 1} and leaves
       the station, so the walk's fetch reads B from memory, checks it under
       {0, 0} and fails the verify with nothing tampered.
     - bench run ``evict`` (leaves read and updated while they wait in the
       writeback station)
     - A miss of a node that is in the writeback station takes the line from
       the station when the pending entry is made, without a parent lookup.
   * - PM-3
     - A miss answered from the station installs B dirty while the station
       still holds and writes back its own copy, so B has two trusted copies.
       If B is updated and evicted again, the two copies take parent counters
       in either order and the older line can reach memory under the newer
       counter.
     - ``tests/review`` case ``pm3``
     - Answering from the station moves the line. The station drops its copy
       and discards the result of a parent update already issued for it.
   * - PM-4
     - With two middle nodes, leaf B1 is evicted dirty while its parent A1 is
       no longer cached, and fills the writeback station. B1's parent update
       misses, and A1 is fetched and checked, but its install waits for the
       station to take a victim, which waits for A1. When both ways hold
       dirty lines, letting installs into clean ways go first does not help.
       This is DR-14.
     - ``tests/review`` case ``incl``
     - Inclusion. The parent of every cached, stationed or checked node stays
       cached, so a victim's parent update never misses. The model also holds
       the first proposal, in which a fill buffer never waits on the cache:
       a checked line that cannot be installed is dropped and looked up
       again, unless station victims wait on it, whose parent updates are
       then applied to the line in the fill buffer, which moves to the
       writeback station. Either passes, and the engine follows inclusion.
   * - PM-5
     - Verifies V0 and V1 to a cold node N, three slots apart, both miss. The
       install of N is issued with ``req_joins`` 1 while V1's miss is still in
       the pipeline. The first replay, sent two slots later, carries
       ``req_joins`` 0, so V0 uses up the count and V1's replay finds it at
       zero, where a new request would be served ahead of V1.
     - none
     - The first replay after an install is sent only after the install's
       response, with ``req_joins`` equal to the misses of that node that came
       back between the install's issue and its response. Responses come back
       in issue order, so by then every such miss has come back.
   * - PM-6
     - Replay U0 takes a transition at its cycle 7. Replay V1 of the same node,
       issued four slots after U0, is at cycle 3 in that cycle. The block is
       not yet set, and V1 is not past cycle 3, so it is served and reads the
       line during the repack.
     - none
     - A blocking update turns into a join every younger request to its node
       that has passed cycle 2, including the one at cycle 3 in the same
       cycle.
   * - PM-7
     - Replays U0, V1 and V2 of one node are issued at slots 0, 4 and 7. U0
       takes a transition, which turns V1 into a join. The repack ends before
       V2 reaches cycle 3, and the round is not broken, so V2 is served before
       V1. The same happens when a replayed update is answered join at cycle 7
       for want of a register or of ``seq_overflow_ok``.
     - none
     - A replay answered join after its cycle 3, turned into a join by a
       blocking update or answered join at cycle 7, breaks the round.
   * - PM-8
     - With one free register, U(A), U(B) and V(A) are issued in consecutive
       slots (with the design's two registers, U(A), U(B), U(C), V(A)). V(A)
       passes cycle 3 before U(A) loads A into a register, so it reads A's
       old line at cycle 4. The register writes A back and is clean, and U(B)
       displaces it at its cycle 7. At V(A)'s cycle 7 no register holds A, and
       V(A) answers A's old counter. If V(A) is one slot later, it matches the
       register at cycle 3 and skips its data read, and at cycle 7 it finds
       no line at all.
     - none
     - A clean register is not displaced while a request to its node is
       between cycles 3 and 7. An update that finds no other register joins
       and waits for a register, as the specification already states.
   * - PM-9
     - One way, one register. An update of A loads A into the register. A
       verify of B misses, and B's install finds no victim, because A's way is
       held in a register. No other update comes to the bank, so the register
       keeps A and the install answers no free way for ever. In the design
       this needs a set whose other ways are pinned or held.
     - bank unit test (an install replaces a way in an update register)
     - Only a register that has not written its line back keeps its way from
       being a victim. Evicting a way whose register is clean frees the
       register. The engine goes further and keeps no way for a register. A
       dirty register gives the victim's line, and either kind is freed.
   * - PM-10
     - With inclusion, middle nodes A1 and A2 fill both ways. Leaves B1 and B2
       miss, their lookups are served, and B2 is checked while B1 is fetched.
       A1 and A2 each count a child that is not installed, so B2 finds no
       victim, and B1 will not either.
     - none
     - An install that finds no way gives its line and its parent's count
       back, and the node looks its parent up again.

Inclusion stall (IN-1)
----------------------

Case IN-1 of the design review is a set whose ways all hold nodes that count
cached children, so that every install into it is refused. The message model
shows it on the rules without the purge (those of release 1.2) and checks the
purge that the IN-1 fix adds, in
the smallest tree in which it can arise.

The tree has two middle nodes, A1 and A2 (nodes 1 and 2), with two leaves
each: nodes 3 and 4 under A1, nodes 5 and 6 under A2. With ``SETS`` 2 the
cache has two sets of two ways beside the root. Set 0 holds the middle nodes
and leaf 4 (``SHARED_LEAF``), and set 1 holds the other leaves. ``WARM`` ends
INIT with A1, A2, leaf 3 and leaf 5 cached, all clean or all dirty, so both
ways of set 0 count a child cached in set 1. One request is accepted, to any
leaf and slot, verify or update.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Left out
     - Why the fault is the same
   * - four ways a set
     - The refusal needs every way that is not pinned to count a child. Two
       ways that count are the same condition as four.
   * - the root in the set
     - The root is pinned and never named, so it only takes a way that could
       otherwise count.
   * - levels 2 and 3
     - The counting ways are level 1 nodes. In the directed case
       ``tests/in1`` the set holds nodes of levels 1 to 3, and the refusal
       is the same. A purge of a level 2 node, which enters a child that
       counts children, is not modeled.
   * - the level hash and a region of more than 256 level 1 nodes
     - The set map is given directly. The hash only decides which nodes
       share a set (659 level 1 nodes in ``tests/in1``).
   * - the traffic that cached leaves 3 and 5
     - The warm start stands for it. The stall depends on the state, not on
       how it was reached.

The install of leaf 4 is refused because both ways count a child. A count
ends only when its child leaves the cache, and a child leaves only when an
install into its own set evicts it. The refused walk makes no install into
set 1, so with no other request it drops its line, looks A1 up, fetches,
checks and is refused again, for ever. This is the cycle of waits of IN-1 at
any size.

The deadlock check finds it: from the state after the request to leaf 4 is
accepted, no path leads to a state in which every request has completed, so
the liveness property ``deadlock: every request completes`` is violated. The
configuration ``inclusion_stall`` applies the rules without the purge (``PURGE`` 0)
and expects that violation, and ``make model`` fails if it is not found.
Rumur's own deadlock detection would not see the stall, since the refused
retry can always fire. The trace below, from a run of ``model/murphi/run.sh
messages`` with ``MODEL_TRACES=1`` (15 configurations in 174 s), is the
directed case: INIT ends warm with dirty lines, a verify of slot 1 of leaf 4
is accepted, and its checked line faces a full set. From its last state,
every path only repeats the refusal.

.. code-block:: text

   liveness property "deadlock: every request completes" violated:
   Startstate "after power-up" fired.
   ...
   Rule "INIT writes a node", dirty: true fired.
   phase:Enabled
   ...
   cache[1].present:true
   cache[1].dirty:true
   cache[2].present:true
   cache[2].dirty:true
   cache[3].present:true
   cache[3].dirty:true
   cache[5].present:true
   cache[5].dirty:true
   ...
   Rule "request accepted", r: 0, leaf: 4, t: 1, update: false fired.
   ...
   Rule "operation reaches its bank", w: 0, early: false fired.
   ...
   pend[4].state:PendLookup
   Rule "operation reaches its bank", w: 6, early: false fired.
   ...
   pend[4].state:PendReady
   Rule "walk fetch issued", n: 4 fired.
   pend[4].state:PendFetching
   ...
   Rule "memory serves the oldest fetch" fired.
   ...
   Rule "memory returns a line" fired.
   ...
   pend[4].state:PendChecked
   ...
   Rule "memory applies a writeback" fired.

The purge (``PURGE`` 1) is modeled at the level of messages, as the IN-1 fix
states it:

1. A refused install names a way when its set is full and every way counts
   children. The named way is the one at the pending node's start position,
   which is 0 when the entry is made and moves on by one at each refusal
   (``NAMED_WAY_MOVES``). Ways are taken in node order, which is one
   placement of the nodes in the set.
2. A purge starts at a refusal when no purge runs and the named node is not
   an ancestor of the refused node. Every middle node stands for a level 1
   node, so the level condition always holds.
3. The purge visits the named node's child slots in order, one evict at a
   time. A child that is not cached is passed over. A cached child is
   evicted when it is neither held nor blocked and the writeback station has
   room, and until then the evict waits, which stands for its retries. A
   dirty child goes to the writeback station as an install's victim, with
   its parent update to the named node, and a clean one just leaves.
4. After the last slot the purge waits until the writeback station is empty,
   and ends.

The parking rule and the pending table's margins are modeled as well, since
both deadlocks that the review of the RTL repairs found (RV-1 and RV-2 of the
design review) lie there:

* ``ENTRIES`` limits the pending entries. A walk holds at most two (a leaf
  and its middle node), and one is kept for victims, so a west miss takes an
  entry while more than ``WEST_MARGIN`` (2) are free beyond the reserved ones,
  and a leaf sends its reserved lookup while more than ``WALK_MARGIN`` (1)
  are. A leaf miss that finds more than one free, no reservation and no other
  walk that can still need an entry takes one as a shallow leaf, which looks
  its middle node up without a reservation, and a miss of that lookup takes
  no entry. A miss that gets no entry waits as an orphan in arrival order.
  The entries of installed nodes that still replay their queues are not
  counted, since the model replays a queue from the node's way.
* ``PARKING`` 1 is the rule of release 1.3. A refused install that names a
  way parks its node in its entry, and the parked nodes go on one at a time,
  oldest first, while no purge runs and the node that went on before has
  installed, failed or parked again.
* ``PARKING`` 2 is the rule of the specification's *Parked nodes*. A parked
  leaf gives its entry up and waits as a parked orphan, a parked middle node
  parks the leaves whose lookups wait in its queue and gives its entry up,
  and the oldest parked orphan takes an entry with the turn once no purge
  runs and no entry holds the turn. The turn passes to the middle node entry
  that its lookup makes. ``TURN_WALKS_AGAIN`` lets a refusal that starts no
  purge while none runs walk again at once when its entry holds the turn, or
  takes the turn when it is free and no orphan is parked. A parked node
  leaves in one step, where the RTL takes a cycle for each waiting lookup
  and its unlink. No operation waits on a parked node in those cycles.
* ``BUSY_LEAF`` names a warm leaf whose way a stream of hits keeps in cycles
  4 to 7, so that no install takes it, from the end of INIT until the stream
  ends, which it may do at any step with ``BUSY_ENDS`` and never without. A
  busy way counts no children, so a refusal in its set names no way.
* Four rules of the specification's *Parked nodes* and *Refusals without a
  named way* can each be left out. With ``UNNAMED_KEEPS_COUNT`` a refusal
  that names no way keeps the node's entry, count and parent counter, and the
  node is fetched again. With ``QUIET_INSTALL`` its next install goes in a
  quiet window, which the model gives as an install that a busy way does not
  refuse. With ``TURN_PARKS`` the node of the turn parks at a refusal that
  starts no purge once its refusals have named every way (two here, four in
  the design). With ``ORPHANS_APART`` the oldest parked orphan goes first
  while it may, and otherwise the oldest ordinary orphan takes an entry past
  the parked ones, and a west miss takes one while no ordinary orphan waits
  and no parked one may go. The configurations that show the design
  review's findings RP-1, RP-2 and RP-4 leave all four out (``before_rp``),
  as the rules stood in the RTL of commit 321c6f1.

Four trees show the deadlocks. In the first (``SETS`` 2, three leaves per
middle node), leaves 4, 5 and 7 all install into set 0, whose two ways hold the
middle nodes A1 and A2, each counting a leaf cached in set 1. Three verifies,
in that order, face a table of four entries, which is the design's six scaled
to a walk of two levels: a walk, one for victims and one for a shallow leaf.
In the second (three middle nodes with one leaf each), set 0 holds A1 and A2,
A2 counts its cached leaf 5, and leaf 4 of A1 installs into set 0. A verify
of leaf 4 is refused and parks, and the walk of a verify of leaf 6 installs A3
over A1, whose count leaf 4 gave back. In the third (two middle nodes with
three leaves each, ``WARM`` 3), set 0 holds A1 and its leaf 3, which is busy
(``BUSY_LEAF`` 3), and leaves 4, 5, 7 and 8 install into set 0 as well. Leaf 6,
under A2, which is not cached, installs into set 1. Verifies of leaves 4, 5
and 6 are sent in that order. In the fourth (three middle nodes with two
leaves each, ``WARM`` 4), set 0 holds A1 and A2, which count their cached
leaves 4 and 6 in set 1, and verifies of leaves 5, 7 and 8 are sent in that
order, so that A3 installs into set 0. Every tree starts warm and clean.

.. list-table:: IN-1 configurations
   :header-rows: 1
   :widths: 30 30 40

   * - Configuration
     - Rules
     - Result
   * - ``inclusion_stall``
     - released, ``PURGE`` 0
     - deadlock, as expected
   * - ``purge_frees_the_set``
     - ``PURGE`` 1, ``PARKING`` 2
     - pass: ownership, data, order, inclusion and deadlock hold, and every
       request completes
   * - ``without_named_way_moves``
     - ``PURGE`` 1, ``PARKING`` 2, ``NAMED_WAY_MOVES`` 0
     - deadlock, as expected: every refusal names A1, the refused node's
       parent, so no purge starts
   * - ``without_turn_walks_again``
     - ``PURGE`` 1, ``PARKING`` 2, ``TURN_WALKS_AGAIN`` 0
     - deadlock, as expected: leaf 4 parks at every refusal, takes a new
       entry that names from way 0, and names A1 again
   * - ``parked_in_entries``
     - first tree, ``PARKING`` 1, ``ENTRIES`` 4
     - deadlock, as expected (RV-1): leaves 5 and 4 are parked in their
       entries and leaf 7 is refused next, so leaf 5 goes on with one entry
       free and cannot send its reserved lookup, while the others wait for it
   * - ``parked_without_entries``
     - first tree, ``PARKING`` 2, ``ENTRIES`` 4
     - pass
   * - ``two_parked_without_entries``
     - leaves 4 and 6 of the two-leaf tree in set 0, any order, warm lines
       clean or dirty, ``PARKING`` 2, ``ENTRIES`` 3
     - pass
   * - ``parent_parked_in_entry``
     - second tree, ``PARKING`` 1
     - deadlock, as expected (RV-2): leaf 4 goes on, its lookup of A1 misses
       and makes A1's entry, A1 is refused in set 0 and parks behind leaf 4,
       which waits in A1's queue
   * - ``parent_parked_without_entry``
     - second tree, ``PARKING`` 2
     - pass
   * - ``unnamed_refusals_in_entries``
     - third tree, ``before_rp``, ``ENTRIES`` 4
     - deadlock, as expected (RP-1): leaves 4 and 5 are refused without a
       name while leaf 3 is busy, keep their entries and need a reserved
       lookup, and leaf 6, admitted as a shallow leaf while they were linked,
       probes A2, which misses, so one entry stays free and nothing moves,
       whether or not the stream ends
   * - ``unnamed_refusals_keep_counts``
     - third tree, ``ENTRIES`` 4
     - pass
   * - ``busy_way_refuses``
     - third tree with a verify of leaf 4 alone, a stream that never ends,
       ``before_rp``
     - deadlock, as expected (RP-2): every install of leaf 4 meets the busy
       way, and no purge starts
   * - ``quiet_install``
     - the same, with the rules of the specification
     - pass
   * - ``turn_holder_spins``
     - fourth tree, ``before_rp``, ``ENTRIES`` 5
     - deadlock, as expected (RP-4): leaves 5 and 7 take entries and wait for
       the margin of their lookups, and A3, fetched for leaf 8, is refused in
       set 0, whose two ways lie above them, so no purge starts. A3 holds the
       turn and walks again for ever on the entry that the leaves need
   * - ``turn_holder_parks``
     - fourth tree, ``ENTRIES`` 5
     - pass

Each of the three new rules is needed by its configuration. Run once outside
the script, ``unnamed_refusals_keep_counts`` without ``UNNAMED_KEEPS_COUNT``,
``quiet_install`` without ``QUIET_INSTALL`` and ``turn_holder_parks`` without
``TURN_PARKS``, with the other rules applied, each deadlock (after 26,038, 46
and 81,621 states). ``ORPHANS_APART`` is on in every configuration that runs
with the specification's rules, and no configuration needs it, since the model
has no flow control.

With the purge on, the verifier reaches each of these states, which was shown
once with invariants that had to fail and that are not kept in the model: a
purge of A2, leaf 5 evicted by it clean and dirty, an overflow of A2 during
the purge from the evicted leaf's parent update, leaf 4 installed in the way
that A2 left, A2 evicted dirty into the writeback station, and an update of
leaf 4 completed.

The same tree with two requests runs past the script's limit, so it was run
once outside the script with ``REQUEST_BUDGET`` 2 and ``PURGE`` 1, on two
threads. It passed after 5,727,074 states and 20,527,356 rules fired in
568 s, with a peak resident size of 1.24 GB. This covers a second request
beside the purge, to an evicted child or under the named node. The first runs
of that configuration found two gaps in the model, which the last two
decisions above now settle. Without ``OVERFLOW_REWALKS``, a verify of leaf 4
failed with nothing tampered after 381,267 states: a victim's parent update
overflowed A1 while the fetch of leaf 4 was out under the old counter, which
needs no purge. With the writeback station's old shortcut, the re-MAC's late
writeback of leaf 6 overwrote the newer line that the purge had evicted, and
memory held a stale line that passed its check (2,934,188 states). A third
request whose install evicts leaf 6 would do the same without a purge. Since
the configuration is not in the script, no configuration there leaves
``OVERFLOW_REWALKS`` out.

The model leaves out parts of the design in which faults of this kind were
found after it passed (the design review's findings RP-1 to RP-4), so a pass
of the configurations above does not cover them:

* Time. The quiet window, the retry pace, the cycles 4 to 7 of an operation and
  the completion bound are not modeled, so a busy way is a flag that the
  environment clears, and the quiet window an install that the flag does not
  refuse.
* Two levels. The tree has middle nodes and leaves only, so no level 2 purge
  runs, no purge enters a child that counts children, the turn passes through
  at most one lookup, and no set holds two ancestors of another walk. A
  middle node's lookup of the root needs no margin, which stands for a
  lookup that needs a smaller margin than a leaf's.
* Steps. A parked node leaves and is stowed in one step, so the cycles
  between a node's parking and its stow (RP-5 of the design review) are not
  modeled.
* Flow control. The request queue and ``req_ready`` are not modeled, so a
  stall of the west port behind waiting orphans (RP-3) or behind a parked
  leaf's requests (RQ-1) cannot show. The model checks only that ordinary
  orphans passing parked ones keep the order and complete.
* Liveness. The deadlock check asks only that some path leads out of every
  state, so a livelock that one interleaving escapes passes, and so does a
  wait that lasts as long as other traffic does.

The model checks few of the findings of the fix's own review (the design
review's section *Review of the IN-1 fix*). FX-1 needs a level 2 purge. FX-2,
two refused walks under different parents in one set, is modeled by
``two_parked_without_entries``, but its fault is a livelock that one lucky
interleaving escapes, which the deadlock check, asking only for some path out,
does not report. FX-3, FX-5 and FX-6 concern time,
formats and pipeline cycles, which the model does not have, and the
completion bound is not checked for the same reason.

Run figures
-----------

The figures below come from one run of ``make model`` with the models and the
check script of this revision, at the default of two configurations at a time,
on the shared build machine while flows and RTL simulations of the top ran
beside it. The verifiers of the pipeline model were kept from an earlier run
and every verifier of the message model was built. It passed 35 of 35
configurations in 548 s. Before the configurations of RP-1, RP-2 and RP-4 were
added, 29 configurations took 425 s from an empty work folder. Before the
parking configurations were added, 23 configurations took 284 s on the same machine,
with a largest verifier of 234 MB, and 221 s when the verifiers were kept.
The script of the previous revision, which built every configuration first and
then ran each verifier alone on two threads, took 411 s for its 20
configurations on the same machine just before this change. A configuration
that leaves a rule out stops at its first violation, so its counts vary with
the thread count and from run to run. A time of 0 s is under one second.

.. list-table::
   :header-rows: 1
   :widths: 40 16 18 10 16

   * - Configuration
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``messages_two_leaves``
     - 668,973
     - 2,163,142
     - 57
     - pass
   * - ``messages_two_middles``
     - 58,659
     - 159,811
     - 5
     - pass
   * - ``messages_attack_reset``
     - 1,021,932
     - 4,490,903
     - 77
     - pass
   * - ``without_read_after_write``
     - 5,726
     - 14,639
     - 0
     - fails, as expected
   * - ``without_channel_before_fetch``
     - 73,649
     - 221,848
     - 2
     - fails, as expected
   * - ``without_channel_after_writeback``
     - 161,712
     - 496,551
     - 6
     - fails, as expected (PM-1)
   * - ``without_touch_never_joins``
     - 22,376
     - 56,447
     - 1
     - deadlock, as expected
   * - ``without_station_taken_at_miss``
     - 257,512
     - 809,225
     - 10
     - fails, as expected (PM-2)
   * - ``without_station_gives_line_up``
     - 84,226
     - 258,774
     - 3
     - fails, as expected (PM-3)
   * - ``without_inclusion``
     - 64,926
     - 176,699
     - 5
     - deadlock, as expected (PM-4)
   * - ``without_refused_install_drops``
     - 49,955
     - 137,763
     - 4
     - deadlock, as expected (PM-10)
   * - ``fill_never_waits_instead``
     - 80,958
     - 225,435
     - 7
     - pass
   * - ``inclusion_stall``
     - 1,660
     - 3,447
     - 0
     - deadlock, as expected (IN-1)
   * - ``purge_frees_the_set``
     - 5,295
     - 12,171
     - 0
     - pass
   * - ``without_named_way_moves``
     - 1,852
     - 3,767
     - 0
     - deadlock, as expected
   * - ``without_turn_walks_again``
     - 1,876
     - 3,807
     - 0
     - deadlock, as expected
   * - ``parked_in_entries``
     - 62,951
     - 167,473
     - 52
     - deadlock, as expected (RV-1)
   * - ``parked_without_entries``
     - 69,908
     - 191,163
     - 48
     - pass
   * - ``two_parked_without_entries``
     - 60,360
     - 155,230
     - 9
     - pass
   * - ``parent_parked_in_entry``
     - 5,400
     - 12,456
     - 1
     - deadlock, as expected (RV-2)
   * - ``parent_parked_without_entry``
     - 4,929
     - 11,420
     - 1
     - pass
   * - ``unnamed_refusals_in_entries``
     - 27,076
     - 82,316
     - 14
     - deadlock, as expected (RP-1)
   * - ``unnamed_refusals_keep_counts``
     - 86,458
     - 302,933
     - 45
     - pass
   * - ``busy_way_refuses``
     - 46
     - 69
     - 0
     - deadlock, as expected (RP-2)
   * - ``quiet_install``
     - 64
     - 96
     - 0
     - pass
   * - ``turn_holder_spins``
     - 76,337
     - 233,679
     - 36
     - deadlock, as expected (RP-4)
   * - ``turn_holder_parks``
     - 82,602
     - 253,361
     - 39
     - pass
   * - ``pipeline_cold``
     - 316,697
     - 531,983
     - 16
     - pass
   * - ``pipeline_warm_two``
     - 1,945,691
     - 3,374,683
     - 173
     - pass
   * - ``pipeline_warm_three``
     - 1,315,076
     - 2,158,347
     - 130
     - pass
   * - ``without_first_replay_after_install``
     - 28,251
     - 46,423
     - 0
     - fails, as expected (PM-5)
   * - ``without_block_turns_cycle3``
     - 167,690
     - 264,752
     - 2
     - fails, as expected (PM-6)
   * - ``without_late_join_breaks_round``
     - 251,587
     - 420,995
     - 4
     - fails, as expected (PM-7)
   * - ``without_clean_register_no_pin``
     - 8,091
     - 11,797
     - 0
     - deadlock, as expected (PM-9)
   * - ``without_register_kept_for_readers``
     - 12,594
     - 16,835
     - 0
     - fails, as expected (PM-8)

Two runs of the message model took too long for the script and were run once
outside it, before inclusion, with the fill-buffer rule of PM-4 in its place.
The two-middle tree with three requests and every rule applied passed after
21,333,558 states and 78,196,726 rules fired in 2,022 s on one thread. The
same tree with installs into clean ways allowed without room in the station,
and the fill-buffer rule of PM-4 left out, deadlocked after 14,957,270 states
and 54,082,706 rules fired in 1,116 s on two threads. Both ways held dirty
lines, and the parent of the station's victim could not be installed.
