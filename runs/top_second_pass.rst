Second pass on the top and the bank
===================================

Flow run 42 and its sign-off left the top with late clocks at the eastern
banks, an IR drop of 5.3% inside the banks, unbuffered nets, a clock leaf
that broke the slew limit, partition scan inputs that equivalence could not
match, and a placed worst slack of -324 ps. Runs 44 to 49 take these on. Run
44 is the bank, run 45 a trial of the top's new flow settings on the old RTL,
runs 46 to 48 the sequencer's retiming at placement (``seq_timing.rst``), run
49 the top from synthesis to GDS on the retimed RTL and run 44's views, and
run 50 the bank's timing ECO.

Bank clock pin (run 44)
-----------------------

The bank's clock pin now takes the east end of its pin edge
(``flow/koala_bank/pins.tcl``). The top mirrors the eastern banks, so all
four clock pins meet at the seam between the bank columns, where in run 42
the eastern banks' pins lay about 410 um of wire from the clock port. The
chains that hang each pin on the top's tree now come close to their targets
for the northern banks:

.. code-block:: text

   run 42  u_bank1 clock pin arrives at 338.9 ps against 229.2 ps
           u_bank3 clock pin arrives at 406.4 ps against 229.2 ps
   run 49  u_bank0 clock pin arrives at 215.0 ps against 220.7 ps (insertion 273.9 ps, 0 delay buffers).
           u_bank1 clock pin arrives at 221.0 ps against 220.7 ps (insertion 273.9 ps, 0 delay buffers).
           u_bank2 clock pin arrives at 285.2 ps against 220.7 ps (insertion 273.9 ps, 0 delay buffers).
           u_bank3 clock pin arrives at 292.8 ps against 220.7 ps (insertion 273.9 ps, 0 delay buffers).

The southern banks still come about 70 ps late, since their pins lie across
the band from the clock port in the north lane. The bank's own insertion
delay rose from 258.3 ps (run 43) to 273.9 ps at the slow corner, because
its root now sits further from the pin.

Run 44 also repairs slew with a 25% margin. It reached 6_final at -14.3 ps of
setup and -9.66 ps of hold at the fast corner, both on the data SRAMs' write
data, with the two spacing markers at the tag SRAMs' pins again. Run 50 is
its timing ECO (variant eco), which now repairs hold as well. Its first
attempt was stopped by the kernel's out-of-memory killer during its detailed
route (19 GB, while another route ran beside it). The second gave, in the
flow's final report:

.. code-block:: text

   worst slack max 11.78
   hold violation count 21
   -11.00   slack (VIOLATED)   u_store/g_data[3].u_data/u_ram wd_in, fast corner

Hold repair on the routed database buffered paths of 356 endpoints but could
not reach the worst pins (RSZ-0064). The SRAM clock of ``g_data[3]`` hangs on a
buffer at the end of a 204 ps slew wire, so it arrives late against its write
data. Sign-off, which reads each corner's own extracted wires, found a single
hold miss:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 114 s
           fail hold/func/FF: -0.000266 ns (at least 0), u_store/register_lines[170]$_DFF_P_/QN to u_store/g_data[2].u_data/u_ram/wd_in[34]; 1 of 10821 endpoints miss

The last cell on that path, an LVT AO21 with a fanout of one, was swapped to
its RVT twin (``koala_bank/eco_swap.tcl``), which keeps its footprint and
wires, and the next sign-off run passed slack with 36 of 36 items and
electrical, whose slew misses the margin had removed. It fails on mutants
(24 of 30 over all modules, against 26) and has IR (1.62% on VSS) and the two
spacing markers open.

After the testbench gained the bank's new mutant checks, the bank's full
sign-off run on run 50 (commit 5f9991f) ended:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 1048 s
           fail drop/VSS: 1.6161 % (at most 1), 11.3 mV at clkbuf_2_2_0_clk_regs (60.318, 22.14)
   OPEN  routing      5 of 6 items passed, 1050 s
           fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt
   SIGNOFF OPEN koala_bank (not signed off): 26 passed; open: routing, ir

Its slack figures are +12.4 ps of setup at SS and +2.6 ps of hold at FF, and
its mutant analysis catches 26 of 30 (2 more proved equivalent) and 15 of 20
in control logic.

The top read the bank views of run 44 before its ECO, since the ECO's first
attempt failed after the top had to start. The ECO's views differ from them
by about 1 ps in the arcs and 0.3 fF on the clock pin.

Top power grid
--------------

The IR drop at the top comes from the banks, about 48 mW each, drawn through
the M6 pins of each bank from M9 bumps 40 um apart. Each grid below was built
on run 42's floorplan and analysed outside the flow with OpenROAD's
``analyze_power_grid``, the layer resistances that sign-off uses, 48 mW in
each bank and 0.9 mW in the MAC partition, and the top's own cells left out
(they drew about 10 mW in run 42). The script was not kept, so these figures
guided the choice only, and the sign-off run of run 49 is the measurement.

=====================================================  =========
Grid and bump model                                    VDD drop
=====================================================  =========
run 42: M8 and M9 1.6 um every 20 um, one point a bump   5.28%
run 42's grid, each bump a 16 um pad over its straps     2.84%
M8 and M9 2.0 um every 8 um, one point a bump            2.54%
the same, with pads over one strap                       1.96%
the same, with pads over both straps under them          1.81%
and M7 straps at 5.4 um over the banks                   1.04%
=====================================================  =========

The top now has the last grid (``flow/scripts/pdn_top.tcl``), and
``bump_sources.py`` gives each bump's pad as points 2 um apart on every M9
strap of its net under it. The banks' M7 straps are a macro grid of their
own, since the top routes no signal over a partition. pdngen then left an M6
channel 0.64 um wide between the core's edge and each west bank, so that grid
has a 0.64 um halo on the west.

Other settings
--------------

* ``test_mode`` is left free in the flow, with its paths and the resets'
  false. Held at 0, its net crossed the band unbuffered (1.72 ns of slew at
  the AXI reset synchronizer in run 42).
* The core chains run through the partitions first and then through the
  top's own flops, as the RTL joins them, so ``u_bank0``'s scan inputs are
  the same in the synthesized and the final netlist.
* Clock sinks more than 80 um from their leaf buffer get a leaf of their own
  (``clock_leaf_split.tcl``). In run 45 this split two AXI leaves (6 pins),
  and in run 49 three leaves (15 pins, one of them a line-register leaf).
* The repair after global routing now runs at the top, for slew, load and
  hold, with setup left out as after the tree. In run 45 it fixed 573 slew
  misses with 257 buffers and added 1,517 hold buffers, in 40 minutes of the
  stage.

Top on the retimed RTL (run 49)
-------------------------------

Run 49 took the RTL of commit e5d977e (the sequencer retimed in runs 46 to
48) from synthesis on, with the bank views of run 44 and the MAC views of
run 29, at 8 threads up to the tree and 12 from global routing on.
Synthesis gave 46,203 cells. The top placed within the specification's
limit for the first time:

.. code-block:: text

   detailed place report_wns   wns max -38.76
   detailed place report_tns   tns max -893.34

After the tree and hold repair, the flow read -193.45 ps of setup and +7.71 ps
of hold, and global routing ended without overflow (9,410,115 tracks, 22.92%
used). Its repair fixed 520 slew misses with 190 buffers and 187 resizes and
added 1,323 hold buffers. On the routed guides the worst setup is -285.9 ps
and hold +5.78 ps, with these endpoints failing in the core clock:

=========================================  =========
Registers                                  Endpoints
=========================================  =========
``u_writeback_station/victim_line``        184
``u_writeback_station/overflow_line``      59
``u_sequencer/victim_update_counter``      38
``u_sequencer/lead_match``                 7
``u_sequencer/response_match``             6
``u_writeback_station/g_victim``           4
=========================================  =========

The writeback station's victim and overflow lines load through clock gates
whose enables come from the banks' ``victim_valid``, so they lose the tree's
insertion delay. The port paths also miss after the tree: ``fill_data`` into
the fill buffers (-465.9 ps), ``s_axi_wdata`` (-166.1 ps), the AXI reset
synchronizer into ``s_axi_wready`` (-209.2 ps) and ``scan_out[0]`` (-414.2 ps).
The last comes from the new chain order. The top's own segment now ends at a
fill-station register, whose output crossed the band to the west edge with
347 ps of wire and 1.05 ns of slew before the repair after global routing.

Detailed routing went from 23,773 violations after its first pass to 4,054
and 2,913, and was killed by the kernel's out-of-memory killer in its fourth
pass (1,501 violations at 70%), after 78 minutes at 12 threads, when it held
25.5 GB and two sign-off runs of the partitions had started beside it:

.. code-block:: text

   Out of memory: Killed process 4030 (openroad.bin) total-vm:26435160kB, anon-rss:25510696kB
   Command terminated by signal 9
   Elapsed time: 1:18:31[h:]min:sec. CPU time: user 42510.11 sys 1545.65 (935%). Peak memory: 27631672KB.

Run 49 therefore has no routed database, and the top's last routed database
and sign-off run are still those of run 42. Its global route
(``5_1_grt.odb``) is kept for the next detailed route, which needs the machine
to itself.

Trial (run 45)
--------------

Run 45 ran the new settings on the RTL of run 42, with the bank views of run
43. It placed at -306 ps, came to -579 ps of setup and +6.2 ps of hold after
the tree, and routed globally without overflow. It was stopped in detailed
routing to free the machine for run 49.
