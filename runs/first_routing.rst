First routing of the partitions
===============================

These runs took ``koala_mac`` and ``koala_bank`` from their placed databases
(flow runs 10 and 17) through the clock tree, routing, fill and GDS, and ran
the sign-off command on the MAC partition. They also replaced the first way of
hanging the bank's SRAM clock pins on the tree, and found what makes the top's
tree slow.

The MAC partition's tree
------------------------

The skew of 140 ps recorded after the MAC's first tree (flow run 10) was a
misreading. ``report_clock_latency`` over both corners set the fast corner's
earliest arrival against the slow corner's latest. Read one corner at a time,
the registers' late arrivals at the slow corner lie within 24 ps:

.. code-block:: text

   (top)      193 registers   331.1   342.8
   u_hash     131 registers   331.9   338.3
   u_input   1311 registers   329.8   353.8
   u_prince   396 registers   332.1   350.8

About 120 ps of that insertion delay was the BUFx2 driving cell that the
constraints put on the clock port, which drives the BUFx24 at the root with a
slow edge. The top's own tree drives the partition's clock pin, so the timing
views are now written with no driver on the clock port, and each view comes
with the registers' mean insertion delay (``koala_mac_slow.insertion``). From
the routed MAC, with extracted wires, that is 240 to 273 ps (mean 253) at the
slow corner and 149 to 182 ps (mean 162) at the fast one. Sign-off needs the
driving cell on every input, so the constraint file keeps it and leaves it out
only when ``abstract.tcl`` reads it for a view.

The MAC routed cleanly at the first attempt (flow run 29): no global-routing overflow
(29.8% of the M2 to M6 resources), 4,224 detailed-routing violations after
the first pass and none after the fifth, 18 minutes from the tree to the
routed database at 6 threads. The final report gives a WNS of +37.6 ps.

The sign-off run of the routed MAC (``signoff run signoff/koala_mac.toml``)
passed 25 checks, among them slack (setup +52.1 ps, hold +0.9 ps), equiv,
lvs, drc, routing, ir, power, coverage and mutants. It failed two:

* ``gatesim``, because the bank's hold-table assertion fired in the first
  cycles of every gate-level run with a random start, before the reset had
  reached the bank. The check now starts with the first reset.
* ``record``, because ``runs/signoff.csv`` had no row for the level yet.

The bank's SRAM clock pins
--------------------------

The bank takes its eight SRAM clock pins off the clock net before the tree is
built and hangs them back on it afterwards, so that they arrive with the
registers. The first script hung each on the clock net whose driver was
nearest the macro's origin. That picked two nets of the clock-gate tree, which
arrive about 100 ps early, and two heavily loaded leaves that arrived 80 ps
late:

.. code-block:: text

   u_store/g_data[0].u_data/u_ram/clk  arr 480.7  net clknet_leaf_45_clk_regs
   u_store/g_data[1].u_data/u_ram/clk  arr 292.2  net clknet_1_0__leaf_clk
   u_store/g_data[2].u_data/u_ram/clk  arr 300.5  net clknet_1_1__leaf_clk
   u_store/g_data[3].u_data/u_ram/clk  arr 478.3  net clknet_leaf_61_clk_regs

``sram_clock_attach.tcl`` now gives every SRAM a clock buffer of its own
beside its clock pin, so that the macro's pin load stays off the registers'
leaves, and feeds it from the net, among those one and two levels above the
register leaves nearest the pin, that brings the pin closest to the
registers' mean arrival. Each candidate is tried and measured.

==============================  ============  ============  ============
Bank tree, slow corner          Run 30,       Run 31,       Run 32,
                                nearest leaf  own buffer    own buffer,
                                                            two levels
==============================  ============  ============  ============
registers' mean arrival         --            390.8 ps      390.8 ps
tag SRAM clock pins             401 to 411    392 to 396    392 to 396
data SRAM clock pins            292 to 481    419 to 466    383 to 433
hold buffers after repair       3,830         3,172         2,243
setup WNS after repair          +0.1 ps       -0.8 ps       -0.3 ps
==============================  ============  ============  ============

These figures still include the clock port's driving cell. From the placed
bank with the new SRAM hanging and no driver on the port, the registers and
SRAM pins arrive at 252 to 309 ps (mean 272) at the slow corner and 163 to
221 ps at the fast one.

The bank routed from the tree of run 32 (flow run 33) with no global-routing
overflow (32.5% of the resources) and a WNS of -46.9 ps at global route. The
detailed router took 46 minutes at 8 threads, from 13,814 violations after
the first pass to 2 after the last. Both are metal spacing on M4 where a read
data net leaves a tag SRAM's pin:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_lookup/g_tag\[0\].u_tag/u_ram net:u_lookup/tag_read\[56\]
     bbox = (66.2440, 15.1200) - (66.2800, 15.1680) on Layer M4

The sign-off run of the routed bank passed 22 checks and failed slack (setup
-16.0 ps at the slow corner on 8 endpoints from ``u_store/from_register`` to
``u_update/at_limit_read``), routing (the two markers), ir (1.55% on VDD and
1.39% on VSS at the tag SRAM ``g_tag[2]``, against 1%), mutants (18 of 30 with
the bench of that time), structure (``test_mode`` unread, now allowed with its
reason) and record.

The top's tree
--------------

A first tree of the top (flow run 34, from a placement of the top RTL as it was being
reduced, with the partitions' clock pins taken off the net) clocks the top's
own registers at 406 to 574 ps at the slow corner, 168 ps apart. The latest
path shows the two causes:

.. code-block:: text

   60.1   60.1 ^ clk (in)
   42.6  102.7 ^ wire25610/Y (BUFx6f_ASAP7_75t_L)
   45.5  148.2 ^ wire25609/Y (BUFx6f_ASAP7_75t_L)
   53.2  201.4 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
   ...
   96.6  365.2 ^ u_writeback_station/g_victim[0].u_upper_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)

The port reaches the tree's root at the middle of the die through two
repeaters, 148 ps that every register shares, and an ICGx1 takes 97 ps, with
a 185 ps slew, to drive its branch's first buffer. Every clock gate is now
resized to ICGx4 before the tree is built (``clock_prepare.tcl``).

The partitions' clock pins leave the net before the top's tree is built and
are hung on it afterwards by ``partition_clock_attach.tcl``, each aimed at the
top registers' mean arrival (477.0 ps in these trees) less the partition's
own mean insertion delay. Fed straight from the port's net, whose driver is
the BUFx2 of the constraints, five BUFx24 inputs slowed the whole tree by
230 ps, so the port's net is never used. In the last tree each partition pin
has a buffer beside it, driven over the band by a launch buffer beside the
chosen tree net, and an early pin is padded with delay buffers:

=========  ===========  ===========  ==========
Partition  Target (ps)  Pin (ps)     Pads
=========  ===========  ===========  ==========
u_bank0    207.7        213.2        3
u_bank1    207.7        242.7        0
u_bank2    207.7        211.4        1
u_bank3    207.7        294.2        0
u_mac      223.8        216.8        0
=========  ===========  ===========  ==========

``u_bank3`` lies farthest from the tree's root, and no net of the tree reaches
it early enough, so its registers arrive about 87 ps after the top's.

A script that delayed the early register leaves with buffers in front of
their leaf buffers was tried on the bank and dropped: in three rounds it added
432 buffers and the spread of the leaves' mean arrivals went from 46.0 to
49.5 ps, because a BUFx2 in front of a BUFx24 delays by more than the 30 ps
step that it assumed, so that leaves overshot and became the latest.

The bank's timing ECO
---------------------

``eco_timing.tcl`` reads the routed bank with its extracted wires and the
bank's own constraints, as sign-off does, and repairs setup with a 10 ps
margin by sizing and threshold swaps alone (flow run 35). Buffering and
buffer removal rebuild nets from a global route, which the routed database
does not hold, and the first tries stopped on that:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_update/place8309/Y' and net 'u_update/net8300' at grid (94905, 19665):
   found route to 2 pins, expected 4
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)

With the incremental global route opened before the repair and buffering
left out, 47 cells were resized (13 up, 34 to LVT) and 45 moved by at most
3.5 um. The script's count of nets to reroute came out 0, although cells
changed, so the detailed router went over the whole design again: 690
violations after its second pass and the same 2 spacing markers after its
last, in 48 minutes at 4 threads.

=====================================  ============  ============
Bank, slow corner                      Run 33        Run 35
=====================================  ============  ============
setup WNS, flow's final report         -16.0 ps      +3.2 ps
setup TNS, flow's final report         -47 ps        0
setup, sign-off                        -16.0 ps      passes
routing markers                        2             2
=====================================  ============  ============

The top's first tree and route
------------------------------

The top was built from synthesis at the RTL of flow run 28 on its own
checkout (flow run 36). The first clock tree showed two faults of the flow's
constraints and repair, both fixed before the tree was built again from the
same placement:

* The flow gave the setup paths from ``scan_en`` four core periods with a
  multicycle. For the AXI-domain scan flops that moved the hold edge by a
  period, and hold repair after the tree had buffered 6,379 pins at a worst
  hold slack of -2,652 ps (``u_axi_regs/tree_base[18]``) when the run was
  stopped. The flow now leaves out only the setup check of ``scan_en``. The
  placed database's stage constraints still held the two multicycle lines,
  which were taken out of run 36's ``3_place.sdc`` before its tree was built
  again; a build from synthesis no longer writes them.
* Setup repair after the tree ran over 2,300 iterations at -142 ps when it
  repaired 5% of the 1,255 failing endpoints, and over 480 when it repaired
  the worst alone. The top now repairs only hold after the tree, and skips
  the repair after global routing, while its RTL misses the clock.

After the tree, the top's own core registers arrive at 436 to 557 ps at the
slow corner (late arrivals, placement parasitics), 121 ps apart, and the
fill station's line registers last. Hold repair inserted 10,963 buffers at
5,214 failing endpoints, most of them inputs of the two banks whose clock pins
were hung late. Setup is at -617 ps and hold at +6.4 ps after the tree.
Adding each partition's own spread of insertion delays to its pin's arrival
gives core-domain arrivals from about 436 ps to about 628 ps (``u_bank3``),
an estimate that flat timing has not yet confirmed: the 100 ps skew and the
595 ps insertion delay are both missed.

Global routing of the top did not converge. After the first pass the
congestion report listed more than 20,000 overflowing edges (its limit),
69,812 tracks over in all, and the router was still in its eighth of 30
extra iterations after 12 minutes, when the run was stopped. The overflow
lies in the band between the two rows of banks, around the MAC slab:

=====================  ================
Region (um, 40 x 40)   Tracks over
=====================  ================
x 160, y 200           13,245
x 120, y 200           11,937
x 120, y 160           9,185
x 160, y 160           8,757
x 80, y 200            5,830
=====================  ================

The nets there are the banks' 512-bit victim and line buses, the sequencer's
logic and the scan chains. The partitions take M1 to M6 over their whole
area, so the band's 102 um carry every bus of the four banks and the MAC on
M2 to M6, beside the top's own logic at 81% utilization. The band must grow,
or the top's logic move out of it, before the top can be routed. Detailed
routing, fill, GDS and the top's sign-off were not run.

Flat timing estimate
--------------------

``scripts/flat_timing.tcl`` and ``scripts/clock_latency.py`` were run on the
partitions' sign-off netlists with their extracted SPEF (runs 29 and 35) and
on the top after its tree (run 36) with wires estimated from placement, in
mode func at both corners. With the top unrouted, the figures are estimates:

.. code-block:: text

   FIGURE flat_setup_wns_ps_func_slow -617.4
   FIGURE flat_hold_wns_ps_func_slow 7.9
   FIGURE flat_setup_wns_ps_func_fast 167.8
   FIGURE flat_hold_wns_ps_func_fast -7.9

   corner   group                 sinks   min ps   max ps  skew ps
   slow     core domain           30012    436.1    646.3    210.2
   slow     u_bank0                5081    473.3    536.9     63.6
   slow     u_bank1                5081    533.9    597.5     63.6
   slow     u_bank2                5081    459.4    523.0     63.6
   slow     u_bank3                5081    582.7    646.3     63.6
   slow     u_mac                  2031    485.0    519.7     34.7
   slow     top flops              7657    436.1    557.2    121.1
   fast     core domain           30012    270.0    423.1    153.2

In mode shift, setup is met at both corners (+1,652.4 ps slow) and hold
misses by 10.2 ps at the fast corner (TNS -35.6 ps). The late pins of
``u_bank1`` and ``u_bank3`` and the top's own 121 ps spread make the skew,
and ``u_bank3`` alone breaks the 595 ps insertion delay. Hold buffers are 9.68% of the top's cell area
after its tree (10,963 cells, 799.2 of 8,252.5 um2).
