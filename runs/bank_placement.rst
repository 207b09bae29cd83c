Bank partition placement
========================

``koala_bank`` was placed three times as its RTL was written, each time from
synthesis to detailed placement at the slow corner with scan flops, eight
chains, clock gates, 5% derates on cells and nets, 10% on the SRAMs and 33 ps
of setup uncertainty. Clocks are ideal at this stage. You can repeat a run
with::

   make -f flow/flow.mk bank-place FLOW_CORES=5
   make -f flow/flow.mk bank-check bank-picture

.. image:: koala_bank_placed.png
   :width: 70%

The four data SRAMs stand against the north edge as MY R0 MY R0, and the tag
SRAMs form a 2 x 2 block near the south edge, where all 1,274 signal pins are.

SRAM row past the core
----------------------

The CI gate failed on the first placement:

.. code-block:: text

   u_store/g_data\[0\].u_data/u_ram lies outside the core
   CHECK FAIL macros fixed, inside the core, on grid, upright or mirrored, apart (4)

The data SRAMs were placed flush with the north edge of the core, at
y = 70.98 um, and ``place_macro`` moved them onto the M4 track grid at
70.992 um, 12 nm past the core. ``koala_bank/macros.tcl`` now leaves one M4
track (48 nm) under the edge, and every later run passed all four gate checks
in 15 s on the globally placed database.

Timing
------

The bank misses this step's target (WNS no worse than -56 ps) by far. The
flow has nothing left to give here, because the misses are logic depth in
the RTL. At the floorplan, before any wire, the first netlist already read
-641 ps in the repack unit, -470 ps in the hold table and -465 ps in the
store.

==========================  ==============  ==============  ==============
Figure                      First run       Second run      Third run
==========================  ==============  ==============  ==============
Cells synthesized           47,210          47,230          43,359
Stage reached               3_5 detailed    3_5 detailed    3_5 detailed
WNS at the slow corner      -1,094 ps       -952 ps         -491 ps
TNS at the slow corner      -1,993 ns       -1,813 ns       -620 ns
Violating endpoints         not counted     2,814           1,709
Utilization                 57.3%           57.1%           54.7%
Placed cells (no taps)      55,585          55,123          49,710
Wall time, synth to 3_5     about 15 min    14.6 min        11.3 min
==========================  ==============  ==============  ==============

The worst endpoints of the third run, by unit:

===============  ====================  ==========
Unit             Violating endpoints   Worst
===============  ====================  ==========
``u_store``      960                   -491 ps
top module       115                   -491 ps
``u_holds``      96                    -431 ps
``u_lookup``     264                   -429 ps
``u_repack``     274                   -390 ps
===============  ====================  ==========

The worst path starts at ``u_store/loop_select`` and runs through 40 cells of
``u_update`` and 14 of the top module back into the store's line register,
1,540 ps of arrival against 1,049 ps required. It is the update register's
single-cycle loop (increment, fit check and re-encode of one minor), which
does not fit one cycle at the slow corner as written. In the first two runs
the worst path ran from the lookup registers through the store, the update
logic and the top module into the data SRAMs' write pins, 1,980 to 2,121 ps
long.

The gate checks, ``scripts/check_floorplan.py`` and the early sign-off run
(lock, placement taps, exceptions, constraints and SDC, with the port entries
of the flow's constraint table) passed on the third run. The chains hold 600
or 601 flops each. The floorplan check also refused the bank's database with
``tests/cases/floorplan_bad_settings.mk``, as it must:

.. code-block:: text

   CHECK FAIL routing layers: signals up to M7, 58 supply pin shapes
     MAX_ROUTING_LAYER is M7, the level routes up to M6
   CHECK FAIL keep-outs and channels: 8 macros, halo 6.0 x 6.0 um
     _2392_ inside the keep-out of u_lookup/g_tag\[0\].u_tag/u_ram
   FLOORPLAN CHECK FAIL: 2 of 6 checks failed

Not run on the bank: the clock tree (and with it the SRAM clock hooks), hold
repair, routing and every figure after them.
