Bank partition placed timing
============================

The third placement of ``koala_bank`` missed the slow-corner target by far,
at a WNS of -491 ps, and every large group of failing endpoints traced back to
logic depth in the RTL. Five more runs, each from synthesis to detailed
placement with the settings of the bank placement record (scan flops, clock
gates, 5% derates, 10% on the SRAMs, 33 ps of setup uncertainty, ideal
clocks), brought the WNS to -18 ps with no change to the flow. You can repeat
the last run with::

   make -f flow/flow.mk bank-place FLOW_CORES=8
   make -f flow/flow.mk bank-check bank-place-check

Update loop
-----------

The third run's worst path was the update register's single-cycle loop:

.. code-block:: text

   Startpoint: u_store/loop_select$_DFF_P_
   Endpoint: u_store/line[581]$_DFF_P_
                                  1539.54   data arrival time
                                  1048.42   data required time
                                  -491.12   slack (VIOLATED)

In cycle 7 the loop selected a register line, picked the group or packed slot
of the minor, classified the update and rewrote the line, all behind a
register select that fans out to 512 multiplexers. The overflow check alone
arrived at 1,002 ps, before it fanned out again to every bit of the rewrite.

The loop now reads in cycle 6. ``koala_minor_update`` takes the line that the
node will have in cycle 7, which is the register that holds it or the line
just read from the SRAMs when the node is loaded, and registers the group,
the minor, the map bit, the span checks of all 16 groups and the rank. The
source is chosen in cycle 5 from the register bookkeeping, so cycle 6 starts
from flops. In cycle 7 the only change still missing is the update written in
the same cycle 6, which the unit keeps (group, minor, group span and limit
flags) and forwards when both requests name the same node. The loop in cycle
7 is then the increment, the fit check and the field write. The rank of a
zero-compressed minor is corrected by one for an insertion below it, as
before.

An overflow rebases the register one cycle later, from flops. The rebase
alone drove about 900 register inputs, and its fan-out took 520 ps in run
15. The node is blocked from the overflow until its release, and the
release is sent only after the overflow response, so no request reads the
register in that cycle. A write-through in that cycle sends the rebased line,
and a read of the register in cycle 6 takes the rebased values, so the SRAMs,
the dirty flags and every response are the same as before.

Other paths
-----------

With the loop shortened, four more groups of endpoints failed by 70 to 150 ps:

* Cycle 5 counted the map, the uniform or the base-plus-delta flags after a
  format select that waited for the SRAM's tag. The map below the slot is now
  counted alone in 16-bit chunks, and the nonzero count that a later
  transition needs is selected by the SRAM's own tag, since only a line read
  from the SRAMs is ever loaded into a register.
* Cycle 3 read the valid, dirty and PLRU bits of the set through 64-way
  multiplexers whose selects shared the set register with every other unit.
  The lookup now keeps its own copy of the set and reads through a decoded
  select. An install writes its way flags one cycle late, because the router
  leaves the next issue slot empty, and an update or touch marks its way
  dirty one cycle late, with the mark forwarded to the install check.
* The hold table compared the node in cycle 7. It now compares in cycle 6,
  taking the node of an entry allocated in the same cycle, and the new hold
  count is chosen last by the join.
* The repack unit counted zeros and nonzero minors after the
  base-plus-delta sum. It now counts them in the decode step from the fields,
  with the wrap of a sum to 256 checked in parallel, and its step counter no
  longer waits for the start.

Results
-------

The fifth run's report:

.. code-block:: text

   tns max -77.87
   wns max -18.35
   Startpoint: u_repack/level_value[571]$_DFFE_PP_
   Endpoint: u_repack/work[359]$_DFF_P_
                                  1059.44   data arrival time
                                  1041.09   data required time
                                   -18.35   slack (VIOLATED)

============================  =============  ==========  ==========  ==========  ==========  ==========
Figure                        Third run      Run 13      Run 14      Run 15      Run 16      Run 17
============================  =============  ==========  ==========  ==========  ==========  ==========
Change                        before         loop in     cycle 3,    span and    late        repack
                                             cycle 6     5 and 6     limit       rebase,     counts,
                                                         selects     flags       marks       hold count
Cells synthesized             43,359         45,349      44,726      45,152      46,967      47,313
WNS at the slow corner        -491 ps        -151 ps     -155 ps     -154 ps     -74 ps      -18.4 ps
TNS at the slow corner        -620 ns        -79.0 ns    -62.8 ns    -55.4 ns    -0.71 ns    -0.078 ns
Violating endpoints           1,709          1,318       983         978         21          9
Utilization                   54.7%          54.6%       53.7%       53.9%       54.5%       54.4%
Placed cells (no taps)        49,710         not kept    46,636      46,978      47,916      47,491
============================  =============  ==========  ==========  ==========  ==========  ==========

The last nine endpoints are the repack unit's work register (four, -18 ps)
and result flag (-11 ps), one cycle 6 flag of the update unit (-3 ps) and
three register owner bits of the store (-1 ps). The floorplan check and the
placement gate passed on the fifth run, with 5,073 scan flops in eight chains
of 634 or 635.

The synthesized count grew by 3,954 cells, most of it the late rebase (2,600
cells in the store) and the cycle 6 reads in the update unit. Placement now
adds far fewer buffers, so the placed count fell by 2,219. Of the 47,313
synthesized cells, 6,712 are inverters, most of them behind the inverted
outputs of the 5,073 flops, and 4,663 are buffers that the synthesis area
script inserts.

Behaviour
---------

The unit testbench passes all 11 tests and 13,553 checks. The new RTL was
also compared with the third run's RTL, cycle by cycle, on every response,
victim and block end of the testbench with 12 further random seeds of 6,000
operations each: 239,617 lines, all equal. The read of a rebased register in
cycle 6 is not exercised, because the testbench releases a node only after
its overflow response, as the sequencer does.

Not run: the clock tree, hold repair, routing and every figure after them,
and the top with the new bank.
