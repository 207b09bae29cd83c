Sequencer decisions from flops
==============================

Flow run 55 placed the top of the boundary RTL at -284.4 ps with ideal
clocks. Of its 344 violating endpoints, 330 started at the sequencer's node
table and 11 at its registered choice, and the worst path ran 50 gates from
``u_sequencer/node[503]`` to ``u_sequencer/walk_retry[0]``. Inclusion then
added logic around the same decisions. This record shortens those paths in
the RTL and places the top once more as flow run 60.

Cause
-----

The synthesized top (``1_2_yosys.v`` and ``1_synth.sdc`` of ``mie-synth``
with ``BANK_VARIANT=base``) was timed alone with OpenSTA at SS. Every path
over 900 ps began at the writeback station's victim state.
``victim_busy`` was decoded from ``state[0]``, and the same decode selects
the capture of the 512-bit victim line, so the sequencer received it after a
buffer tree at about 255 ps. It fed the victim rooms, the recheck of an
install, the install's line take and from there every MAC grant, the
overflow unit's buffer states and the fill station's credits.

=================================================  ========  =====
Path (synthesized top, before)                     Arrival   Cells
=================================================  ========  =====
``victim_busy`` to ``u_fill_station/grants``       1,084 ps  30
``victim_busy`` to ``u_sequencer/u_overflow``      944 ps    27
``victim_busy`` to ``u_sequencer/walk_retry``      851 ps    26
``victim_busy`` to ``u_sequencer/node``            850 ps    25
=================================================  ========  =====

Three further decisions were late for their own reasons. A retired entry's
retry flag was cleared from the table's next valid bit, which is the last
decision of the update. A chain of thresholds counted the installs from the
writeback station, two gates per entry. The children of an overflowed node
were found by a 22-bit compare in the cycle of the overflow.

Fixes
-----

Only the first change can move an event by a cycle. The others compute the
same values as before, from flops:

* A MAC pass yields the line bus to a chosen install whose entry still
  waits, before the install's victim room is known. When that install then
  finds no room, the MAC pass waits one cycle. The specification says so
  under Misses, evictions, transitions and overflow (writeback port). No
  bench or review case changed, and no stated cycle count changes.
* The writeback station keeps ``victim_busy`` in a flop of its own, set and
  cleared with every state change, so the capture select keeps its buffer
  tree to itself.
* A retry flag is masked with the registered valid bits, so a retired
  entry's flag drops one cycle later. Every reader masks it the same way, so
  no decision sees the difference.
* The station installs are summed, and the sum is compared.
* The response's list element and a one-hot of its entry are decoded as the
  response arrives.
* Each entry is compared with the arriving response one cycle ahead, and a
  free entry with this cycle's allocation fields, which it takes whether or
  not it is chosen.

Synthesized timing
------------------

Figures are the latest arrival and its cell count for each endpoint group,
from ``report_checks`` on the synthesized top before (commit efaca2e) and
after the change. The synthesis maps for area (``ABC_AREA``), so a group
that no change touched can move by about 60 ps from one netlist to the next.

========================================  ================  ================
Endpoint group                            Before            After
========================================  ================  ================
``u_fill_station/grants``                 1,084 ps, 30      876 ps, 26
``u_writeback_station/state``             946 ps, 26        762 ps, 23
``u_sequencer/u_overflow/buffer_state``   944 ps, 27        667 ps, 17
``u_sequencer/walk_retry``                851 ps, 26        425 ps, 12
``u_sequencer/node``                      850 ps, 25        791 ps, 23
``u_sequencer/counter_write_q``           842 ps, 25        776 ps, 25
``u_sequencer/mac_credits``               818 ps, 22        635 ps, 17
``u_sequencer/choice_entry_q``            810 ps, 24        766 ps, 22
``u_sequencer/element_next``              759 ps, 22        796 ps, 22
``u_sequencer/response_match``            741 ps, 21        742 ps, 20
========================================  ================  ================

The worst sequencer endpoint now arrives at 796 ps against 944 ps, but 376
sequencer endpoints still arrive after 700 ps against 390 before. What is
left runs from ``response_id`` and the node table through the append and
allocation choice into the table's links, and from ``queue_valid`` through
the free queue slot.

Placement
---------

Flow run 60 placed the top of commit 14aa271 with the partitions' base
views (``make -f flow/flow.mk mie-place FLOW_CORES=1 BANK_VARIANT=base``, 30
minutes with synthesis). Clocks are ideal and wires are estimated from the
placement:

.. code-block:: text

   detailed place report_tns
   tns max -1698.80
   detailed place report_wns
   wns max -177.86

=========================  ===========  ===========
Figure at 3_5              Flow run 55  Flow run 60
=========================  ===========  ===========
WNS                        -284.4 ps    -177.9 ps
TNS                        -21.08 ns    -1.70 ns
violating endpoints        344          53
sequencer endpoints        341          26
worst sequencer slack      -284.4 ps    -52.4 ps
=========================  ===========  ===========

The endpoints were read with ``find_timing_paths`` on ``3_place.odb`` after
``estimate_parasitics -placement``. They fall into four groups:

=====================================  =========  ========  =====
Endpoint group                         Endpoints  Slack     Cells
=====================================  =========  ========  =====
``u_bank0`` line bus                   12         -177.9    7
``u_bank2`` line bus                   13         -147.4    7
``u_sequencer/node``                   26         -52.4     22
``u_router/head_addr``, ``u_mac``      2          -2.2      9
=====================================  =========  ========  =====

The sequencer's endpoints all start at ``choice_entry_q``, the registered
choice of an injection, which selects the chosen entry's fields and then
moves that entry's state. No violating path ends at ``walk_retry`` or
starts at the victim state or the node table any more. The line bus paths
are the wires from the line register at the east end of the band to the far
banks, which the record on the sequencer's timing at placement (runs 46 to
48) already found and which no logic in the sequencer closes.

Checks
------

These ran on commit 14aa271, and ``make seeds`` again after the bench
misses were updated:

.. code-block:: text

   make rtl          passes
   make unit         bank 13, MAC 2312, periphery 36, top 55 and bank netlist 13 passed, 0 failed
   make review       18 passed, 2 failed (tr18 and tr20, the listed misses)
   make bench        13 passed, 0 failed, 0 known misses
                     FIGURE hit_counters_per_kcycle 1000 FIGURE hit_latency_cycles 10
   make seeds        33 of 33 runs pass
   make model-test   57 passed
   control_x.py      PASS control X RTL: no unknown control output in 400 cycles after reset

``make seeds`` at first failed because evict seed 12 and evict_stall seeds
11 and 12 passed while listed as misses. They pass on commit efaca2e as
well, so they left the list with no change of their own.

The synthesized top has 49,444 cells against 49,512 on commit efaca2e
(``mie-units``), and the sequencer 20,558 against 20,707.

What was not run
----------------

Neither the clock tree nor routing was run on this placement, and the
partitions were the base views, not the bank's timing ECO. The sequencer's
remaining endpoints still arrive after 700 ps in the synthesized netlist,
so the 25-gate, 700 ps aim is not met there. The commit that lets Icarus
read the RTL (51a39d0) was compiled in Icarus and Verilator and simulated by
the four-state check alone, and the benches ran on the commit after it.
