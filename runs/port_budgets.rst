Port budgets from the drop's flat timing
========================================

The partition port budgets had been set from the flat timing of flow run 49,
before the top registered the partitions' outputs and before the bank
registered its line bus. Against them the bank of the drop missed setup at
its line register and its victim outputs, and hold on its line inputs.

Cause
-----

Flow run 65 took the bank of the drop to its tree (``bank-cts``) against the
old budgets. Its worst setup path runs from ``line_data`` through eight hold
buffers into the install register:

.. code-block:: text

   Startpoint: line_data[11] (input port clocked by clk)
   Endpoint: install_line[11]$_DFF_P_
                        745.48 1135.07 v input external delay
     1    2.53   20.65   39.17 1184.91 v hold19331/Y (BUFx2_ASAP7_75t_R)
     ...
                                -86.09   slack (VIOLATED)

The line group's minimum input delay of -3.8% (-42.2 ps) made hold repair put
about 100 ps at FF, and 350 ps at SS, in front of every one of the 512
registers. The victim outputs, which leave a flop through an inverter and an
output buffer 223 ps after the bank's clock, missed their capped maximum of
83.8% by 80.2 ps. Both figures belonged to paths that the drop had changed:
the top now registers every partition output and the bank registers the
line bus, so the budgets had to be set again from the drop's own flat timing.

Derivation
----------

Flow run 67 took the top of the drop through placement and its designed tree
(``mie-cts``) with the bank of run 65 and the MAC of run 66 at their trees.
A first flat run on that database read the line bus at 834 ps of top share,
with 757 ps on one unbuffered wire into bank 2. The flow buffers such nets by
the 110 um rule before global routing, so the same ``repair_design`` was run
on run 67's tree in a session of its own (``4_cts_longnets.odb``), and the
budgets come from that database:

.. code-block:: text

   make -f scripts/own_checks.mk own-views-bank own-views-mac own-views-mie \
     OWN_VIEW_STAGE=4_cts BANK_VARIANT=base MIE_VARIANT=base
   make -f scripts/own_checks.mk own-views-mie OWN_VIEW_STAGE=4_cts_longnets
   FLAT_PORTS=1 make -f scripts/own_checks.mk flat-timing-func-slow flat-timing-func-fast \
     OWN_VIEWS=build/own_checks/views
   python3 scripts/port_budgets.py --period 1111 \
     --slow build/own_checks/flat/ports_func_slow.csv --fast build/own_checks/flat/ports_func_fast.csv

The shift figures come from ``flat-timing-shift-slow`` and
``flat-timing-shift-fast`` on the same views with ``--period 5000``. The
integration notes give every group under *Partition port budgets*.

===========================  ===============  ===============
Budget {min, max} (%)        Run 49           Run 67
===========================  ===============  ===============
bank request in              -1.2, 50.1       1.9, 45.3
bank line in                 -3.8, 67.1       0.5, 66.7
bank sequencer in            -0.6, 41.2       3.9, 31.9
bank reset in                10.5, 61.3       13.5, 79.6
bank response out            3.3, 83.8        0.0, 37.8
bank victim out              8.2, 83.8        0.9, 62.4
bank sequencer out           5.5, 75.1        1.7, 27.5
MAC in                       -1.7, 28.5       1.6, 34.3
MAC line in                  5.4, 62.4        6.5, 56.6
MAC key in                   -2.3, 17.1       -1.0, 11.9
MAC reset in                 13.0, 39.2       25.3, 67.6
MAC credit out               12.4, 26.9       5.9, 17.8
MAC out                      3.2, 81.2        0.3, 8.5
bank scan in (shift)         0.5, 50.1        -0.1, 48.6
bank scan out (shift)        0.4, 9.6         1.8, 10.3
MAC scan in (shift)          1.6, 8.0         1.6, 8.2
MAC scan out (shift)         0.4, 6.1         0.1, 1.9
===========================  ===============  ===============

The flat run of that database read -25.9 ps of setup at SS in func, on the
top's own request inputs (``req_addr`` into ``u_router/head_addr``), and
-13.1 ps of hold at SS and -1.5 ps at FF, before the top's repair after
global routing. In shift mode it read -463.6 ps of setup at SS, from
``scan_en`` through a chain of 20 buffers of about 150 ps each into a clock
gate's test enable in bank 1. The flow's constraints had left the setup of
``scan_en`` out, so only slew repair had built that net. They now bound it by
the shift period less the 2.0 ns input budget (``koala_mie.sdc``).

These budgets rest on wires estimated from placement, on partitions whose
trees were not yet routed, and on the bank of run 65, whose line inputs still
carried the hold buffers of the old minimum. The flat run of the routed
levels checks them.
