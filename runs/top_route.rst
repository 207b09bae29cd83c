Top routed on the drop's RTL
============================

Flow run 73 routes the top of flow run 70 in detail, from its saved global
route, and flow run 74 is the timing ECO of run 73 (variant eco). Both read
the partitions' final views: the bank after its ECO (run 72) and the MAC of
run 71, each timing view written in a session of its own corner from the
routed database with its extracted wires (``make -f flow/flow.mk
bank-abstract mac-abstract``).

Partition views
---------------

Run 70 had balanced the top's tree to the views of the bank and MAC at their
trees (runs 68 and 69). The routed partitions' insertion delays, as the views
record them, lie within 10 ps of those:

==========================  ==============  ==============  ==============  ==============
Insertion (ps), min / mean  bank at tree    bank routed     MAC at tree     MAC routed
==========================  ==============  ==============  ==============  ==============
SS                          253.2 / 273.5   240.3 / 266.9   256.2 / 267.7   250.5 / 269.6
FF                          170.3 / 184.8   162.9 / 181.0   163.7 / 172.9   156.9 / 176.1
==========================  ==============  ==============  ==============  ==============

The columns are the ``pins`` lines of ``koala_bank_{slow,fast}.insertion``
and ``koala_mac_{slow,fast}.insertion`` in the views' folders (``cts68``,
``eco``, ``cts69``, ``base``). The tree of run 70 was kept, and the route
went ahead on it.

Detailed route
--------------

``make -f flow/flow.mk flow-steps LEVEL=mie STEPS="5_2_route 5_3_fillcell
5_route 5_route.sdc"`` at 8 threads took 102 minutes, 98 of them in the
detailed router, with a peak of 25.2 GB. The router went from 21,668
violations after its first pass to none, and found no antenna violation.

The flow's final report (``6_report``, one SPEF for both corners):

==============================  ==================================
Figure                          Run 73
==============================  ==================================
setup at SS                     -51.53 ps, 86 endpoints, TNS -1,302 ps
hold at FF                      -11.23 ps, 120 endpoints
pins over the slew limit        191, 178 of them scan enable pins
capacitance, fanout             no violation
IR drop, flow's own analysis    0.92% VDD, 0.93% VSS
cells without fill and taps     73,530
==============================  ==================================

Slew on the scan enable tree
----------------------------

``report_check_types -max_slew`` listed ``u_sequencer/node[494]$_DFFE_PN_/SE``
at 543.9 ps against 320 ps, and 177 more scan enable pins. All of the worst
hang on one net, ``net22577``, which a BUFx5 (``place22587``) drives with 74
loads over 41 x 44 um, 93.5 to 112.1 fF in all. After detailed placement and
after the tree that net had 39 pins. The setup repair after global routing
removed 13 buffers (RSZ-0059) after slew repair had run, one of them on the
scan enable tree, and moved its loads onto ``net22577``. The top's flow now
sets ``SKIP_BUFFER_REMOVAL``, and the ECO's slew repair mends the net of this
run.

Clock pads without parasitics
-----------------------------

Reading the extracted SPEF of run 73, the timer found none of the nets of
the clock budget's pads (STA-1650 and STA-1648 on 1,000 lines, for example
``clkpad_u_sequencer/g_queue\[14\].u_gate/u_icg_3_net``). The budget had
named each pad after the buffer or gate that it pads, so a pad of the top
module read as a path into ``u_sequencer``. The flow's final report and the
ECO therefore timed those short nets without wires. The budget script now
gives flat names, and ``clock_pad_names.tcl`` renames the pads of a database
built before that, in the ECO and by ``make -f flow/flow.mk mie-pad-names``.

Timing ECO
----------

Run 74 is ``make -f flow/flow.mk mie-eco`` on run 73, with the setup sizing,
slew and hold repair of ``eco_timing.tcl``. It repaired 8 nets over the
slew limit with 9 buffers, resized 53 cells for setup (40 of them to a lower
threshold flavour) and added 759 hold buffers for 614 endpoints, then removed
the wires of 863 nets around changed cells and of 181 nets that reach a pin
away from its access point (``eco_pin_wires.tcl``). Its detailed route ended
without violations in its seventh pass, 62 minutes from the start, and did
not stop on DRT-1231, which had stopped every detailed route of run 51's
ECO.

==============================  ==================  ==================
Figure (flow's final report)    Run 73              Run 74 (ECO)
==============================  ==================  ==================
setup at SS                     -51.53 ps, 86       -9.76 ps, 10
setup TNS                       -1,302 ps           -53.0 ps
hold at FF                      -11.23 ps, 120      met
pins over the slew limit        191                 39, up to 333.8 ps
capacitance, fanout             met                 met
==============================  ==================  ==================

Run 74's worst setup path runs from ``u_writeback_station/victim_busy[1]``
into ``u_fill_station/line_data[54]`` through three hold buffers, two of them
from this ECO. The 39 slew pins are scan enable pins of the sequencer's
counter registers and of the writeback station's victim counters, 2 to 14
ps over. The ECO's slew repair had worked to the limit itself, and the
extracted slews after the reroute came out above its estimates, as at the
flow's own repair (the reason for the flow's 25 ps slew margin). The ECO now
repairs with the level's slew and load margins.

Sign-off of run 74
------------------

``signoff run signoff/koala_mie.toml -j 6 --only
lock,gatesim,logic,layout,timing,project --out build/signoff/koala_mie.run74``
(17 minutes, on the configuration of commit 3920855 with the database of
variant ``eco``) left out the function checks, which CI runs, and ``drc`` and
``lvs``:

===========  ========  ===============================================================
Check        Verdict   Figure or cause
===========  ========  ===============================================================
slack        open      setup -9.8 ps at SS in func (10 of 20,880 endpoints), hold met
                       at +0.67 ps, the same as the flow's final report
electrical   open      39 scan enable pins over 320 ps at SS, worst 333.8 ps
clocks       open      port-register skew passes in clk and axi_clk; clock-pin slew
                       at TT 250.9 ps against 60 ps at ``u_axi_regs/w_strobe[2]``,
                       29 of 9,069 pins over
rtl          open      2 of 9,115 registers, ``s_axi_bresp[1]`` and ``s_axi_rresp[1]``
                       of ``u_axi_regs``, whose flops lost their names in synthesis
macros       fail      the partitions' LEFs differ from those that the layout was made
                       with in their obstructions only
levels       pass      the bank's and the MAC's passing runs (72 and 71) on this GDS
                       and RTL
others       pass      parasitics, corners, power, ir, grid, routing, placement,
                       structure, equiv, crossings, gatesim, sdc, constrained,
                       exceptions, size
===========  ========  ===============================================================

The RTL comparison had left 4,666 of 7,972 registers unmatched on run 49.
With the state encodings kept, only the two response registers remain. Bit 0
of each is constant (the slave answers OKAY or SLVERR), and synthesis split
it off and left bit 1 as the unnamed ``_8140_`` and ``_8141_``. They are now
listed under ``[[retimed]]`` in ``signoff/koala_mie.toml``.

The obstructions of the LEFs written from the routed partitions reach 0.3 um
further to the left and right and 0.36 um further up than those of the
tree-stage LEFs that runs 67 to 70 placed. The pins are the same. The top of
these runs was started on the partitions' tree-stage views, so its layout
carries the older LEF. ``make signoff`` writes the partitions' views from
their final databases before the top's floorplan.

The clock slew misses lie on leaves of ``axi_clk``. The leaf net
``clknet_4_3__leaf_axi_clk`` spans 162.8 x 13.2 um with 16 sinks, and its far
end reads 253.2 ps at SS. It comes from the tree of run 67 and is the same
before and after the ECO.

Flat timing of run 74
---------------------

The flat sessions read the sign-off run's netlists and SS and FF parasitics
of all three levels (the bank's and MAC's sign-off runs of runs 72 and 71):
``make -f scripts/own_checks.mk flat-timing-{func,shift}-{slow,fast}`` with
``OWN_SIGNOFF`` pointing at those runs.

=====================  ================  ================
Figure                 SS                FF
=====================  ================  ================
func setup             -121.2 ps         +228.2 ps
func setup TNS         -1,864.9 ps       0
func hold              -0.0 ps           -7.2 ps (TNS -23.3)
shift setup            +487.0 ps         +1,381.0 ps
shift hold             -0.0 ps           -7.2 ps
=====================  ================  ================

Every failing setup path runs from the fill station's line registers into the
install register of ``u_bank0`` or ``u_bank2``, the two banks beside the MAC
slab. The worst, ``u_fill_station/line_data[113]`` to
``u_bank2/install_line[113]``, leaves the top's buffer ``max_length34008`` at
(28, 248) um and reaches the bank's pin at (27, 157) um, directly below,
through 69.7 fF of wire. The MAC slab lies between the two, and the detailed
route went round its east end at x = 150 um, about 450 um in all and mostly
on M2 and M3. The bank's pin then sees 1,008 ps of slew, and its first hold
buffer takes 520 ps. No check sees that slew: the partitions' Liberty views
give their inputs no slew limit, and the view's setup constraint at the pin is
a single value (-69.8 ps), whatever the slew. So the top's own timing reads
-9.8 ps, and the flat timing, cell by cell inside the bank, -121.2 ps. Summing the
routed segments in run 74's DEF, 70 of the 1,023 top nets that reach a
``line_data`` pin of ``u_bank0`` or ``u_bank2`` are longer than 300 um
(median 111 um), the longest 421.6 um, and one has 262 um on M2. On the
worst net the last buffer, which the repair before global routing placed on
its estimate from placement, stands on the far side of the slab, and over
the slab only M7, shared with the supply straps, is free. The hold misses run from ``u_bank1``'s victim and response tags
into the top's port registers, where the top's own timing reads +0.67 ps.

A second ECO round
------------------

Run 75 is a second round of the ECO on run 74's database (``make -f
flow/flow.mk mie-eco ECO_FROM=eco ECO_TO=eco2``), with the slew repair
given the level's margins (25 ps of slew, 15% of load) to take the 39 scan
enable pins under the limit. The repair found 204 pins within the margin and
added 154 buffers, sizing changed 9 cells and hold repair added 325 buffers.
The route ended without violations.

==============================  ==================  ==================
Figure (flow's final report)    Run 74              Run 75
==============================  ==================  ==================
setup at SS                     -9.76 ps, 10        -78.03 ps, 3
setup TNS                       -53.0 ps            -84.6 ps
hold at FF                      met                 -1.74 ps, 1
pins over the slew limit        39, up to 333.8 ps  2, up to 425.2 ps
==============================  ==================  ==================

The new worst path is again a line bus bit into ``u_bank2``. The slew repair
had put a BUFx2 (``wire39595``) on a net that runs round the MAC slab, where
it drives 37.0 fF at 182.6 ps of slew, and the next buffer's input reads
425.2 ps. Run 75 is set aside, and run 74 stays the top's database. The ECO
repairs slew without margins again, and ``make signoff`` runs one round.

Full sign-off of run 74
-----------------------

``signoff run signoff/koala_mie.toml -j 12 --record`` (about 40 minutes) on run
74's database ended in SIGNOFF FAIL with 22 checks passed, among them
``rtl`` (with the two response registers under ``[[retimed]]``), ``levels``,
``drc``, ``ir``, ``power``, ``routing``, ``gatesim``, ``coverage`` and
``mutants`` (26 of 30). It failed or left open:

===========  ===============================================================
Check        Cause
===========  ===============================================================
slack        setup -9.8 ps at SS, as in the partial run above
electrical   39 scan enable pins up to 333.8 ps
clocks       clock-pin slew at TT on the long leaves of ``axi_clk``
macros       the partitions' LEFs differ in their obstructions
lvs          2 shorts, ``VSS`` into ``u_bank2`` and ``u_bank3``, and ``net24013``
             into ``u_mac``, where the top's wires meet the partitions'
             inside the strip by which the final obstructions exceed the
             tree-stage ones
exceptions   the run read ``flow/koala_mie/koala_mie.sdc`` while 7 lines were
             being added to it for the top's timing view, and found the two
             reset exceptions at their old line numbers without a reason and
             without a path; the partial run before the edit passed 3 of 3
===========  ===============================================================

The run wrote its figures to ``runs/signoff.csv``.
