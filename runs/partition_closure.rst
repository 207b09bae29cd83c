Partitions on the drop's budgets
================================

Both partition types were built again from synthesis on the drop's RTL and
the port budgets of flow run 67 (``port_budgets.rst``).

MAC partition
-------------

Flow run 69 took the MAC to GDS with 10 ps of setup margin in every repair.
Its sign-off passed setup (+80.2 ps) and hold (+1.1 ps), but found three pins
over the slew limit at SS:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 743 s
           fail slew/func/SS: 3 pins over; worst u_prince/_11863_/A 0.3316 ns (at most 0.32)

The repair after global routing works from estimated wires, and the extracted
ones came out slower, as they had on the bank (flow run 43). Run 71 gives the
MAC the bank's slew margin of 25 ps and passes:

.. code-block:: text

   SIGNOFF PASS koala_mac: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

======================  ==========  ==========
Figure                  Run 69      Run 71
======================  ==========  ==========
setup at SS (ps)        +80.2       +70.8
hold (ps)               +1.1        +2.2
slew pins over 320 ps   3           0
cell area (um2)         3,166.3     3,190.1
utilization             58%         58%
die area (um2)          5,912.5     5,912.5
hold buffer area        --          5.38%
SLVT share              --          0.00%
scan chains shifted     --          8 of 8
======================  ==========  ==========

The setup and hold figures are sign-off's (``signoff run
signoff/koala_mac.toml --record``, 25 minutes at 3 threads), the last three
rows come from ``hold-buffers-mac``, ``slvt-share-mac`` and
``scan-shift-mac``. The die area meets the goal of 5,913 um2.

Bank partition
--------------

Flow run 68 took the bank from synthesis through its tree (placed at -92.3
ps and 55% utilization against the outline's 53%, -0.16 ps of setup and
+7.61 ps of hold after the tree) and on to GDS, with detailed routing in 50
minutes and 19.6 GB. The flow's final report reads -20.46 ps of setup at SS
(TNS -69.3 ps) and -6.03 ps of hold at FF, at 58% utilization. Its timing
ECO then left setup at -32.72 ps and hold at -2.01 ps, and sign-off, which
was stopped after its timing checks, read:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 221 s
           fail setup/func/SS: -0.036537 ns (at least 0), line_data[146] to install_line[146]$_DFF_P_/D;
           19 of 12178 endpoints miss, by 0.3444 ns in all

Every check before it passed (placement, size, structure, grid, design,
crossings, LVS, electrical, parasitics). The 19 endpoints are line inputs
into the install register. The first cell after the pin is an HB4xp67 delay
cell, 135.8 ps at SS:

.. code-block:: text

                              0.7410    1.1024 v input external delay
     1    3.0529    0.0714    0.1358    1.2495 v hold16663/Y (HB4xp67_ASAP7_75t_R)
     1    1.4465    0.0172    0.0520    1.3014 v hold14900/Y (BUFx2_ASAP7_75t_R)

The platform bars the HB cells, and so does every stage of the flow, but the
ECO session had not read that list, so its hold repair took them. A delay
cell buys its hold delay at FF with far more delay at SS than a buffer chain
does, and the line inputs have little setup to spare. The ECO now sets the
flow's dont-use list before it repairs.

Flow run 72 repeats the ECO on run 68's routed database with that list
(``make -f flow/flow.mk bank-eco``, 29 minutes). Hold repair met its 8 ps
margin with 119 buffers, the detailed route of the changed nets ended with
no violation, and sign-off's timing checks pass:

================================  ==========  ==========
Figure                            Run 68 ECO  Run 72 ECO
================================  ==========  ==========
flow's final setup at SS (ps)     -32.72      +5.90
flow's final hold at FF (ps)      -2.01       +4.27
sign-off setup at SS, func        -36.5 ps    met
endpoints missing setup           19          0
utilization                       58%         58%
================================  ==========  ==========

Sign-off of run 72 (``signoff run signoff/koala_bank.toml --record``, 12
minutes at 14 threads) passes, with setup +5.9 ps at SS and hold +3.8 ps:

.. code-block:: text

   SIGNOFF PASS koala_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on the same database read hold buffers at 5.69% of the cell
area (``hold-buffers-bank``), no SLVT cell (``slvt-share-bank``), and all
8 chains shifted with 717 and 718 bits (``scan-shift-bank``). The bank's
die area is the goal's 22,248 um2, and it routes at 58% utilization
against the outline's 53%. A first sign-off run of the ECO's result, before
its pending slack row was removed, failed only on that row.

Cause of the line group's tight window
--------------------------------------

The line group's budgets leave the bank a window of about 280 ps at SS for
setup and ask at FF for more than the install register's clock is late. The
install register hangs behind the line clock gate, whose leaves run from 36
ps before the bank's mean clock arrival at SS (``install_line[146]``) to
54 ps after it at FF (``install_line[47]``), where the leaf's input wire
(26.9 ps at FF) weighs more against the cells than on the other branches.
The hold buffers that the late leaves need at FF then cost setup on the
early ones at SS. A line clock tree balanced to the bank's mean arrival at
both corners would leave room on both sides. Run 72 closes the window with
buffer chains alone, by 5.9 ps at SS.
