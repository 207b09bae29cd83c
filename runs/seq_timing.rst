Sequencer timing at placement
=============================

Flow run 42 placed the top with a worst slack of -324.27 ps at the slow
corner, and after the clock tree the worst setup path ended at the enable of a
parent counter's clock gate (-516.6 ps). These runs shorten the sequencer's
paths without changing its behaviour, with the partitions as the same
abstracts as in run 42. They are flow runs 46 to 48, which stopped after
detailed placement. You can repeat a run with::

   make -f flow/flow.mk mie-synth FLOW_CORES=8
   make -f flow/flow.mk mie-units
   make -f flow/flow.mk mie-place FLOW_CORES=8

Cause
-----

The node table's next state was one block of logic behind several late
decisions. The oldest orphan's index was compared with every entry in the
update cycle, and the result chose between append and allocation. The
re-check of last cycle's injection choice waited for the victim-buffer rooms,
which summed the claims over the table, and every entry's update then waited
for that one grant. Each link write decoded its address after the choice of
write, and the successor of a removed head compared the appended tail with
every removed element. A parent counter's clock gate took its enable from the
entry's next state, so the gate lost the tree's insertion delay on top of
that logic.

Fixes
-----

The changes keep every cycle of the protocol as it was:

* The counter gate enables come from flops. A counter is written one cycle
  after its answer, from a copy of the response counter. No check sees the
  difference, because a node reads its counter only after its fetch returns.
* The orphan match is registered one cycle ahead, against the entry that is
  allocated in the same cycle.
* The margin of free entries is kept as registered thresholds, and the victim
  rooms count the claims only up to three.
* Each injection kind is granted on its own, so that only an install waits
  for the victim rooms, and the MAC and install grants move an entry's state
  last.
* The list links decode every candidate address from flops, the head's
  successor reads the registered links with a per-entry forward, and the
  counts in the node entries add ahead of the late selects.
* The response is decoded as it arrives. The bank fields are merged as a
  flat OR and compared unhashed against hashed table keys. The fetch address takes its operands one cycle before
  the add. The queue's clock gates take a one-hot free slot.
* The re-MAC fill buffers and the fill station's read-return credits form
  their next states ahead of the late grant or release.

Results
-------

Figures are the tool's after detailed placement (3_5):

.. code-block:: text

   run 42   worst slack max -324.27   tns max -99483
   run 46   worst slack max -203.33   tns max -10524.91
   run 47   worst slack max -157.39   tns max -3431.85
   run 48   worst slack max -147.13   tns max -11580.79

=====================  ==========  ==========  ==========  ==========
Figure                 Run 42      Run 46      Run 47      Run 48
=====================  ==========  ==========  ==========  ==========
WNS (ps)               -324.3      -203.3      -157.4      -147.1
TNS (ps)               -99,483     -10,525     -3,432      -11,581
sequencer TNS (ps)     --          -10,041     -2,902      -5,731
cells after synthesis  44,790      45,027      46,019      46,203
sequencer cells        18,825      19,136      20,056      20,209
=====================  ==========  ==========  ==========  ==========

Cells are the whole level and ``koala_sequencer`` alone from
``mie-units``. Run 42's counts come from synthesizing its RTL again, which
gives the same 44,790 as its run record. The sequencer TNS sums the
sequencer's own endpoints, read with ``estimate_parasitics -placement`` on
each placed database.

Run 46 had the counter gates, the orphan match, the margin thresholds,
the victim rooms, the link decode, the successor forward and the credit count.
Run 47 added the response decode, the separate grants with the late
state moves, the one-hot queue slot, the hash-free compares and the re-MAC
buffer states. Run 48 added the flat merge, the fetch operands and a
register for the oldest orphan's link. It holds the RTL as it now stands.

Violating endpoints by register:

=====================================  ===============  ===============
Register                               Run 47           Run 48     
=====================================  ===============  ===============
``u_bank2``, ``u_bank0`` line bus      8, -157.4 ps     8, -147.1 ps
``u_sequencer/lead_match``             16, -129.5 ps    11, -36.2 ps
``u_sequencer/response_match``         6, -105.3 ps     6, -54.1 ps
``u_sequencer/inj_id``                 3, -59.3 ps      0
``u_sequencer/orphan_match``           6, -57.8 ps      0
``u_sequencer/orphan_second``          --               5, -38.5 ps
``u_sequencer/fetch_address``          18, -50.5 ps     0
``u_sequencer/walk_retry``             6, -29.9 ps      6, -93.9 ps
``u_sequencer/node``                   13, -29.0 ps     92, -88.5 ps
``u_sequencer/counter_write_q``        0                4, -60.3 ps
``u_sequencer/element_next``           33, -19.4 ps     94, -58.9 ps
``u_writeback_station/victim_line``    0                184, -84.8 ps
``u_writeback_station/overflow_line``  0                48, -54.1 ps
``u_fill_station/grants``              1, -1.5 ps       2, -44.3 ps
=====================================  ===============  ===============

Run 48's changes did not touch the node table's update, yet its node
and retry paths lost about 60 ps, and the writeback station's line
registers, whose RTL is unchanged, came in at -85 ps. Both start at logic
that run 48 left alone (a node entry's state and the banks'
``victim_valid``), so the difference is placement, and one run of each does
not tell how much of it.

What is left
------------

The worst paths are now wires. A response from ``u_bank2`` reaches the
sequencer's compare after about 450 ps, because the bank's response pins lie
at x 45 to 60 um and the sequencer's logic around x 240 um, east of the MAC
slab. The line register drives the banks' ``line_data`` over nets of about
90 fF with 465 ps on the last stage. Neither is closed by logic in the
sequencer. A register stage on the bank responses would need a larger window
than the 11 entries that ``seq_full`` keeps (specification, Requests), so it
was not taken.

The checks below were run on the final RTL:

.. code-block:: text

   make bench      12 passed, 0 failed
                   FIGURE hit_counters_per_kcycle 1000 FIGURE hit_latency_cycles 10
   make review     10 passed, 4 failed (tr15, tr16, tr18 and tr20, the listed misses)
   tests/top/run.sh  55 passed, 0 failed

Not run: the clock tree, routing and sign-off of these placements. The gate
enables were read at placement with ideal clocks only. The sequencer's latest
enable (a request queue gate) arrives at 634 ps with 385 ps of slack, which
leaves about 100 ps once the tree's insertion delay is taken off. The writeback
station's victim capture gates take their enables from ``victim_valid`` of the
banks across the band and arrive at about 890 ps there, so they are likely to
fail once the tree is built.
