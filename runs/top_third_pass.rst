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
