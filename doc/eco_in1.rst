IN-1 fix: the engine purges a node that blocks a set
====================================================

Inclusion keeps the parent of every cached node cached, and a bank way whose
child count is not zero is never a victim. In a region of more than 256 level
1 nodes, four nodes of levels 1 to 3 that all count cached children can fill
one set. Release 1.2 then refuses every install into that set until one of
those children is evicted, which only an install into the child's own set
does, so a request whose walk installs into the set waits for other traffic
and, without any, never completes (case IN-1 of the design review). The
registers accept a region of up to 2^33 - 128 lines, so from release 1.3 on the
engine frees such a set itself. The change is an ECO on the routed databases,
and its RTL is the patch ``eco/in1.patch``.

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

The sequencer purges a named node only when no other purge runs, the node is
at level 1 or 2, and it is not an ancestor of the refused node, whose own path
it counts. Each pending node names from a way that moves on by one at each of
its refusals, so four refusals in a row name every way of the set that counts
children. Any set holds at most two ancestors of a node, the root among them,
and at most one level 3 node, since a region has at most 32 and they map to
distinct sets. ``eco/in1_set_sharing.py`` checks both over every node index of
every level with the level hash, and fails with a hash step of 0. One of the
four ways is therefore always a node that may be purged.

What is seen at the ports
-------------------------

No port is added at any level. At the top ports a purge shows as writebacks of
the dirty lines that it evicts, each under its parent's new counter like any
victim, and as later fetches of the evicted nodes when requests need them
again. Counters, failures and the order of completions are as before. At the
bank's ports the changes are these:

==================  ===========================================================
Port                Change
==================  ===========================================================
``req_op``          7 is evict, until now unused
``req_minor``       bits [1:0] of an install give the way from which a refusal
                    names a way
``rsp_event``       1 on an install answered status 3 when it names a way
``rsp_tag``         the named way's tag on such an answer
``rsp_status``      for evict, 0 evicted, 1 not cached, 2 refused because the
                    way is pinned, held, blocked or in cycles 4 to 7, 3 refused
                    because the way counts children
``victim_*``        a dirty evicted line, kind 0, in the evict's cycle 8
==================  ===========================================================

Order of the operations
-----------------------

1. The refused install answers status 3, ``rsp_event`` 1, and the named
   node's tag. The refused node unlinks its parent, looks it up again, is
   fetched, checked and installed again, as every refused node is, and each of
   these rounds may name another way.
2. The purge sends an evict for each of the named node's 128 child slots in
   slot order, one at a time, each after the answer to the one before. An
   evicted dirty child goes through the station as an install's victim does:
   the update of its parent (the named node), its MAC pass, its writeback and
   the unlink of its parent. An evicted clean child only unlinks its parent. A
   child that is not cached is passed over, and a refused one is sent again at
   the next retry tick, every 16 cycles.
3. A level 1 child of a level 2 node that counts children answers 3. The
   purge then visits that child's 128 slots in the same way, waits until both
   victim buffers are free, and evicts the child again.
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
     - refused with status 2 and sent again
   * - A pinned way (the root)
     - Never named and never a child, and an evict of it would be refused.
   * - A child whose line is in an update register
     - The line is read from the register and the register freed, as for an
       install's victim.
   * - The named node overflows during the purge
     - An evicted dirty child's parent update joins the blocked node and waits
       in the station until the release, where the re-MAC MACs it under the
       new counter, as for a child that an install evicts during a re-MAC. A
       touch of a child that the purge evicted misses and finds the child in
       the station. The purge waits for the station at its next drain.
   * - A leaf overflow exchange of a child
     - The child is blocked until the exchange ends, so its evict waits.
   * - A refusal while a purge runs, or that names a level 3 node or an
       ancestor
     - No purge starts, and the refused node goes on with its rounds.
   * - A new walk under the named node during the purge
     - Its child may be installed behind the scan and keep the node counted.
       The next refusal names a way again. No bound holds with such traffic.
   * - A MAC mismatch of the refused node or a node above it
     - Its requests fail as before, and the purge runs to its end.
   * - A core reset
     - The purge, the named-way counts of the pending table and the bank's
       pending invalidation are cleared with the rest of the core. A reset of
       the AXI domain alone does not touch the purge.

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
  ``F`` + 60 cycles.
* An evict's answer returns 11 cycles after its issue, and the next evict goes
  out two cycles later, so an evict takes 13 cycles. Installs and the other
  operations of the rounds can delay it by the line bus and the empty slots,
  so 20 cycles are allowed for each.
* A dirty evicted line holds a victim buffer for its parent update, its MAC
  pass, its writeback and its unlink, about 40 cycles, and evicts wait for a
  free buffer, so 40 cycles are allowed for each dirty line. Each wait for both
  buffers to be free is at most 100 cycles.

A purge of a node with ``K`` level 1 children that count children (``K`` is 0
for a level 1 node and at most 128 for a level 2 node) sends
``N`` = 128 + 129 ``K`` evicts and waits ``K`` + 1 times for the station, so
it takes at most ``P`` = 20 ``N`` + 40 ``D`` + 100 (``K`` + 1) cycles, where
``D`` is the number of dirty lines that it evicts. Each refused install of the
request's walk waits for at most four rounds before a node that may be purged
is named, for its purge, and for at most two more rounds until the install
that takes the freed way. With ``L`` fetched levels and purges
``P1`` to ``PL``, the request completes within

   ``L`` (``F`` + 75) + 40 + the sum over its refused installs of
   (6 (``F`` + 60) + ``Pi``) cycles.

A hit completes after 10 cycles, and a walk that meets no full set within
``L`` (``F`` + 75) + 40 cycles, 1,140 at ``F`` = 200. One refused install
whose purge clears a level 1 node with one cached child adds at most
3,060 + 6 ``F`` cycles. The worst case is four refused installs that each
purge a level 2 node with 128 counting children, with up to 1,020 dirty lines
evicted in all (the cache less the request's own path). That gives about
4 x 346,000 + 40,800 + 28 ``F`` cycles, about 1.43 million cycles or 1.6 ms at
``F`` = 200. It needs about 1,000 cached lines under four named nodes, and a
purge of a level 1 node with few cached children, the usual case, takes a few
thousand cycles.

Cost
----

==========================  =================================================
Item                        Change
==========================  =================================================
bank registers              9 flops: two bits in each of the four pipeline
                            records from cycle 4 to cycle 7, and the
                            invalidation one cycle after an evict
bank logic                  the evict condition, the named-way choice, the
                            select of the reported tag, the clear of a valid
                            bit, and the answer and victim terms, an estimated
                            150 cells
sequencer registers         60 flops: the purge unit (state, target, depth,
                            two slot counters, 45 flops), the named way of
                            each pending entry (12), the evict answer (1) and
                            the evict spacing (2)
sequencer and router logic  the purge unit (about 250 cells), the evict
                            choice and its fields, the ancestor check and the
                            claim count, an estimated 750 cells in all, and one
                            term of the router's empty slot
partition ports             none
hit path                    unchanged, 10 cycles and one counter a cycle
==========================  =================================================

The cell figures are estimates from a generic synthesis of the changed
modules before and after the patch, not from the flow. Against the top's own
49,439 cells (flow run 85) the change is under 2%.

The bank's cycle 3 gains the evict condition beside the install check and a
select between the named and the install way in front of the reported tag.
The tag write enables, which the install way drives, are unchanged. Whether
the routed bank (+12.2 ps at the slow corner in release 1.1) takes these terms
without a new violation is for the ECO's timing to show.

IN-4 stays open. Its fix needs a queue of block-end reports, or a register of
one report for each bank, in front of the sequencer's one report a cycle, and
a report kept for a node whose entry is made later. That is larger than this
change and does not touch the purge, which makes no block, so the bound above
does not depend on it.
