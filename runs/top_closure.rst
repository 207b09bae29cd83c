Top-level size and timing
=========================

These runs shrink the top's own logic and shorten its longest paths, with the
partitions as the same abstracts as in the first top placement. Figures at
3_5 rest on those abstracts and on ideal clocks, so they are estimates. You
can repeat a run with::

   make -f flow/flow.mk mie-synth FLOW_CORES=8
   make -f flow/flow.mk mie-units
   make -f flow/flow.mk mie-place FLOW_CORES=8

The first top placement was made with an older sequencer. The sequencer as
it now stands synthesizes to 2,300 more cells than it did then, so the
before column below is this RTL before any change here, not run 12.

Size
----

The line registers were already behind ``koala_clock_gate``, so no
recirculating multiplexer was left on a full line except the writeback
register, whose ``if`` and ``else if`` left a hold path that synthesis kept
as a 545-bit multiplexer. The changes that paid:

* The writeback register takes its line from the fill station's line
  multiplexer (fill buffers and victim buffers), which the line bus register
  already needed. A writeback waits for a cycle without a line load, so the
  station lost its own four-way 512-bit multiplexer and the hold path.
* The two victim buffers share one node address adder, since only one of
  them loads a victim in a cycle. The overflow engine forms a child's
  address with one adder behind a base multiplexer instead of two.
* Tree initialization builds the four level counts and bases in a shift
  register behind a clock gate, one level a step, with one adder for the
  base and one for the rounded count. The writes stop at the end address of
  level 3 instead of counting down a 27-bit sum of the four counts.
* The node table resets only its valid bits. Every other field is written
  when an entry is allocated.

================================  =========  =========  =========
Unit (cells after synthesis)      Before     Run 18     Run 21
================================  =========  =========  =========
``koala_sequencer`` (own)         24,209     24,209     23,889
``koala_writeback_station``       13,162     9,345      9,300
``koala_seq_overflow``            7,661      7,422      7,523
``koala_fill_station``            5,927      5,939      5,939
``koala_axi_regs``                4,395      4,395      4,395
``koala_seq_init``                3,200      2,755      1,503
``koala_router``                  1,715      1,715      1,715
``koala_response_merge``          779        779        779
whole level                       61,147     56,658     55,143
buffers and ties                  --         3,827      3,774
================================  =========  =========  =========

The before column takes the sequencer from run 18, which had its RTL
unchanged, and the other units from run 12, whose RTL they still had. Run 20
synthesized to 54,326 cells (sequencer 23,095), before the early lookups of
the next section added 794 cells to the sequencer. Without buffers and ties,
run 21 has 51,369 cells, still far above the 36,000 at which the sign-off
size check fails.

What is left is mostly flops and the sequencer's table logic. The top holds
3,968 bits of line storage (two fill buffers, the line bus register, two
victim buffers, two 448-bit overflow copies and the writeback register),
which is about 8,000 cells with the output inverter that every DFFHQN flop
brings. Two overflow copies are needed while the banks' overflow
permission is a level that several updates in flight can see. The sequencer
alone has 3,076 flops and about 17,000 cells of logic in its ten-entry node
table, whose next state is one combinational block over every entry, list
link and resource count.

Timing
------

Worst slack and total negative slack at the slow corner, as the tool reports
them after detailed placement:

.. code-block:: text

   run 19   worst slack max -1159.12   tns max -2160288.50
   run 21   worst slack max -1090.12   tns max -1828559.88

By unit, counting data pins only (scan enable pins are discussed below):

=========================  ==========  =========  ==========  =========
Unit                       Run 19      Failing    Run 21      Failing
=========================  ==========  =========  ==========  =========
``u_sequencer``            -1,159 ps   1,480      -1,090 ps   1,493
``u_writeback_station``    -626 ps     143        -596 ps     10
``u_sequencer.u_overflow`` -598 ps     35         -527 ps     28
``u_sequencer.u_init``     -515 ps     2          -415 ps     2
``u_fill_station``         -52 ps      129        -88 ps      9
``u_merge``                +282 ps     0          +316 ps     0
``u_router``               +148 ps     0          +216 ps     0
``u_axi_regs``             +42 ps      0          +147 ps     0
=========================  ==========  =========  ==========  =========

Every failing path of the stations, the overflow engine and initialization
starts in the sequencer's node table. The node address adders were on no
failing path. The worst path of run 19 ran from ``orphan_head`` through the
queue index multiplexer, the orphan lookup, the append and allocation choice
and the list links into the next state of a node entry, about 55 cells deep:

.. code-block:: text

   Startpoint: u_sequencer/orphan_head[0]$_SDFFE_PN1P_
   Endpoint: u_sequencer/node[455]$_SDFF_PN0_
                 -1159.1   slack (VIOLATED)

Three changes at the head of that path went into run 21:

* The response's table lookups (node entry and orphan lead) are compared one
  cycle early against the arriving bank response, with that cycle's
  allocation and queue write taken into account, so they start from flops.
* The index of the oldest orphan is kept in a register.
* The successor of a list head takes the registered links and forwards the
  one write of the cycle that can reach an element already in a list (an
  append behind its tail), instead of reading the updated link array.

They gained 69 ps. The worst path of run 21 starts at a node entry's state
and is still 50 cells deep, because the whole next state of the table (entry
choice, list links, counts, retirement) is one cycle of logic:

.. code-block:: text

   Startpoint: u_sequencer/node[759]$_SDFF_PN0_
   Endpoint: u_sequencer/node[488]$_DFFE_PP_
                 -1090.1   slack (VIOLATED)

Closing it needs the table update split over two cycles (decide from
registered lookups, then apply, with a bypass for the entry written in
between), and the sequencer's grants to the stations taken from flops.

The router, response merge and register slave meet timing on their data
pins. Their misses in run 12 were paths from the ``scan_en`` port to the
scan enable pins, timed at the functional period because the flow reads the
constraints without a mode. In run 21 such paths fail at 7,942 scan enable
pins, the worst in the writeback station's overflow copies:

.. code-block:: text

   u_writeback_station/overflow_line[305]$_DFF_P_/SE   -318.74 (VIOLATED)
   u_bank3/scan_en (koala_bank)                        -175.75 (VIOLATED)

In mode ``func`` that port is held at 0, so these paths need a constraint
change in the flow, not RTL. The five ``s_axi_*ready`` and ``valid`` outputs
miss by about 645 ps on a path from the ``axi_rst_n`` port through the reset
synchronizer's test-mode bypass, which is the same kind of path.

The placed database of run 21 passes ``make -f flow/flow.mk mie-check``
(utilization 82.3%, 9,945 scan flops in eight chains of 1,219 and one of 193).

Benches
-------

Every RTL state of these runs passed the top smoke test (55 of 55), the unit
benches (34 of 34) and all 12 runs of the top-level testbench. The
``overflow`` run had failed on the committed RTL (``overflow parent
build-up: some leaves are not written back after eight rounds``). It passes
with the bank's RTL as it now stands, with the committed top RTL as well as
with this one, so it was not a fault of the top.

Not run
-------

The clock tree, routing and the early sign-off run at the top were not run,
and neither was a scan shift simulation of the changed clock gates. The
placement target (WNS no worse than -56 ps) and the size limit are both
missed.
