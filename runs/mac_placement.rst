MAC partition placement
=======================

``koala_mac`` was the first level brought through the flow, from synthesis to
detailed placement at the slow corner, with scan flops, eight stitched chains,
clock gates, 5% derates and 33 ps of setup uncertainty. Clocks are ideal at
this stage. You can repeat the run with::

   make -f flow/flow.mk mac-place FLOW_CORES=4
   make -f flow/flow.mk mac-check mac-picture

.. image:: koala_mac_placed.png
   :width: 100%

The slab is 147.96 by 39.96 um. The line bus enters on the north edge, and the
sequencer, key, clock, reset and scan pins sit on the west edge. The straps
are M5 and M6 at 5.4 um, with the supply pins on M6.

Supply pins of placement buffers
--------------------------------

The placement gate (``flow/scripts/place_check.tcl``) failed on the first
run:

.. code-block:: text

   u_hash/place5882/VDD is not on a POWER net
   u_hash/place5882/VSS is not on a GROUND net
   CHECK FAIL supply pins connected, grid whole (7414)

Timing-driven global placement adds buffers after the power grid step, and
nothing joined them to the supplies. A ``global_connect`` now follows global
placement, resizing and detailed placement (``flow/scripts/supply_connect.tcl``),
and the second run passed every gate check. The gate also checks the grid
with ``check_power_grid -floorplanning``, because cells are not on rows yet
after global placement.

Result
------

The second run used the MAC RTL as it stood then (22,925 cells synthesized,
1,836 flops). The RTL then shrank to 20,397 cells and 2,031 flops, and the
floorplan check refused the third run's database at 47.9% utilization. The
slab was sized again to 147.96 by 39.96 um, which brought the fourth run back
to the planned 52%.

========================  ============  ============  ============  ============
Figure                    First run     Second run    Third run     Fourth run
========================  ============  ============  ============  ============
Die (um)                  160 x 39.96   160 x 39.96   160 x 39.96   147.96 x
                                                                    39.96
Cells synthesized         22,706        22,925        20,397        20,397
Stage reached             3_5           3_5           4_1 tree      4_1 tree
WNS at the slow corner    -22.7 ps      -21.4 ps      +75.0 ps      +73.4 ps
TNS at the slow corner    -494 ps       -518 ps       0             0
Utilization               55.4%         53.4%         47.9%         52.0%
Placed cells (no taps)    25,625        24,811        20,780        20,852
Cells off the supplies    3,707         0             0             0
Wall time, synth to 3_5   5 min         4.5 min       3.2 min       3.9 min
========================  ============  ============  ============  ============

In the first two runs the worst path ran from the cipher key register through
the first PRINCE stage (``cipher_key[95]`` to ``u_prince``). In the last two
the worst path is an output port (``mac_out_mac[31]`` from
``u_prince/result[31]``) with 73 ps to spare against its 70% budget. After
the tree the fourth run had +59.9 ps of setup slack and +7.95 ps of hold
slack, with 1,591 hold buffers (see the clock tree record). The chains hold
253 or 254 flops each, and ``scripts/check_floorplan.py`` passes on the placed
database.

Not checked here: routing congestion and any figure after the clock tree.
