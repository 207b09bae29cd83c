Top timing ECO on sign-off's terms
==================================

Flow run 87 is a new timing ECO of flow run 85, the release's routed top,
after three causes of the release top's sign-off misses were found in the
flow itself. Nothing before the ECO changed: the top's stages up to the
final report are those of the release build (commit 4aa9f1d), and the
partitions are the release's (flow runs 82 and 83).

The setup miss was in the flow's constraints
--------------------------------------------

Sign-off of flow run 86 read -16.6 ps at SS on the victim merge from
``u_bank0/victim_data[19]`` into ``u_writeback_station/victim_line[19]``;
the flow's final report after the same ECO read -2.97 ps, on other
endpoints, and did not list this one among its worst twelve. The two
reports of the one path, side by side, differ only in one line: sign-off's
has ``-0.0330 clock uncertainty`` at the capture clock, the flow's has no
uncertainty at all.

The top's constraints, without a sign-off mode, give the clock pins of the
2,234 registers behind partition outputs 18 ps of hold uncertainty of their
own (flat hold there read 7.9 ps worse than the top's own timing, flow run
74). OpenSTA then takes those pins' setup uncertainty from the same pin
setting, which gives none, in place of the clocks' 33 ps. So every repair
of the flow, after the tree, after global routing and in the ECO, timed the
setup of those registers 33 ps too early, and the victim merge, whose
registers are all behind ``u_bank0`` to ``u_bank3``, was never repaired to
the margin that sign-off reads. Sign-off's modes leave out the flow's pin
setting and read the clocks' 33 ps.

On flow run 86's database, in the ECO's own session (the flow's
constraints, its extraction with the vias' resistance):

=========================================  ============  =============
Setup at SS                                as the flow   with 33 ps on
                                           had it        those pins
=========================================  ============  =============
worst slack                                -2.97 ps      -16.59 ps
TNS                                        --            -48.44 ps
``victim_line[19]``                        +16.41 ps     -16.59 ps
sign-off's report of run 86                              -16.6 ps
=========================================  ============  =============

The ECO's level steps (``flow/koala_mie/eco_steps.tcl``) now give those pins
the 33 ps of setup uncertainty back. The constraints themselves are to set
both, at the next top rebuild: changing them now would rebuild the top
from synthesis, which does not fit beside this ECO and its sign-off. Until
then every stage before the ECO under-times these registers' setup by 33 ps.

Extraction
----------

The kit's technology LEF gives the vias no resistance, so the flow's
extraction had none; sign-off gives each cut layer the resistance that the
platform's layer RC settings use for estimates (17.2 ohm on V1 to V3, 11.8 on
V4 and V5, 8.2 on V6 and V7, 6.3 above). The ECO now extracts with the same
values. On run 86 this changed no worst path: with the 33 ps back, the
ECO's session read the same -16.59 ps and the same endpoints as sign-off.

Port buffers and clock-pin slew
-------------------------------

The same steps buffer every input port whose net meets a load that is not a
buffer, and give each clock pin over 58 ps of slew at SS (sign-off's 60 ps
at TT; the worst pin read 83.4 ps at SS and 77.3 ps at TT) a ``BUFx4`` of its
own beside it. On run 85 (the ECO's log)::

  [INFO FLW-0981] Port scan_in[5] had a load without a buffer: eco_port_scan_in_5_.
  [INFO FLW-0981] Port scan_in[6] had a load without a buffer: eco_port_scan_in_6_.
  [INFO FLW-0983] Clock pin u_sequencer/u_init/level_count[103]$_SDFF_PN0_/CLK slews 83.4 ps on clknet_1_1__leaf_u_sequencer/u_init/geometry_clk.
  [INFO FLW-0983] Clock pin u_sequencer/u_overflow/old_minor[3]$_DFF_P_/CLK slews 79.4 ps on clknet_2_0_0_u_sequencer/u_overflow/child_clk.
  [INFO FLW-0983] Clock pin u_sequencer/u_overflow/old_minor[4]$_DFF_P_/CLK slews 79.4 ps on clknet_2_0_0_u_sequencer/u_overflow/child_clk.

``level_count[103]`` hung on the INIT gate's first-level net 63 um from its
driver, beside eleven leaf buffers; the two ``old_minor`` registers sat the
same way on the overflow unit's child branch. The placement-buffer step of
the release (``slab_split.tcl``) had taken out the only buffers of the two
scan inputs. Commit 01e0ccf had changed that step to move such a buffer
instead; that change is withdrawn, so that the ECO runs on the release's
routed database and ``make`` rebuilds the same top, and the ECO now gives
the ports their buffers.

Flow runs 87 and 88
-------------------

Run 87 is ``make -f flow/flow.mk mie-eco FLOW_CORES=12`` at commit 4d68aa8,
from flow run 85's routed database. Its first try, at commit 6e02a5a,
extracted the wires in the ECO's own session; OpenRCX reorders the wires of
the database that it extracts, and the detailed router then reported 201
reversed path segments (``Error2: bp.y() >= ep.y()``), broken nets
(``checkConnectivity break, net wb_data[231]``) and crashed (segmentation
fault) in its first iteration. The extraction now runs in an OpenROAD
session of its own on the same database, and the ECO reads its SPEF.

The repair of run 87 on sign-off's terms, from its log::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -53.034 |   -16144.3 |     -319.3 |     25 | u_writeback_station/victim_line\[952\]$_DFF_P_/D
    final |       0 |      17 |        0 |      0 |     1 |    +0.0% |   10.283 |   -16083.1 |        0.0 |      0 | u_sequencer/u_overflow/scan\[1\]$_SDFFE_PP0P_/D
  [INFO RSZ-0051] Resized 17 instances: 4 up, 0 up match, 0 down, 13 VT
  [INFO RSZ-0032] Inserted 712 hold buffers.

(The release's ECO, run 86, started from the same database at -20.03 ps,
without the 33 ps, and also inserted 712 hold buffers.) Its detailed route
ended with no violation; the ECO took 52 minutes at 12 threads. Sign-off's
timing of run 87 (``signoff run signoff/koala_mie.toml --release``, stopped
after its timing step to start run 88):

=====================================  ===========  ===========
Figure                                 run 86       run 87
=====================================  ===========  ===========
setup, func, SS                        -16.6 ps     -2.7 ps
worst setup endpoint                   victim_line  line_data
                                       [19]         [456]
hold, func, FF                         +0.1 ps      -5.6 ps
worst hold endpoint                                 level_count
                                                    [103]
=====================================  ===========  ===========

The victim merge is repaired. Two misses are new or were left: the fill
station's ``line_data[456]`` and ``[453]`` read -2.7 ps after the reroute
(-2.97 ps on run 86 too, where the ECO had repaired them past its margin on
the wires it estimated), and ``level_count[103]``, whose clock now arrives
through the new ``eco_clock`` buffer 48 ps later at FF, missed hold from
``u_merge/count_fail`` by 5.6 ps: the ECO had repaired that hold with the
buffer's net estimated, not routed. Both come from repairs made on
estimated wires of the nets that the ECO itself changes. A second ECO round
on run 87's extracted wires (run 88, ``ECO_FROM=eco ECO_TO=eco``) repairs
them, and ``make signoff`` now runs both rounds.

Run 88 is that second round, ``make -f flow/flow.mk mie-eco FLOW_CORES=12
ECO_FROM=eco ECO_TO=eco`` at commit 4d68aa8 (49 minutes). It buffered no
port and no clock pin, resized 26 cells (20 threshold swaps) to setup
+11.1 ps on its own terms and inserted 90 hold buffers. Its detailed route
ended with no violation (1,514 after the first iteration). Its log reports
``Removed the wires of 0 nets around changed cells``: by then the changed
nets had no wires left (79,531 of them routed), so the router routed them
from their guides; this was read from the log, not traced further.

=====================================  ===========  ============
Figure                                 run 87       run 88
=====================================  ===========  ============
flow's final report, setup             -2.68 ps     +10.29 ps
flow's final report, hold              -4.52 ps     +6.75 ps
sign-off, setup, func, SS              -2.7 ps      +10.3 ps
sign-off, hold, func, SS                            +14.3 ps
sign-off, hold, FF, func and shift                  +0.6 ps
standard cells                                      84,021
=====================================  ===========  ============

The sign-off figures of run 88 come from ``signoff run
signoff/koala_mie.toml -j 12 --release`` at commit 98769f4, read from its
timing reports while it ran; the session ended before that run gave its
verdict, so run 88 is not signed off, and its clock, electrical, DRC and
LVS checks were not read. The flow's final report still extracts without
the vias' resistance.

Sign-off of run 88
------------------

``signoff run signoff/koala_mie.toml -j 10 --release`` at commit f345737
(50 minutes) judged every check of run 88. Slack, clocks and electrical
found nothing under their pending rows, so those rows failed as stale, and
two checks failed for reasons outside the layout:

- ``levels`` read a bank report of the release build from before its
  ``--record`` run (``record`` had failed in it) that had been copied into
  this build folder for the own checks; the release bank's report says
  PASS.
- ``record``: setup +10.3 ps against the -13.1 ps recorded from flow run 80,
  outside the tolerance of 22.2 ps. The slack figures were recorded again
  (``--only slack --record``, commit f056bb3).

=====================================  ====================================
Item                                   Run 88, sign-off at commit f345737
=====================================  ====================================
setup, func, SS                        +10.3 ps, ``u_sequencer/choice_entry_q[1]``
                                       to ``u_sequencer/inj_minor[4]``
hold, func and shift, SS               +14.3 ps
hold, func and shift, FF               +0.6 ps, ``fill_data[131]`` to
                                       ``u_fill_station/fill_buffer_line[131]``
reset recovery, SS                     +317.8 ps
clock-pin slew, TT                     48.1 ps (limit 60), 0 of 9,069 pins over
port-register skew, SS                 34.3 ps on ``clk`` (limit 55.6), 4.5 ps on
                                       ``axi_clk``
port buffers                           0 ports meet logic with no buffer
slew and capacitance                   0 pins over, worst slew 292.6 ps
                                       (limit 320)
static IR drop                         1.06% on VDD, 0.81% on VSS
power, TT, workload                    212.5 mW
DRC, LVS                               pass
=====================================  ====================================

The project's own checks (``make own-checks`` at commit f056bb3, on that
run's sign-off outputs and the release partitions' sign-off runs) all
passed:

=====================================  =======================  ===================
Figure                                 run 86 (release 1.0)     run 88
=====================================  =======================  ===================
flat setup, func, SS                   -21.7 ps (TNS -68.2 ps)  +10.3 ps
flat setup, func, FF                   +247.4 ps                +249.4 ps
flat hold, func, SS                    +14.0 ps                 +14.3 ps
flat hold, func and shift, FF          +0.1 ps                  +2.2 ps
flat setup, shift, SS                  +1,177.0 ps              +1,176.3 ps
insertion delay, SS and FF             569.6 ps, 391.5 ps       575.1 ps, 391.5 ps
skew, SS and FF                        76.5 ps, 76.4 ps         81.9 ps, 76.4 ps
hold buffers, top                      8.04%                    8.10%
scan shift                             9 chains                 9 chains
=====================================  =======================  ===================

The latest flat arrival at SS is now at ``u_sequencer/u_overflow/old_minor[3]``
and ``[4]`` (575.1 ps), two of the three clock pins behind the new
``eco_clock`` buffers (from ``build/own_checks/flat/clock_sinks_slow.csv``),
5.5 ps later than run 86's latest, and the skew grew by as much; both stay
inside their limits of 595 ps and 100 ps.

Release 1.1 (``release_1_1.rst``) signs off run 88 with ``make signoff
SIGNOFF_FLAGS=--release`` at commit 301a235, which kept the database by its
stamps.

The flow's final report read hold +6.75 ps on run 88 where sign-off read
+0.6 ps at FF. The help of the ``signoff`` command (topic closing, ASAP7 at
20,000 cells and more) reports a gap of 6 ps at the fast corner on a block
whose final report read its SPEF once for both corners, closed by
``read_spef -corner`` for each. That is the likely cause here as well; it was
not tried.
