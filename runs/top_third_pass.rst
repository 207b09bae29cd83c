Top routed on the retimed RTL
=============================

Flow run 49 took the RTL of commit e5d977e from synthesis to its global
route in the last pass (``top_second_pass.rst``). Its first detailed route
was killed for want of memory, so this pass routed it again from the saved
global route (``5_1_grt.odb``) with the machine to itself, at 12 threads.

Detailed route
--------------

The router went from 23,773 violations after its first pass to none after
its sixth:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23773.
   [INFO DRT-0199]   Number of violations = 4054.
   [INFO DRT-0199]   Number of violations = 2913.
   [INFO DRT-0199]   Number of violations = 174.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:21:41[h:]min:sec. CPU time: user 47108.98 sys 1483.64 (991%). Peak memory: 27059144KB.

Fill, the final report and the GDS took another nine minutes. The flow's
final report reads -291.92 ps of setup (TNS -141,821 ps) at the slow corner,
-23.87 ps of hold at the fast corner and five pins over the slew limit.

Sign-off of run 49
------------------

The IR-drop sources were written again from the routed database
(``make -f flow/flow.mk mie-bump-sources``: 108 VDD and 88 VSS bumps, 1,692
and 1,408 points on 43 straps), and ``signoff run signoff/koala_mie.toml -j 8
--record`` ran on commit eba2462 with them, in 83 minutes:

.. code-block:: text

   SIGNOFF FAIL koala_mie (not signed off): 20 passed; failed: equiv, ir; open: mutants, size, rtl, slack, clocks, electrical, levels

Against run 42, the top's last sign-off run, these checks changed:

============  ===========================================  ==========================================
Check         Run 42                                       Run 49
============  ===========================================  ==========================================
structure     fails (unlisted constant and unread ports)   passes
crossings     fails (reset synchronizers unlisted)         passes
equiv         fails (8 scan inputs of ``u_bank0``)         passes; fails only on its pending row
ir            5.29% VDD, 5.48% VSS inside ``u_bank2``      passes; fails only on its pending row
electrical    384 pins over the slew limit, 9 over load    5 pins over the slew limit (337.9 ps)
clocks        clock-pin slew 127.6 ps at TT                clock-pin slew passes; port-register skew
slack         setup -516.6 ps, hold -45.7 ps               setup -292.4 ps, hold -18.4 ps at FF
drc           passes                                       passes (83 minutes)
============  ===========================================  ==========================================

The pending rows of equiv and IR were removed. The setup misses start at the
banks' outputs, mostly those of ``u_bank2``, whose clock pin the tree hung
65 ps late. An analysis of the routed database with its extracted wires,
outside sign-off, grouped the 1,630 failing endpoints by their start:

==========================  =========
Start                       Endpoints
==========================  =========
``u_bank2/victim_valid``    899
``u_sequencer/node``        295
``u_bank2/rsp_valid``       183
``u_bank0/victim_valid``    121
``u_mac/mac_out_ctx``       19
==========================  =========

A bank's ``victim_valid`` selects its line in the writeback station's merge,
so it fans out to 512 AND gates per bank, and it enables the victim line
gates. Those gates are clocked 145 to 150 ps ahead of the 448 line registers
behind them, so their enables lose that much. The worst path spends 446 ps
in the bank and 832 ps from the bank's pin to the gate's enable, over eleven
buffers and gates.

Port-register skew fails at one fill-station line register, clocked at
567.8 ps against a mean of 444.8 ps at the far end of the fill station's
gated line tree (450 to 608 ps), and at six AXI registers. Hold misses by
18.4 ps at the fast corner from ``u_axi_regs/key_hash`` into ``u_mac``.

The project's own checks ran on the same sign-off views (``make -f
scripts/own_checks.mk own-checks MIE_VARIANT=base``), with the bank's run 50
and the MAC's run 29:

==========================  ===================================================
Check                       Result on flow runs 49, 50 and 29
==========================  ===================================================
flat timing, func, SS       setup -295.3 ps (TNS -147,661.7 ps), hold -0.2 ps
flat timing, func, FF       setup +158.6 ps, hold -28.1 ps (TNS -4,628.6 ps)
flat timing, shift, SS      setup -376.8 ps (TNS -5,015.8 ps), hold -0.2 ps
flat timing, shift, FF      setup +1,076.2 ps, hold -28.1 ps
clock insertion and skew    634.1 ps at ``u_bank3``'s data SRAM 2 and 183.5 ps
                            of skew at SS, 440.8 ps and 164.3 ps at FF
hold buffers                bank 4.34%, MAC 4.16%, top 7.55% of cell area
SLVT share                  0% at every level
scan shift                  bank 8 chains, MAC 8, top 9 (3,766 to 3,772 bits a
                            core chain, 193 in the AXI chain), all pass
four-state reset check      netlist passes; the RTL cannot be compiled by Icarus
==========================  ===================================================

Against run 42, flat setup improved from -516.6 ps, shift setup from
-1,094.5 ps, insertion from 695.6 ps and skew from 252.7 ps, and flat hold
at FF from -55.8 ps.

Bank with its tag block moved (run 52)
--------------------------------------

Both of the bank's open items came from the tag SRAM block's geometry. The
block's halo ran from 8.12 to 22.12 um, and pdngen ends the core's M5 straps
51 nm outside a halo, so a rail within 74 nm of its edge gets no strap via.
The ground rails at 8.10 and 22.14 um lay 20 nm outside it. The upper one was
fed only every 21.6 um, and the clock buffers on it dropped 1.62% (the power
rails, 0.29 um away, kept their vias, so VDD passed). The two M4 markers were
fixed geometry: the tag rows abutted at 15.12 um, which left each upper
SRAM's ``rd_out[0]`` pin 48 nm from the lower SRAM's obstruction, where the
rules want 72 nm.

The block now sits 8.136 um above the core's edge, with one M4 track between
its rows, and ``koala_bank/pdn.tcl`` adds two M5 strap pairs in the tag
channel, 2.7 um either side of the core's pair in its middle. An analysis
outside sign-off, with sign-off's source model, read:

============================================  ======  ======
Database                                      VSS     VDD
============================================  ======  ======
run 44, after the tree                        1.54%   0.63%
block moved only, after the tree              0.92%   0.62%
block moved and channel straps, after the ECO 0.65%   0.61%
============================================  ======  ======

Run 52 took the bank from its floorplan to its ECO on the netlist of run 44.
The router ended without violations in its seventh pass (run 44 kept two
markers through 64 passes). The ECO resized 25 cells, added 246 hold buffers
and routed clean in its fourth pass, and the threshold swap of ``eco_swap.tcl``
was applied. The ECO's ``global_route -end_incremental`` stopped at first on
an overflow of 2 on one M2 edge (GRT-0116), so it now allows congestion and
leaves it to the detailed router.

========================  ====================  ====================
Stage                     Run 44 setup / hold   Run 52 setup / hold
========================  ====================  ====================
detailed placement        -7.15 / --            -16.44 / --
after the tree            -1.98 / +7.23         -12.08 / +7.34
global route              -2.08 / +6.94         -14.51 / +7.75
routed                    -14.31 / -9.53        -27.41 / -6.43
after the ECO             +11.8 (run 50)        +9.55
========================  ====================  ====================

``signoff run signoff/koala_bank.toml -j 4 --record`` on run 52 passed in 36
minutes, and the pending rows of the bank's routing and IR were removed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1475 s
   PASS  routing      6 of 6 items passed, 1092 s
   PASS  slack        36 of 36 items passed, 1002 s
   PASS  mutants      2 of 2 items passed, 2162 s
   SIGNOFF PASS koala_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +9.5 ps at SS and hold +5.3 ps at FF (run 50: +12.4 ps and
+2.6 ps), and the mutants are 26 of 30 (2 more proved equivalent) and 15 of
20 in control logic. The top has not been signed off with this bank yet.

Timing ECO of the top (run 51)
------------------------------

The flow repaired only hold after the top's tree and global route, since
setup repair had once run thousands of iterations without moving the worst
slack. On the routed database with its extracted wires, ``eco_timing.tcl``
(``make -f flow/flow.mk mie-eco``) sized for setup with buffering left out,
and the worst slack fell to -10.6 ps in its own analysis:

.. code-block:: text

   [INFO RSZ-0094] Found 1630 endpoints with setup violations.
       0* |  0 |   0 | 0 | 0 |  0 | +0.0% | -292.355 | -16311.7 | -142305.6 | 1630 | u_writeback_station/g_victim\[1\].u_upper_gate/u_icg/ENA
    final |  0 | 473 | 0 | 0 | 26 | +0.0% |  -10.574 | -14127.8 |     -19.4 |    2 | u_writeback_station/g_victim\[0\].u_lower_gate/u_icg/ENA
   [INFO RSZ-0051] Resized 473 instances: 165 up, 0 up match, 0 down, 308 VT

Most of the gain came from threshold swaps to LVT on the paths from the
banks' ``victim_valid``. Hold repair then took the fast corner's TNS from
-3,449.6 ps to -22.9 ps with 18 buffers, and left one endpoint,
``u_bank3/line_data[323]``, at -12.4 ps.

The detailed route of the ECO did not finish. The attempts were:

=======  ==============================================================  ===================================================
Attempt  Change                                                          Outcome
=======  ==============================================================  ===================================================
1        the ECO as written                                              ``global_route -end_incremental`` stopped on the
                                                                         rerouted nets' overflow (GRT-0116)
2        congestion allowed at the end of the incremental route          stopped by the memory guard at 1.47 GB free,
                                                                         beside the top's and the bank's runs
3        the same, alone at 12 threads                                   6,756 violations after the first pass, 776 after
                                                                         the second, then DRT-1231 on
                                                                         ``u_axi_regs/r_valid_q/SE``
4        registers kept during setup sizing (483 cells, -10.6 ps)        hold repair stopped (RSZ-3009) with the
                                                                         registers still kept
5        registers released before hold repair                           6,666 and 784 violations, then DRT-1231 on the
                                                                         same pin
6        scan enable nets kept during hold repair, with the bank views   setup -31.6 ps after 611 cells were sized, hold
         of run 52                                                       met with 740 buffers (+7.8 ps against the 8 ps
                                                                         margin); 7,488 and 856 violations, then
                                                                         DRT-1231 on the same pin
=======  ==============================================================  ===================================================

The pin is a scan enable input. Keeping the scan enable nets out of hold
repair did not help, so the router reaches it in the second pass's rip-up of
the region around it rather than through a rerouted scan enable net. A copy
of the ECO that stopped before the detailed route and wrote its database
(outside the flow) showed no moved or new cell beside
``u_axi_regs/r_valid_q`` (171.50, 244.08 um): the nearest changes are
``place21879``, resized from BUFx5 to BUFx6f four rows below, and the hold
buffer ``hold35918`` 2.2 um below and 3.3 um to the west, and the other
differences are fillers, which the ECO removes. The pin therefore loses its
access to the wires that the first passes of the ECO's route left around it,
not to a cell. Destroying the wires of the nets around that pin before the
route, as the known trap of an ECO's route on a routed block suggests, is
left for the next attempt. Neither kept registers nor kept scan enable nets
helped, so both were taken out of ``eco_timing.tcl`` again.

The run record *Scan enable pin without access in the top's ECO route* gives
the cause, a wire end of the scan enable net on the pin's own shape on a
gcell line, and the step that now reroutes such nets.
