Line bus register in the bank
=============================

Flow run 59 timed the top flat after its clock tree and missed setup at SS by
369.6 ps. The worst paths ran from the fill station's line registers through
676 to 719 ps of wire into a bank's ``line_data`` and on into the data SRAMs'
write data. Such a path cannot meet both a long top wire at SS and the SRAMs'
50 ps hold at FF, since the bank's line group had no flop between its pins
and the SRAMs. The plan registers the line bus at both ends, and the bank now
does so at its end.

RTL change
----------

The bank takes ``line_data`` into a 512-bit install register in the install's
cycle 4. Its clock comes from ``koala_clock_gate``, enabled by the install in
cycle 4 (``s4_valid`` and ``s4_lookup.install_ok``, both flops). The data
SRAMs write the line from that register in cycle 5, as they wrote it from the
pins before. The top already holds the line bus from the install's cycle 2
to its cycle 5, so the register fits inside that window and the top does not
change.

================================  ======  =====
Count (cycles)                    Before  After
================================  ======  =====
bank samples ``line_data``        5       4
data SRAMs write the install      5       5
top holds the line bus            2 to 5  2 to 5
installs at least apart (slots)   4       4
hit latency                       10      10
================================  ======  =====

The bank's testbench now drives the line only in the install's cycle 4 and
random data in every other cycle. It passes 13 of 13 tests on the new RTL
and on the Yosys reading of it (``make unit``). On the RTL before the change
the same testbench fails each of the 10 tests that it reaches and then stops
on a full hold table, so it holds the bank to its sample cycle.

The other checks pass as before. ``make rtl`` is clean, ``make unit`` passes
every unit testbench, ``make review`` passes 18 of 20 cases with tr18 and
tr20 as their listed misses, and ``make bench`` passes 13 of 13 runs with a
hit latency of 10 cycles and 1,000 counters per 1,000 cycles.

Synthesis
---------

Run 61 synthesized the bank at this RTL with ``make -f flow/flow.mk
bank-synth FLOW_CORES=3``, and the same command on the parent commit 0d7fa1c
gave the figures before the change. ``make -f flow/flow.mk bank-units``
splits the cells by unit.

==================================  ==========  ==========
Figure                              Before      Run 61
==================================  ==========  ==========
cells                               46,049      46,881
area (um2)                          11,011.3    11,164.2
flops (``DFFHQNx1``)                5,225       5,737
clock gates                         7           8
cells of ``koala_bank`` itself      2,607       3,614
==================================  ==========  ==========

The 832 new cells are the 512 flops, the gate and 624 more inverters, most of
them on the new flops' ``QN`` outputs, less 305 cells that ABC mapped
differently elsewhere. The bank had not been synthesized since its child counts were
added, and the parent commit's 46,049 cells compare with 43,927 for run 53.

Timing
------

The synthesized netlists were timed in sta with ideal clocks and no wires, in
the func mode, against ``flow/koala_bank/koala_bank.sdc`` and its port
budgets. Setup was read at SS and hold at FF, with the ASAP7 libraries of
every threshold voltage and the two SRAM views:

.. code-block:: tcl

   # SIGNOFF_MODE=func, one session per corner (SS or FF)
   foreach vt {LVT RVT SLVT} {
     foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
       lassign [split $group _] name version
       read_liberty $lib_dir/asap7sc7p5t_${name}_${vt}_SS_nldm_$version
     }
   }
   read_liberty $lib_dir/fakeram_256x128.lib
   read_liberty $lib_dir/fakeram7_64x28.lib
   read_verilog 1_2_yosys.v
   link_design koala_bank
   read_sdc flow/koala_bank/koala_bank.sdc
   report_checks -from [get_ports line_data*] -path_delay max
   report_checks -from [get_cells install_line*] -path_delay max

Before the change the line inputs ended on the SRAMs through two gates of
the write data multiplexer:

.. code-block:: text

   Startpoint: line_data[100] (input port clocked by clk)
   Endpoint: u_store/g_data[0].u_data/u_ram
                 50.0   58.0   library hold time
                       -81.1   slack (VIOLATED)

After it they end on the register's D pins:

.. code-block:: text

   Startpoint: line_data[0] (input port clocked by clk)
   Endpoint: install_line[0]$_DFF_P_
                  8.0   16.0   library hold time
                       -57.4   slack (VIOLATED)

=============================================  ==========  ==========
Worst slack (ps)                               Before      Run 61
=============================================  ==========  ==========
line inputs, setup at SS                       +193.3      +314.7
line inputs, hold at FF                        -81.1       -57.4
install register to SRAM write data, SS        --          +875.9
install register to SRAM write data, FF hold   --          -9.2
whole bank, setup at SS                        +23.2       -46.5
whole bank, hold at FF                         -81.1       -57.4
=============================================  ==========  ==========

The line group gains 121.4 ps of setup and 23.7 ps of hold. Its hold still
misses, because the group's minimum input delay of -3.8% of the period
(-42.2 ps) starts the line before the bank's clock edge. The bank's hold
repair can now put that delay in front of a flop, on paths with 314.7 ps of
setup slack, where before it had to go in front of the SRAMs. The register's
own path to the SRAMs misses hold by 9.2 ps with ideal clocks, like the
update registers' paths into the same pins, and has a whole cycle of setup
slack for the repair.

The whole bank's worst setup path is the same one before and after, from the
request register's set index through the hold table and the way choice to
``u_store/data_valid[1]``. The change does not touch it. ABC mapped it with 2
more cells and 69.7 ps more delay in run 61, which placement's repair has
to recover.

What was not run
----------------

The bank was not placed, routed or signed off at this RTL, and the top was
not timed flat with it, so the line group's setup and hold with real clocks
and wires are not measured. The line group's port budgets were derived when
the group ended on the SRAMs and have not been derived again.
