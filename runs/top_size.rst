Top-level size and placed timing
================================

These runs change the plan of the top's own logic instead of trimming it, with
the partitions as the same abstracts as in the earlier top placements. Figures
at 3_5 rest on those abstracts and on ideal clocks, so they are estimates. You
can repeat a run with::

   make -f flow/flow.mk mie-synth FLOW_CORES=6
   make -f flow/flow.mk mie-units
   make -f flow/flow.mk mie-place FLOW_CORES=6

Cause
-----

Run 21 had 55,143 cells of the top's own logic, against the specification's
size of 24,000 and a sign-off limit of 36,000. Its worst path ran through the
sequencer's node table, whose whole next state (entry choice, list links,
counts and retirement) was one cycle of about 50 cells. Both came from sizes
that nothing in the data flow needed: ten node entries, two overflow copies
behind a permission that several updates in flight could see, a writeback
register beside the line bus register, a fetch queue and a return queue of
four entries each, and a 128-bit map of children to fetch in the overflow
re-MAC.

Fix
---

Each size now follows from what can be outstanding, as the specification
derives under *Sequencer and station sizes*:

* The pending table has 6 entries: one walk (the leaf and three ancestors), the
  overflowed node, and a second leaf for the second fill buffer. West misses
  keep 4 entries free. With 4 entries the ``evict`` run stopped for good
  (``still busy at the step's limit, 322 requests queued and 9 outstanding``),
  because the victims waited for three free entries while the walk's next
  level waited for a victim buffer.
* The router grants the overflow right as a token to exactly one update in
  flight. The bank's ``seq_overflow_ok`` is a level that it registers once and
  reads in its cycle 7, so the router drives it four cycles after the bank
  request, when only that update is in cycle 7 over the four banks. The bank
  needs no change, and one 448-bit overflow copy is enough.
* The line bus register also drives ``wb_data``, and the station's own
  545-bit writeback register is gone. A writeback waits for a cycle without a
  line load or an install that holds the line.
* One ring of four fetch entries lasts from the push to the read return.
* The re-MAC visits children one at a time in slot order, touching a child
  node and fetching it only on a miss, so the 128-bit map and its random
  writes are gone. The slot's 24-bit group is selected once for all three
  formats.

For timing, the following now come from flops, each checked again in the cycle
in which it is used:

* the sequencer's operation choice, made one cycle ahead and applied only if
  it still holds, with the operation's fields taken from the registered choice
  and only the grants waiting for the check;
* the margin of free entries and the free entries themselves, as last cycle's
  values less last cycle's allocation and reservation, which never overstates
  them;
* the writeback station's lookup answer, one cycle after the lookup, with no
  writeback in the cycle of a lookup or of its answer so that a matched victim
  stays until it is pinned;
* the MAC request fields, formed one cycle after the choice from a registered
  selection.

A free entry also takes the fields of every cycle's allocation, so that only
its valid bit waits for the allocation decision, and only an entry that was
valid before the cycle is checked for retirement.

Size
----

Cells after synthesis, buffers and ties included:

================================  =========  =========  =========  =========
Unit                              Run 21     Run 22     Run 24     Run 28
================================  =========  =========  =========  =========
``koala_sequencer`` (own)         23,889     18,572     18,413     18,591
``koala_writeback_station``       9,300      7,208      7,299      7,350
``koala_seq_overflow``            7,523      5,338      3,973      3,973
``koala_fill_station``            5,939      6,197      6,197      6,197
``koala_axi_regs``                4,395      4,395      4,395      4,395
``koala_router``                  1,715      1,628      1,628      1,628
``koala_seq_init``                1,503      1,503      1,503      1,503
``koala_response_merge``          779        770        770        770
whole level                       55,143     45,699     44,266     44,495
buffers and ties                  3,774      3,122      2,833      2,860
================================  =========  =========  =========  =========

Run 22 holds the table, token, writeback and fetch-queue changes, run 23 (43,957
cells) adds the one-at-a-time re-MAC and the registered choice and margin, run
24 the registered lookup answer, MAC request and allocation fields, run 25
(44,419 cells) the registered free entries and the operation's fields from the
registered choice alone, and run 26 retirement of only those entries that were
valid before the cycle. Run 27 places run 24's RTL again and run 28 run 26's,
which is the state the RTL is left in.

The level is 19% smaller and still 8,500 cells above the limit. What is left is
about 3,000 bits of line storage with its two 512-bit multiplexers (about 9,000
cells in the stations) and the sequencer's associative table with linked
request lists, whose 16 queue entries alone carry 672 flops and a 26-bit
comparator each for the orphan chains. No resource count in this plan removes
them.

Timing
------

Worst slack and total negative slack at the slow corner, as the tool reports
them after detailed placement:

.. code-block:: text

   run 21   worst slack max -1090.12   tns max -1828559.88
   run 22   worst slack max -640.75    tns max -934686.25
   run 23   worst slack max -657.56    tns max -817351.50
   run 24   worst slack max -687.13    tns max -547976.06
   run 25   worst slack max -659.34    tns max -806501.44
   run 26   worst slack max -660.05    tns max -884300.69
   run 27   worst slack max -368.94    tns max -140216.38
   run 28   worst slack max -335.43    tns max -55267.43

The inputs besides the RTL changed during these runs. The bank abstract was
written again during runs 25 and 26, and from run 27 on the top's
constraints hold ``test_mode`` and ``scan_en`` at 0 when the flow reads them
without a mode. Up to run 26 the tool's worst path runs from the
``test_mode`` port through the AXI reset synchronizer's bypass to the five
``s_axi_*ready`` and ``valid`` outputs, and most failing endpoints are scan
enable pins, as the earlier record explains:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: s_axi_awready (output port clocked by axi_clk)
                               -655.77   slack (VIOLATED)

The worst path between registers by run, taken from the 400 worst endpoints
with the scan enable pins left out:

===  ===========  =============================================================
Run  Worst        Path
===  ===========  =============================================================
21   -1,090 ps    ``u_sequencer/node[759]`` to ``u_sequencer/node[488]``
22   -635 ps      a node's valid bit through the free count, margin and
                  operation choice to ``u_sequencer/inj_minor[2]``
23   -448 ps      ``u_sequencer/fetch_state`` through the station lookup and
                  fetch push to ``u_sequencer/walk_retry[5]``
24   -216 ps      a node's valid bit through the free-entry choice and
                  allocation to ``u_sequencer/walk_retry[3]``
25   -479 ps      a node's valid bit through the response lookup and
                  allocation to another node's valid bit
26   -418 ps      a node's state through the check of the registered choice
                  and the entry's retirement to its valid bit
27   -369 ps      ``u_bank3/rsp_valid`` to ``u_sequencer/response_match[5]``,
                  and -322 ps inside the sequencer
28   -335 ps      ``u_bank2/rsp_valid`` to ``u_sequencer/response_match[3]``,
                  and -227 ps inside the sequencer
===  ===========  =============================================================

The placement of one netlist varies by some 100 ps between runs, so runs 27
and 28, which share their inputs, decided which RTL stays. In run 28, 381 of
the 400 worst endpoints are in the sequencer. Its worst paths inside the
sequencer start at a node's valid bit and end in the node table and the list
links, because a response's lookup still decides an append or an allocation
whose links and fields are written in the same cycle. The bank ports reach
the early response comparison through the bank select, the hash and the
comparison with the allocation of that cycle.

The placement target of -56 ps is missed.

The placed database of run 28 passes ``make -f flow/flow.mk mie-check``
(utilization 80.6%, 7,848 scan flops in eight chains of 956 or 957 and one of
193).

Benches
-------

Every RTL state of runs 22 to 28 passed the top smoke test (55 of 55), the
unit benches (35 of 35, with a new ``overflow_token`` phase in the router
bench) and all 12 runs of the top-level testbench. The committed top RTL
fails the ``format`` run with the bank as it stands (``east ports quiet for
the stall limit with work left ... 14 re-MAC writebacks due``).

The smaller table and the extra cycles of the registered choice and lookup
make miss traffic slower. Simulated time to the end of each run, committed RTL
against the RTL as it is left: ``miss`` 27 against 36 us, ``evict`` 58 against 86 us,
``overflow`` 39 against 45 us, ``axi`` 12 against 16 us, ``reset_core`` 12
against 20 us, and ``workload`` 6 against 7 us, which still measures 1,000
counters per kcycle and a hit latency of 10 cycles. The table size alone
accounts for it: the same RTL with 8 entries (west misses may then hold 4)
runs ``miss`` in 27 us, ``evict`` in 60 us, ``overflow`` in 39 us and ``axi``
in 13 us. From 10 to 6 entries the table lost about 1,460 cells an entry, so
8 entries would cost about 2,900 cells more.

Not run
-------

The clock tree, routing and the early sign-off run at the top were not run,
and neither were a scan shift simulation of the changed clock gates, the
four-state check of control outputs or a Yosys netlist simulation. The size
limit and the placement target are both missed.
