Top placement with partition abstracts
======================================

``koala_mie`` was placed once, with the partitions as abstracts written from
their placed databases (the bank of its third run, the MAC of its second run
at 160 by 39.96 um). Figures that rest on these abstracts are estimates: the
views carry ideal clocks and placement parasitics. You can repeat the run
with::

   make -f flow/flow.mk mie-partitions
   make -f flow/flow.mk mie-place mie-check mie-picture

.. image:: koala_mie_placed.png
   :width: 70%

The banks stand in two abutted rows around the band, with the MAC slab under
the seam of the bank pairs and the east strip beside them. The top's own
cells fill the band and the strip.

First attempts
--------------

The first synthesis ran for 30 minutes and was stopped: the sequencer as it
stood then held combinational loops, reported thousands of times as
``found logic loop in module koala_sequencer``. The next RTL synthesized in
one minute. Before that, the partitions' RTL had to leave the top's file
list, since the reader passed the bank's parameters to the abstract and
stopped (``does not have a parameter named 'HOLD_INDEX_BITS'``).

Macro placement then stopped with ``MPL-0041 Couldn't place u_bank1. Found
overlap with other macros: u_bank0``, because ``place_macro`` had moved
u_bank0 24 nm east onto the track grid. ``koala_mie/macros.tcl`` now places
each row's second bank against the first one's edge as placed.

Result
------

==========================  ==================
Figure                      Value
==========================  ==================
Cells synthesized (own)     58,874
Scan flops, chains          9,422 in 8, 193 in 1
Stage reached               3_5 detailed
WNS at the slow corner      -901 ps
TNS at the slow corner      -1,776 ns
Utilization                 82.6% with partitions
Placed cells (no taps)      69,902 and 5 partitions
Wall time, 2_2 to 3_5       12 min
==========================  ==================

The top's own logic is almost five times the requirements' estimate of 12,000 cells. By unit the
sequencer has 21,936 cells (with 7,661 in its overflow unit and 3,200 in its
initialization unit), the writeback station 13,162, the fill station 5,927
and the register slave 4,395.

The first timing report showed a reset port as the worst path, from
``axi_rst_n`` through the test-mode bypass to ``s_axi_arready``, because the
reset bound also covered paths to output ports. The bound now ends at
registers. Timed again with that constraint, the worst endpoints by unit were:

=========================  ====================  ==========
Unit                       Violating endpoints   Worst
=========================  ====================  ==========
``u_sequencer``            4,492                 -901 ps
``u_writeback_station``    2,660                 -634 ps
``u_fill_station``         1,882                 -457 ps
``u_merge``                115                   -203 ps
``u_router``               53                    -173 ps
``u_axi_regs``             196                   -6 ps
=========================  ====================  ==========

The chains run through the top's own flops and then through the five
partitions, and ``scripts/check_floorplan.py`` passes on the placed database.
The grid step left 58 places without an M6 to M7 via on the bank seam at
x = 142.7 um (``PDN-0110``), where an M7 strap meets the partitions' edges.

Not run: the clock tree, routing, and the early sign-off run at the top.
