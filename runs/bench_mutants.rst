Top testbench against the surviving mutants
===========================================

The mutant analysis of the top (``signoff run signoff/koala_mie.early.toml
--only mutants``) draws 30 mutants over all modules and 20 in control logic
and runs the twelve bench runs on each. On the RTL as it stood, the bench
caught 16 of the 30 and 11 of the 20, against bars of 26 and 14:

.. code-block:: text

   fail all: 53.333 % (at least 85), 16 of 30 caught (0 others proved equivalent, 1 set aside)
   fail control: 55 % (at least 70), 11 of 20 caught (2 others proved equivalent)

Most survivors in the bank partition were not weak checks but missing
stimulus in one instance. A mutant sits in one of ``u_bank0`` to ``u_bank3``,
and the format run drove its base-plus-delta, zero-compressed and limit cases
through leaves of banks 1 to 3 only, with no minor ever at 255 in
base-plus-delta, no zero-compressed line above 24 nonzero minors and no
nonzero count at the zero-compressed limit. In the top, no run ever asked for
a leaf while its line waited in the writeback station, the reset bypass of
the test mode was never used, and only the ``axi`` run compared the event
counters with the reference after traffic.

Changes
-------

Every new check compares the engine with the reference model or with a rule
of the specification.

==============  ============================================================
Run             Added stimulus and checks
==============  ============================================================
``format``      Repeats the transitions in every bank: 24 minors spread so
                that slot 14 of each 16-minor repack chunk sits above an odd
                number of zeros, a transition to zero-compressed read from
                the data SRAMs followed in the next slot by an update, pairs
                of insertions below 24 packed minors up to 32, and the 33rd
                nonzero minor. A uniform leaf with 32 and one with 33 nonzero
                minors (group 3 full) take slot 24 to 8 from the SRAMs, which
                gives zero-compressed and an overflow. Group 0 of a
                base-plus-delta leaf is raised to 254 and then past 255, once
                in back-to-back slots and once from the SRAMs. Every leaf is
                read back in full, and the event counters are compared.
``miss``        Holds five nodes of set 17 at once in banks 0 to 2, and
                streams into three cold leaves of every bank at once.
``evict``       Uses up the writeback credits with dirty leaves evicted by
                clean installs of their set mates, then evicts one leaf a
                bank and asks for it while its line waits in the station
                (the PM-2 case); each leaf is read back in full.
``overflow``    Parks a leaf of another parent in victim buffer 0 and a child
                of L1 node 8 in buffer 1, frees buffer 0 with a single
                credit, and overflows L1 node 8 with a 33rd child while the
                parked child waits to be written (DR-32); cold children of
                node 8 are requested during the overflow.
``reset_core``  Resets the core in the middle of a leaf's re-MAC, then
                re-MACs a leaf of the new tree whose 32 children have
                different old counters.
``reset_both``  Measures the release of each reset to ``req_ready`` and to
                the acceptance of a read, in the functional and the test
                mode. The test mode bypasses the two-stage synchronizers, so
                both must move by exactly two cycles of their clock.
all runs        ``workload``, ``miss``, ``evict``, ``format``, ``overflow``,
                ``tamper``, ``credits`` and ``reset_both`` end by comparing
                the six event counters with the reference.
==============  ============================================================

Results
-------

=======================================  ==========  ==========
Figure                                   Before      After
=======================================  ==========  ==========
mutants, all (bar 26 of 30)              16          21
mutants, control (bar 14 of 20)          11          15
line coverage (bar 90%)                  96.4%       97.6%
branch coverage (bar 90%)                94.1%       95.8%
bench, 12 runs (limit 40 s)              15.4 s      17.0 s
=======================================  ==========  ==========

The coverage figures come from ``--only coverage`` before and after the
change. The RTL of the top units changed between the two runs, so the line
count moved from 2,324 to 2,356.

Both mutant runs use the same draw, with ``-j 3`` for the second. The
control bar is met, and the draw over all modules stays five short:

.. code-block:: text

   fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 15 of 20 caught (2 others proved equivalent)

The bench time is the sum of the twelve runs of ``tb/run.sh``.

Survivors
---------

==================================================  ================================================================
Survivor (instance, signal)                         Outcome
==================================================  ================================================================
3, 104 ``at_limit`` (``u_bank3``, ``u_bank2``)      caught by ``format``: base-plus-delta minor past 255
101 ``last_at_limit`` (``u_bank0``)                 caught by ``format``: 255 and past it in back-to-back slots
103 ``transition`` (``u_bank1``)                    caught by ``format``: ``TRANSITION_COUNT`` against the reference
6 ``zeros_below_q`` (``u_bank2`` repack)            caught by ``format``: read-back after the spread transition
30 ``rank_above[22]`` (``u_bank3``)                 caught by ``format``: insertions below 24 packed minors
17 ``g_nonzero[3]`` count (``u_bank2``)             caught by ``format``: 32 and 33 nonzero minors from the SRAMs
25 reset bypass in test mode                        caught by ``reset_both``: release moves by two cycles
93 ``!table_busy`` in ``alloc_count``               caught by ``format`` (it survived the first run)
7 lost reset of ``loop_hit`` (``u_bank1``)          not caught: ``s6_valid`` is reset, so ``loop_hit`` clears in the
                                                    first cycle of any reset of the specified length
28 ``stale`` in the write branch                    not caught: ``stale`` is 0 whenever a victim is written, so no
                                                    reachable state shows it
10 ``OVERFLOW_COUNT`` bit 24                        not caught: needs 2^24 overflows
24 level hash bit in ``done_index``                 not caught: a missed ``seq_done`` only lets the restart timer
                                                    release the node, a few cycles later, with the same results
96 ``entry_broken[2]`` (``u_bank2``)                not caught: each round on that entry serves one replay, so order
                                                    and counters hold and only the rate falls
9 PLRU bit 2 (``u_bank0``)                          not caught: it changes which way is evicted after accesses to
                                                    one pair; the specification names PLRU without its tree order,
                                                    so the bench does not judge the victim
8 ``next_hits``, 98 ``found_hot``                   not caught: they need a fifth (8) or a later (98) hold entry of
                                                    one bank (``u_bank2``, ``u_bank3``) made in the cycle before a
                                                    request to the same node
1 ``stale`` in buffer 1                             not caught: ``overflow`` overflows L1 node 8 while its child
                                                    waits in buffer 1 to be written, but the mutant needs the
                                                    child's MAC in flight then, a window of about 17 cycles
27, 29, 102 ``counter_write``, ``victim_copy``      not caught: they need a pending copy of a victim in the fetch
                                                    state when the victim's parent update lands (PM-2)
109 pending child at an overflow                    not caught: the cold children requested during the overflow of
                                                    L1 node 8 were not in a fetch state at the event
97 lost reset of ``sent_read``                      not caught: the reset in a re-MAC did not leave the two fetch
                                                    pointers apart
==================================================  ================================================================

Not reached
-----------

These lines and branches stay uncovered in all runs:

* The ``wstrb[0]`` = 0 arm of the three ``_HI`` registers
  (``koala_axi_regs`` lines 209 to 213). It is reachable with a write of
  strobe ``4'b1110`` to those words and is left for a later change of the
  ``axi`` run.
* The fourth status arm of ``koala_bank`` (line 633), taken only by an
  operation code 5 to 7, which the router never issues.
* The re-MAC of an inner node with a full set of 128 children
  (``koala_seq_overflow`` line 177). The only inner overflow in the bench is
  of L1 node 8, the partial last node of its level (DR-23).
* A child found in the writeback station by the re-MAC's own lookup, the
  station's answer to a fetch while the install from it is still in flight
  (the pinned state), a parent overflow while a victim's MAC is in flight
  (the stale flag), and both victim buffers holding one address. Each needs
  two internal events within a few cycles of each other, which the ports
  cannot place.
* In the sequencer: retried walks and touches, an orphan found with an entry,
  a refused install, a victim dropped because its parent failed, a pending
  child of a node that overflows, and the parent counter rewritten for a
  pending copy of a victim. These are races of the same kind.

Not run
-------

The bench on the synthesized and final netlists (``gatesim``) was not run for
this change. The mutant analysis also runs every bench run on the RTL as Yosys
reads it with no mutant on, and all twelve passed there.

Bank partition and remaining top survivors
------------------------------------------

The bank partition has its own mutant analysis (``signoff run
signoff/koala_bank.toml --only mutants``). It mutates ``u_bank0`` alone and
runs the top's twelve bench runs, so every bank check has to work through the
top's ports. This round started from these two draws:

.. code-block:: text

   koala_bank  fail all: 60 % (at least 85), 18 of 30 caught (2 others proved equivalent)
               fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)
   koala_mie   fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent, 1 set aside)
               control: 15 of 20 caught (2 others proved equivalent)

Two gaps explain most of the bank's survivors. Every transition in the bench
was made by back-to-back updates of one slot, so the update unit took the
group from the previous write and never judged the other groups of a line
that it had read, and no other group ever held a minor of 4 or more. No run
held more than five nodes of one bank at once, so the upper entries of the
hold table (8 per bank) were never used, and no two held nodes of one set
differed only in their way. A third gap was in
the large region itself: with 1,152 leaves, most sets in the upper half of each
bank hold only four nodes and never evict.

Changes
~~~~~~~

==============  ============================================================
Run             Added stimulus and checks
==============  ============================================================
``format``      Moves uniform leaves of every bank by a lone update of a
                slot from 7 to 8, which follows no other update of the
                leaf: with every other group at 7 and 4 (base-plus-delta),
                around group 15 with groups 0 to 4 at 7 and 4, with one
                member of group 0 at 4 for each of the eight members
                (zero-compressed), with 16 nonzero minors in slots 0 to 15,
                and with group 1 spanning 4. A base-plus-delta leaf with 32
                nonzero minors is then read from the SRAMs and raised to a
                delta of 4, which must give zero-compressed and not an
                overflow. Every leaf is read back in full.
``format``      Sends update bursts to twelve cached leaves of each bank,
                each burst followed by verifies of the same lines, then
                update and verify pairs of one line back to back. Cold
                leaves with queued requests are installed afterwards.
``evict``       Uses a region of 1,280 leaves, so each set of each bank has
                five, adds set 32 of bank 0 (leaf 128 and its mates) to the
                eviction rounds, and ends with the update bursts over four
                ways of three sets in each bank.
``overflow``    Holds the fills after the evicting leaf's own for 300 cycles,
                so a cold child of L1 node 8 waits for its line across the
                overflow of its parent.
``reset_core``  Resets the core in a leaf's re-MAC after six child fills
                instead of after 300 cycles, so the re-MAC's fill pointer
                is not at its reset value.
==============  ============================================================

The ``miss``, ``tamper`` and ``credits`` runs share the larger region, which
adds 129 nodes to their INIT and spreads their random traffic wider.

Results
~~~~~~~

=======================================  ==========  ==========
Figure                                   Before      After
=======================================  ==========  ==========
bank mutants, all (bar 26 of 30)         18          26
bank mutants, control (bar 14 of 20)     11          15
top mutants, all (bar 26 of 30)          21          23
top mutants, control (bar 14 of 20)      15          17
bench, 12 runs, simulator CPU            11.5 s      13.1 s
=======================================  ==========  ==========

Both analyses were run before and after the change and drew the same
mutants. The bank now catches 26 of 30 (2 more proved equivalent) and 15 of
20 in control logic, so it passes both bars. The top stays three short of its
bar over all modules:

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)

The bench times are the sums of the CPU times that the simulator reports for
the twelve runs, with the old and the new bench run back to back on the same
build of the RTL. ``tb/run.sh`` took 16.1 s in wall time for the new bench
(limit 40 s), against 17.0 s recorded for the old one under another load.


Survivors
~~~~~~~~~

Bank partition, ``u_bank0``:

==================================================  ================================================================
Survivor (signal)                                   Outcome
==================================================  ================================================================
2 ``base_delta_nonzero[72]``                        caught by ``format``: 32 nonzero minors read from the SRAMs
3 ``read_spans_fit``                                caught by ``format``: every other group at 7 and 4
4 ``work[110]`` of the repack                       caught by ``format``: read-back after the move to base-plus-delta
12, 91 ``all_high_read``                            caught by ``format``: one member of group 0 at 4
92 ``spans_fit`` in ``base_delta_holds``            caught by ``format``: group 1 spanning 4
31 ``zeros_below``                                  caught by ``format``: read-back after the lone transitions
106, 109 entry 7 set, ``emit``                      caught by ``format``: a verify completes ahead of the joined update
5 way of hold entry 6                               caught by ``evict``: the same, over four ways of one set
11 ``way_dirty[131]`` (set 32, way 3)               caught by ``evict``: leaf 640 written back with counters it never
                                                    had
14 ``update_at_seven`` without the hit              caught by ``evict``: the update bursts stall
0 ``rsp_counter`` while ``rsp_valid`` is 0          not caught: the merge and the sequencer take ``rsp_counter`` only
                                                    with ``rsp_valid``, so no top port shows it
21 ``s5_valid`` in ``busy_ways``                    not caught: needs an install whose only eligible way has a hit in
                                                    cycle 5 and none in cycles 4, 6 and 7
22 done of hold entry 6 never cleared               not caught: the bursts use entry 6, but the stuck entry leaves
                                                    seven, as many as the bursts hold at once, and the sequencer's
                                                    restart timer replays the node
28 new entry 5 seen by the next request             not caught: the pairs never made entry 5 in the cycle before a
                                                    request to its node
90 ``emit`` as the enable of ``done_set``           equivalent by the specification: a wrong ``seq_done_*`` only
105 ``done_valid`` in reset                         lets the restart timer (15 cycles) replay, and 105 acts in reset
93 ``victim_conflict``                              not caught: needs an overflowing update with the token in the
                                                    cycle before an install with a dirty victim in the same bank
95 ``pin_free``                                     not reachable: only the root is pinned, once per INIT
97 ``loop_hit`` in ``loop_select_ok``               not caught: no stimulus found that writes a register through
                                                    while it lends a victim
==================================================  ================================================================

Top:

==================================================  ================================================================
Survivor (instance, signal)                         Outcome
==================================================  ================================================================
8 new hold entry 4 (``u_bank2``)                    caught by ``evict``: update and verify pairs in the bursts
98 ``found_hot`` (``u_bank3``)                      caught by ``format``: a verify completes ahead of the update
97 lost reset of ``sent_read``                      caught by ``reset_core``: reset after six child fills
9 PLRU bit 2 (``u_bank0``)                          caught by ``evict``: the update bursts stall
96 ``entry_broken[2]`` (``u_bank2``)                equivalent by the specification: only the replay rate falls
24 level hash bit in ``done_index``                 equivalent by the specification: replay latency only
10 ``OVERFLOW_COUNT`` bit 24                        not caught: needs 2^24 overflows
7 lost reset of ``loop_hit`` (``u_bank1``)          not reachable: ``s6_valid`` is reset, so ``loop_hit`` clears in
                                                    the first cycle of any reset of the specified length
28 ``stale`` in the write branch                    not reachable: ``stale`` is 0 whenever a victim is written
1 ``stale`` in buffer 1                             not caught: needs the child's MAC in flight in buffer 1 when the
                                                    parent overflows, while buffer 0 holds the trigger
27, 29, 102 ``counter_write``, ``victim_copy``      not caught: need a pending copy of a victim in the fetch state
                                                    when the victim's parent update lands (PM-2)
109 ``state == NODE_FETCH`` at an overflow          not caught: a child of L1 node 8 now waits for its line across
                                                    the overflow, and the run still passes with the mutant
==================================================  ================================================================

Two catches come from a stall rather than from a wrong value. Bank mutant
14 and top mutant 9 stop the engine in the ``evict`` run's update bursts,
with the memory side idle and 11 requests outstanding. Mutant 9 changes only
which of ways 2 and 3 is evicted, a choice that the specification leaves to
the PLRU state, so the unmutated engine may reach the same stall from another
PLRU state. Without a mutant, ``evict`` and ``format`` pass with seeds 1 to 7.

Not run
~~~~~~~

Coverage and the bench on netlists (``gatesim``) were not run for this
change.

The RTL of the IN-1 fix
~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of commit 15259b4, which adds the purge and the retry pace's
ring, the top's draw of 30 mutants over all modules is caught 24 times
(bar 26) and the control draw 17 of 20 (``signoff run
signoff/koala_mie.early.toml --only lock,design,bench,mutants,coverage`` at
commit 480df00, 961 s). Bench and coverage pass. The survivors of the draw
over all modules:

==================================================  ================================================================
Mutant                                              Result
==================================================  ================================================================
4 ``!held_ways[hit_way]`` in ``evict_busy``          not reachable within the bench: only the purge sends an evict
7 ``state[2]`` of the purge in ``busy``              not reachable within the bench: needs a purge of a level 2 node
8 lost reset of ``loop_hit`` (``u_bank1``)           not reachable by a core reset of the specified length
10 ``OVERFLOW_COUNT`` bit 24                         not caught: needs 2^24 overflows
28 ``state == NODE_FETCH`` in ``counter_write``      not caught: needs a pending copy of a dirty victim to take its
                                                    parent counter before the victim's parent update answers
29 node level compare in ``victim_copy``            not caught: as 28, with the copy in entry 3
==================================================  ================================================================

A purge needs a set whose ways all hold nodes that count children, which
takes a region of at least 604 level 1 nodes. Its INIT writes about 80,000
node lines in about a million cycles (the directed case ``tests/in1`` runs
for 976,594 cycles, 22 s of simulation), beyond the bench's 40 s for all
twelve runs, and the bench already has the twelve runs that sign-off
allows. For 28 and 29, the victim's parent update is injected 11 to 12
cycles after the install and reserves an entry, and a west miss takes an
entry only when none is reserved or more than four are free, so the pending
copy was allocated 1 to 2 cycles after the update answered in each of 60
trials of a sweep of the re-reference from 0 to 89 cycles after the fill,
with 0 to 3 other entries held. The opening that remains needs a failure
completion or an unlink to hold the update back while a shallow copy's
probe wins a retry tick and the station defers the fetch again, and no
directed run reaches it yet. ``signoff/pending`` lists the item.

Station copies and refused installs
-----------------------------------

The analysis at commit 374a21a (``signoff run signoff/koala_mie.early.toml -j
3 --only lock,design,bench,mutants,coverage``) caught 23 of 30 mutants over
all modules and 15 of 20 in control logic. Two kinds of stimulus were
missing. No run ever had a pending copy of a dirty victim in its fetch state
when the victim's parent update answered, and no run ever had an install
refused.

Each of the mutants below acts on one entry of the sequencer's pending
table, as the mutated netlist of the analysis (``mutants/mutated.v``) shows:
28 on the counter write of entry 0, 30 on the level compare of entry 3, and
91 on the refusal of entry 4. The new steps therefore place the node under
test in those entries, through the table's lowest-free allocation.

Changes
~~~~~~~

==========  ==================================================================
Run         Added stimulus and checks
==========  ==================================================================
``miss``    Caches level 1 node 3 with its leaf 400 and leaves 68, 324 and
            580, which fill bank 0, set 17. With the lines held, a cold walk
            and two leaves take table entries 0 to 3. A stream of 800
            verifies then hits the three leaves in every bank slot, and an
            update of leaf 836, which takes entry 4, must install into that
            set. The install is refused without a named way, so the leaf is
            fetched again and installed in a quiet window. The run fails
            when the leaf is fetched more than twice or does not complete
            while the stream still runs (the interface's *Ordering* table,
            row of a set that is full while ways are in use).
``evict``   Four trials take a dirty leaf V back while it waits in the
            writeback station. V is the oldest of a full set, and the
            install of its fifth set mate X evicts it while another dirty
            victim holds the second victim buffer without a writeback
            credit. X has two queued requests, and a tampered leaf W1 and a
            leaf W2 hold their lines, so three entries are taken. V is asked
            for just after X's install, and a stream to X follows. W1's
            failure and X's replays go ahead of V's parent update, so V's
            copy looks up the old parent counter at a retry tick and waits,
            deferred by the full station. When the credits return, V is
            written back and fetched again, and every request must complete
            with the reference's counters. Two trials put the copy in entry
            3 and two, with one more leaf taking entry 0 and leaving it
            first, in entry 0, each pair at two phases eight cycles apart
            against the retry tick.
==========  ==================================================================

Probes of the sequencer in a build that was not committed showed the copy in
its fetch state at the parent update in all four trials under seeds 1 to 6,
and the refusal in entry 4 under the same seeds. With the mutants on, 28 and
30 fail V's verify with ``ctr_fail``, 91 stops the refused node, and 104
(a quiet window of one cycle) refuses leaf 836 in every round, so it is
fetched 15 times.

Results
~~~~~~~

======================================  ===========  ===========
Figure                                  374a21a      2aae6d8
======================================  ===========  ===========
mutants, all (bar 26 of 30)             23           25
mutants, control (bar 14 of 20)         15           17
line coverage (bar 90%)                 94.07%       94.14%
branch coverage (bar 90%)               91.87%       91.87%
bench, 12 runs, simulator CPU           19.9 s       28.0 s
======================================  ===========  ===========

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The figures for 2aae6d8 come from ``signoff run
signoff/koala_mie.early.toml -j 3 --only lock,design,bench,mutants,coverage
--out build/signoff/koala_mie.function`` at that commit (mutants 1,326 s).
The bench times are the sums of the CPU times that the simulator reports in
the analysis's bench logs. The two runs were made under different machine
loads: the ten runs that did not change took 1.35 to 1.45 times as long in
the second, while ``evict`` took 1.48 and ``miss`` 1.36 times as long, so the
new steps cost about a second. In simulated time, ``miss`` grows from 48 to
57 us and ``evict`` from 91 to 101 us, about 0.9 s at the simulator's 22 us/s.
Load moves the sums a long way: the twelve runs of ``make bench`` took 20.8 s
of CPU on one build of 2aae6d8 and 37.6 s under a heavier load two hours
later, so the 40 s of the bench leaves little room for another long step.
On the bench of 2aae6d8, which this record
does not change, ``make bench`` passes its 13 runs with 1,000 counters per
1,000 cycles and a hit latency of 10 cycles, and ``make seeds`` passes its 66
runs.

Survivors
~~~~~~~~~

==========================================  ====================================================================
Survivor                                    Reason
==========================================  ====================================================================
4 ``evict_busy`` (``u_bank2``)              Only a purge sends an evict. A purge needs a set whose ways all
7 purge ``busy``                            count children, which takes at least 604 level 1 nodes (level 1
29 ``stow_entry``                           nodes 91, 347 and 603 beside the root in bank 0, set 7). A node
                                            parks only at a refusal that names a way, so 29 needs the same
                                            region. Its INIT writes 77,922 nodes and took 896,144 cycles and
                                            55 s of simulation in this bench (a copy of the bench whose
                                            workload run only set up that region, not committed), more than
                                            the 40 s of all twelve runs.
8 lost reset of ``loop_hit`` (``u_bank1``)  Shows only under a core reset shorter than the specified 16 cycles.
10 ``OVERFLOW_COUNT`` bit 24                Needs 2^24 overflows.
93 ``|bank_rsp_valid`` stuck at 1           Equivalent at the ports. In a cycle without a bank response the
                                            merged fields read 0, and every use of ``response_valid`` is ANDed
                                            with ``response_internal``, ``response_replay`` or a nonzero event.
                                            The counter register that it also clocks is read only one cycle
                                            after a response.
101 ``slot_first`` of the request queue     Equivalent at the ports. Every free slot takes the written request
                                            instead of the first free one alone, but a free slot is always
                                            written again when it is taken.
102 ``done_tag`` enable (``u_bank2``)       Equivalent at the ports. The tag changes only while
                                            ``seq_done_valid`` is 0, and the sequencer reads it only with the
                                            valid bit.
==========================================  ====================================================================

The draw over all modules stays one short of its bar, since 4, 7, 29, 8 and
10 are out of reach of the bench. The item stays in ``signoff/pending``, whose
text still gives the figures of 374a21a.
