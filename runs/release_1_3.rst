Release 1.3 build
=================

Release 1.3 lays out the RTL repairs of ST-1, RS-1 and IN-1 and the parking
fix of RV-1 and RV-2 (design review, *Review of the RTL repairs*). The
partitions' RTL is the same at every commit below, so their layouts serve
the release. The top is being built again for the parking fix. This record
is written while the build runs, and says where it stands.

How it runs
-----------

1. ``make -j2 signoff-flow-bank signoff-flow-mac`` was run at commit a13b717
   in a clean checkout. It built the bank from synthesis with its ECO (flow
   run 94) and the MAC from synthesis (flow run 95), at 8 threads each. The
   bank's views were written again at the start of the next step.
2. ``make signoff SIGNOFF_FLAGS=--release`` was started at commit 480df00 in
   a clean checkout beside the specification's lock folder. Its stamp checks
   kept both partitions (``inputs unchanged``), the top's flow started from
   synthesis (flow run 96), and the partitions' release sign-off runs ran
   beside it.
3. The review of the repairs then found RV-1 and RV-2, two deadlocks of
   parked nodes, and the sequencer changed for them (commit 5432e5e). Flow
   run 96 was stopped in its detailed route. Its figures after global
   routing showed a detour of the request port's nets (below), and the lane
   split of the top's flow was changed for it (commit b0fdd6a).
4. ``make signoff-flow-mie`` was started at commit b0fdd6a in a clean
   checkout (flow run 97), from synthesis, with the partitions kept by their
   stamps. It was stopped in its clock tree stage when detailed placement
   showed the injection choice's paths (below), and the review of the
   parking fix found RP-1 to RP-4.

Partitions
----------

=====================  ==================  ==================
Figure                 ``koala_bank``      ``koala_mac``
=====================  ==================  ==================
flow run               94 (with its ECO)   95
release sign-off       SIGNOFF FAIL        SIGNOFF PASS
checks passed          28 of 29            28
setup, func, SS        +4.59 ps            +70.79 ps
hold, func, FF         +6.48 ps            +2.15 ps
flow's final report,   +4.59 ps            +26.22 ps
setup at SS
flow's final report,   +6.48 ps            +2.15 ps
hold at FF
synthesized cells      48,110              20,946
utilization            59.4%               58.2%
wire length            441,802 um          144,267 um
power, TT, workload    49.06 mW            0.94 mW
IR drop                0.65%               0.24%
clock-pin slew, TT     32.8 ps             30.3 ps
port-register skew     30.2 ps             25.3 ps
mutants, all, control  86.7%, 85%          100%, 100%
=====================  ==================  ==================

The sign-off figures are those of the release runs at commit 480df00
(``build/signoff/koala_bank`` and ``koala_mac``). The bank failed only its
record check, since the IN-1 fix's bank RTL moved three of its figures
beyond the recorded ones::

    FAIL  record       13 of 16 items passed, 0 s
            fail cell_area_um2: 6776.1, recorded as 6585.5 (within 132)
            fail synth_cells: 48110, recorded as 46869 (within 937)
            fail wire_length_um: 4.418e+05, recorded as 4.2166e+05 (within 8.43e+03)

The three figures were recorded again from the same build (``--only
size,routing`` and ``--only placement`` with ``--record``, commit 4f6c761).
The MAC's RTL is that of release 1.2's flow run 91, and its figures equal
that run's. The SRAM timing figures rest on the typical-only SRAM
views and are estimates.

Top, flow run 96
----------------

============================  =============  =================
Stage                         Setup (ps)     Hold (ps)
============================  =============  =================
detailed placement            -104.1         --
clock tree, after repair      -25.10         -2.47
global route, after repair    -93.97         +3.02
============================  =============  =================

Global routing had no overflow (25.9% of the resources used). Its repair
left TNS at -151.6 ps, and the worst path ran from the port ``req_addr[19]``
to ``u_router/head_addr[19]``. Its net went from the pin at x = 0 east to the
lane buffer at the MAC slab's east end (x = 153.7 um), back west to a
long-wire buffer that global placement had left 3.1 um from the west edge,
and east again to the router at x = 189.5 um::

    wire31554 (49.0, 271.9) > wire31553 (100.3, 279.2) > slab_split_1676 (153.7, 287.8)
    > wire31374 (147.1, 286.2) > wire31373 (77.7, 266.0) > wire7455 (3.1, 248.4)
    > u_router/wire45000 (91.3, 248.4) > u_router/place28500 (170.3, 244.4) > u_router/_2364_ (189.5, 243.3)

    500.00 1044.48 v input external delay
                   1629.24   data arrival time
                   1535.26   data required time
                    -93.97   slack (VIOLATED)

The lane split already took out the buffers that timing-driven placement
kept west of the slab's end (``place*``), but not its long-wire buffers
(``wire*``), 26 of which stood there after global placement. Flow run 97
takes those out too. The run was stopped before its detailed route
finished, so no figure after routing exists for the RTL of commit 15259b4,
and the reset-gated ports of RS-1 (finding RV-7) have no timing after
routing.

Top, flow run 97
----------------

Flow run 97 built the top of commit b0fdd6a (the parking fix's RTL) from
synthesis and was stopped in its clock tree stage. After detailed placement
it read setup -267.1 ps (TNS -34,147.6 ps, 596 endpoints), against -104.1 ps
in run 96. The worst paths now run inside the sequencer, from its pending
table to its injection choice, through about 27 cells::

    u_sequencer/node[449] > u_sequencer/choice_entry_q[1]      -267.1 ps
    u_sequencer/node[532] > u_sequencer/choice_kind_q[0]       -231.2 ps
    u_sequencer/node[532] > u_sequencer/orphan_second[1]       -141.6 ps
    u_sequencer/choice_entry_q[0] > u_sequencer/node[313]      -139.6 ps

The repair after the clock tree gained about 79 ps in run 96 (-104.1 ps to
-25.1 ps), far less than these paths need, so the choice needs another
register stage in the RTL before the top is built again.

The same global placement was taken through the resizer and detailed
placement once more with the lane split of commit b0fdd6a's parent, which
keeps the long-wire buffers west of the slab (388 buffers taken out there
against 407). With placement parasitics, the worst path from the request
port read -19.4 ps with the former split and -4.2 ps with the new one, and
the worst path from ``scan_in[8]`` to the scan input of
``u_axi_regs/aw_word[2]`` read -169.6 ps and -182.8 ps. Both splits left
the sequencer's -267 ps. The scan input path starts a chain at a flop in
the AXI slave east of the slab, which the scan stitch order and not the
split decides. It was -80.6 ps in run 96.

Partitions again, flow runs 98 and 99
-------------------------------------

The build folder of runs 94 to 97 was lost with the machine. ``make -j2
signoff-flow-bank signoff-flow-mac`` was run again at commit 374a21a in a
clean checkout with an empty build folder: the bank from synthesis with its
ECO (flow run 98, 97 minutes) and the MAC from synthesis (flow run 99, 20
minutes), at 8 threads each. Both repeat runs 94 and 95 exactly: the final
reports read setup +4.59 ps and hold +6.48 ps on the bank's ECO variant, and
+26.22 ps and +2.15 ps on the MAC, with the same cell counts. Sign-off runs
without ``--release`` on them at commit 374a21a (``signoff run
signoff/koala_bank.toml -j 4`` and ``signoff/koala_mac.toml -j 3``) gave::

    SIGNOFF PASS koala_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS koala_mac: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the figures of the release runs at commit 480df00 (bank setup +4.59 ps
at SS, hold +6.48 ps at FF; MAC +70.79 ps and +2.15 ps), and the bank's
renewed record passing.

Top, flow runs 100 to 102
-------------------------

``make signoff-flow-mie`` was started at commit 9c3dee0 (the RQ-1 mend's RTL)
in a clean checkout with the partitions of runs 98 and 99 kept by their
stamps, at 12 threads. It built the top from synthesis to its final report
(flow run 100, 193 minutes) and was cut off by the end of the session
during the first ECO round's detailed route. The ECO rounds were started
again from run 100's database by the same command at commit 46eae78, whose
flow inputs are those of 9c3dee0 (flow runs 101 and 102). The first round's
detailed route went through the same violation counts as the cut-off one.

==================================  =============  =============
Stage                               Setup (ps)     Hold (ps)
==================================  =============  =============
detailed placement                  -117.25        --
clock tree, after repair            -13.13         -8.49
global route, after repair          +19.08         +5.88
final report, run 100               -72.25         -6.43
first ECO round, run 101            +4.70          +5.09
second ECO round, run 102           -0.49          +7.75
==================================  =============  =============

Global routing had no overflow, and detailed routing ended with no DRC
violation in its seventh iteration. Detailed placement read TNS -12,893.9
ps, with the worst paths inside the sequencer (``node[90]``) and into the
writeback station's state, and ``scan_in[8]`` to the scan input of
``u_axi_regs/w_strobe[1]`` at -36.7 ps. The repairs after the clock tree and
global routing closed them, with margins of 20 ps for setup and 8 ps for
hold at global routing. The extracted wires of the detailed route took 91
ps of that back (TNS -1,337.5 ps, 97 endpoints). The first ECO round
resized 106 instances (81 of them to a faster threshold) and inserted 598
hold buffers, and the second resized 3 instances and inserted 91 hold buffers. The
second round's final report read setup -0.49 ps at one endpoint,
``u_writeback_station/victim_line[900]``, behind a chain of three
placement buffers on the victim merge's line, which the first round had
left at +10.07 ps on its estimated wires.

Retimed injection choice, flow run 103
--------------------------------------

Flow run 97 had pointed at the sequencer's injection choice. A retimed
choice (a flat ranking by kind, an AND-OR per kind and a registered one-hot
choice, with no cycle added) was written on a branch and matched the
sequencer of commit 374a21a in the bench, the seeds, 25 review cases and 7
IN-1 cases. Synthesized alone and timed at SS without wires, the sequencer
gained 120 ps (+179.3 ps to +299.7 ps). Flow run 103 placed the top with it
(the RQ-1 mend merged in) to detailed placement, at 4 threads:

=========================  ===================  ===================
Figure at 3_5              run 100 (in tree)    run 103 (retimed)
=========================  ===================  ===================
setup WNS                  -117.25 ps           -125.22 ps
setup TNS                  -12,893.9 ps         -18,797.9 ps
utilization                67%                  67%
=========================  ===================  ===================

The worst paths of run 103 move to the sequencer's ``child_next`` and
``element_next`` registers, and the placed top gained nothing. Since run
100 closed after its repairs, the retimed choice was not merged.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=12`` ran at commit 3ba9d28 in
a clean checkout beside the specification's lock folder, with the build
folder of runs 98 to 102. Every stamp kept its results (``inputs
unchanged``, ``ECO results kept``), so it judged runs 98, 99 and 102::

    SIGNOFF FAIL koala_bank (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL koala_mac (not signed off): 27 passed; failed: gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL koala_mie (not signed off): 26 passed; failed: mutants, slack, levels, record; not applicable: frozen, antenna, rebuilt, faults

Both partitions' gatesim failed in all 24 runs, each from its all-ones
start, at the first ``clk`` edge::

    [1000] %Error: koala_sequencer.sv:2544: Assertion failed in koala_tb.dut.u_sequencer: request queue full at a waiting west request

The partitions' gatesim runs the top's RTL around the partition's netlist.
The assertion, added with the mend of RQ-1, is guarded by the sequencer's
``rst_n``, which is a register of the top that starts at 1 from all ones
and reads the core reset only after the first edge, while the queue's valid
bits all read 1. The partitions' runs at commit 374a21a, whose RTL had no
such assertion, passed gatesim. The top's own gatesim, on its netlist,
passed 24 of 24. The top's slack check found one endpoint::

    fail setup/func/SS: -0.000491 ns (at least 0), bank_victim_valid[1]$_SDFF_PN0_/QN to u_writeback_station/victim_line[900]$_DFF_P_/D; 1 of 21144 endpoints miss, by 0.000491 ns in all

Its mutants caught 25 of 30 (control 17 of 20), with the survivors of
``signoff/pending``. Its record held the figures of flow run 80::

    fail cell_area_um2: 11029, recorded as 10028 (within 201)
    fail synth_cells: 53607, recorded as 49439 (within 989)
    fail wire_length_um: 1.4123e+06, recorded as 1.3408e+06 (within 2.68e+04)

and they were recorded again from the same build with ``--only
size,routing --record``. Both partitions' records passed.

Gatesim of the partitions, commit 84b9bef
-----------------------------------------

The sequencer's pending-table and request-queue checks are now armed by a
32-bit pattern that only the reset writes, in simulation only (``ifndef
SYNTHESIS``), since a one-bit flag starts armed from all ones just as the
registered reset starts released. ``signoff run signoff/koala_mac.toml
--only gatesim`` and the same for ``koala_bank`` at this commit, on the
netlists of runs 99 and 98::

    FAIL  gatesim      24 of 25 items passed, 260 s
            fail pending/*: nothing fails under the pending row koala_mac:gatesim: remove the row

The bank's gave the same, in 326 s. Every run passed, and the one item that
failed in each was the pending row itself, which was removed. The same commit casts the refused install's next state,
and ``make control-x-rtl`` compiles again and passes (0 unknown cycles in
400). ``make rtl``, ``unit``, ``review`` (28 of 28), ``in1`` (10 of 12, the
two listed misses), ``bench`` (13 of 13), ``seeds``, ``model-test`` and
``gate-enables`` pass.

The change does not reach the partitions' RTL, but the top's synthesized
netlist changes with it. With the pattern and checks left out of synthesis,
or with a plain ``assign`` of the reset in their place, Yosys mapped
the sequencer to a different netlist than at commit 3ba9d28 (for example
4,801 against 4,756 ``AO21x1_ASAP7_75t_R``), while synthesis of commit
3ba9d28 repeated its netlist exactly, attributes aside. So the top's flow
starts again from synthesis.

Top, flow run 104
-----------------

Run 104 builds the top of commit 9f5ee97 from synthesis at 12 threads, with
the partitions of runs 98 and 99. Two changes aim at the own checks that
the release run failed.

The tree's target is the latest mean arrival of any branch. In run 100 the
fill station's three clock gates of 512 registers each set it, 581.7 to
589.1 ps unpadded, where a gate of 42 registers arrived at about 420 ps,
since the builder gave them a subtree one level deeper over a wider area.
Every other branch was padded to 589.1 ps, and the flat run read 630.1 ps at
the latest flop. The trunk script now splits a gate of more than 256
registers into copies of at most 128 by halving its registers' area. In run
104 six gates were split and the target fell by 49.9 ps::

    [INFO FLW-0980] Clock gate u_fill_station/g_buffer\[0\].u_gate/u_icg split in 4 for 512 registers.
    [INFO FLW-0957] Clock target 539.2 ps: top registers' mean arrival, and partition pins early by their insertion.
    [INFO FLW-0960] clkbuf_partition_0_1     partition     2 sinks,  256.1 ps unpadded,  0 pads,  256.1 ps, budget  256.1 ps

The bank branches now set the target, and the slowest gate copy arrives at
491.2 ps unpadded. With the same spread of arrivals around the target as in
run 100, the latest flop would land near 580 ps, which the flat run must
confirm.

Hold is repaired with HB1xp67, 1.6 times the hold delay per area of BUFx2
at FF. A hold repair on run 100's tree with the cell freed inserted only
HB1xp67, so the cell is taken once the platform's bar is lifted.

=========================  ===================  ===================
Figure at 3_5              run 100              run 104
=========================  ===================  ===================
worst setup slack          -117.25 ps           -95.55 ps
cells                      --                   74,234
utilization                67%                  67%
clock target after tree    589.1 ps             539.2 ps
=========================  ===================  ===================

After the tree and its repair (13:58), the flow read setup +17.74 ps and
hold +2.80 ps, where run 100 read -13.13 ps and -8.49 ps at the same point.
``scripts/hold_buffer_area.py`` on ``4_cts.odb`` reads::

      HB1xp67_ASAP7_75t_R: 9492
    Hold buffers: 9492 cells, 553.57 um2 of 10108.23 um2 standard-cell area
    PASS hold buffer area koala_mie: 5.48% against the limit of 10%

against 14,823 BUFx2 and 9.84% in run 100's final database. The run was in
global routing when its session ended, and its build folder was lost with
the machine, so its flat insertion delay, skew and routing were never
measured.

The quiet-window mend, flow runs 105 to 107
-------------------------------------------

Commit 6d03e34 raises the purge's quiet window only while its evict may
claim a victim buffer (RF-2 of the design review), and commit 2f2b649 lets
such an evict go ahead of installs that need the same room (QW-1). Both
change only the top's RTL. At commit 2f2b649, ``make in1`` passes 12 of 12
cases with no listed miss, and ``make review`` (28 of 28), ``bench`` (13 of
13), ``seeds`` (66 of 66), ``unit``, ``model-test``, ``rtl``,
``control-x-rtl``, ``gate-enables`` and ``make model`` (35 of 35
configurations) pass. In ``rq_window`` the hits of the cached leaf complete
11 cycles after their offers, where the RTL before the mend kept the west
port closed for 1,668 cycles.

The machine came back with an empty build folder. ``make -j2
signoff-flow-bank signoff-flow-mac`` at commit 2f2b649 rebuilt the bank
with its ECO (flow run 105, 201 minutes) and the MAC (flow run 106, 49
minutes) at 8 threads each, beside the function tests for their first hour.
Both repeat runs 98 and 99 exactly: setup +4.59 ps and hold +6.48 ps on the
bank's ECO variant, +26.22 ps and +2.15 ps on the MAC, and no routing
violation.

In a clean checkout of commit 2f2b649 beside the specification's lock
folder, with this build folder, ``make signoff-run-koala_bank
signoff-run-koala_mac SIGNOFF_FLAGS=--release`` (41 minutes, beside the
top's flow) gave::

    SIGNOFF PASS koala_mac: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS koala_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +70.79 ps and hold +2.15 ps on the MAC and +4.59 ps and +6.48 ps
on the bank, gatesim included. This is a release run of the two partitions
alone: the top was not judged in it.

Flow run 107 builds the top of commit 2f2b649 from synthesis at 12 threads
with these partitions: 53,814 cells synthesized (run 100: 53,612), and
detailed placement 32 minutes after the start of synthesis. Detailed
placement reads WNS -96.83 ps and TNS -8,252.0 ps on 305 endpoints, against
-95.55 ps and -915.6 ps in run 104. An estimate on ``3_place.odb`` with
placement parasitics puts the worst endpoint on the west port
(``req_addr[9]`` to ``u_router/head_addr[9]``, whose budget follows the
tree once it is built) and the next 40 in the sequencer's pending table,
orphan and parked lists and injection choice, at -50 to -95 ps. Those
paths were not traced further, so whether the new ``evict_first`` term of
the install choice is on them is not known.

The tree stage took 45 minutes. Six clock gates were split, as in run 104,
and the tree's target came out at 537.9 ps (run 104: 539.2 ps), with every
branch landing within -10.1 to +7.6 ps of it::

    [INFO FLW-0957] Clock target 537.9 ps: top registers' mean arrival, and partition pins early by their insertion.
    [INFO FLW-0961] Branches land from -10.1 to 7.6 ps of the target.

After the tree and its repair the flow read setup -5.06 ps and hold +1.33
ps, where run 104 read +17.74 ps and +2.80 ps. The setup repair ended on
the west port's ``req_addr[9]`` to ``u_router/head_addr[9]``, the same
endpoint that led at detailed placement, and had started from 777 failing
endpoints. ``scripts/hold_buffer_area.py`` on ``4_cts.odb`` reads::

      HB1xp67_ASAP7_75t_R: 9598
    Hold buffers: 9598 cells, 559.76 um2 of 10187.25 um2 standard-cell area
    PASS hold buffer area koala_mie: 5.49% against the limit of 10%

Global routing had no overflow (25.93% of the resources used, 1,519,762 um
of wire). Its setup repair started from 529 failing endpoints and ended at
-11.53 ps with 3 left, led again by ``req_addr[9]`` to
``u_router/head_addr[9]``::

        final |       0 |     980 |      101 |      2 |   126 |    +0.0% |  -11.526 |   -16670.5 |      -11.5 |      3 | u_router/head_addr\[9\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 994 endpoints with hold violations.

Run 100 read +19.08 ps at the same point. The hold repair of those 994
endpoints was running when this was written, 50 minutes into the stage.
The west port's input path leads at every stage of this run and was not
traced further. The flat insertion delay and skew, detailed routing, the
routed timing, the two ECO rounds and the top's sign-off are not in.

The west port's runaway buffers, flow runs 108 to 112
-----------------------------------------------------

The machine came back again with an empty build folder, and run 107 was
lost in its global routing. ``make -j2 signoff-flow-bank
signoff-flow-mac`` at commit 73e2cd2 rebuilt the bank with its ECO (flow
run 108, 99 minutes on this machine) and the MAC (flow run 109, 22
minutes) at 8 threads each. Both repeat runs 105 and 106 exactly: setup
+4.59 ps and hold +6.48 ps on the bank's ECO variant, +26.22 ps and +2.15 ps
on the MAC.

Flow run 111, the top of commit 8658567 with these partitions, repeated run
107's detailed placement exactly (WNS -96.83 ps, TNS -8,252.0 ps) and was
stopped in its tree stage once the west port's worst path was traced: a
chain of buffers that timing-driven global placement had kept and placed
near the die's east edge, which the lane script's test against each
buffer's own nets let stand (``top_west_port.rst``). Commit b18ddbe tests
each placement buffer against the box of its whole chain instead, which
took out 288 buffers where the old test took out 193.

Flow run 112 builds the top of commit b18ddbe from synthesis at 12 threads
with the partitions of runs 108 and 109:

==================================  =============  =============  ==================
Stage                               Setup (ps)     Hold (ps)      Run 107
==================================  =============  =============  ==================
detailed placement                  -95.26         --             -96.83
clock tree, after repair            +16.73         -4.04          -5.06, +1.33
global route, after repair          +15.14         +7.60          -11.53 (setup)
final report                        -25.26         -4.71          --
==================================  =============  =============  ==================

Detailed placement took 19 minutes from the start of synthesis and reads
TNS -8,064.5 ps. The west port's worst path reads +109.8 ps there
(``req_addr[16]`` to ``u_router/head_addr[16]``), and the worst paths are
the sequencer's orphan and parked lists and pending table (``orphan_second``,
``node[44]`` to ``node[47]``) at -68 to -95 ps. The tree stage took 27
minutes: the same six clock gates were split, the target came out at 536.7
ps and every branch landed within -10.8 to +10.1 ps of it. Its setup repair
started from 726 failing endpoints and met its 20 ps margin, and hold
repair inserted 9,586 HB1xp67 (5.49% of the cell area on ``4_cts.odb``,
against the limit of 10%).

The own clock check on the tree's database, before routing: ``make
own-views OWN_VIEW_STAGE=6_final OWN_VIEW_STAGE_mie=4_cts MIE_VARIANT=base``
and ``make flat-timing-func-slow flat-timing-func-fast clock-latency`` with
those views. With every level's wires estimated from placement it read the
latest core clock pin at 601.6 ps at SS (``u_bank2/u_store/field_q[127]``)
and 101.0 ps of skew, both over their limits (595 ps and 100 ps). With the
partitions' own extracted parasitics (their ``6_final.v`` and
``6_final.spef``) and the top's wires still estimated::

    group all sinks clk 34,069 500.6 548.8 587.3 86.7 325.0 365.2 408.9 84.0
    group u_bank0 flops clk 5,750 523.1 553.6 587.1 64.0 346.9 374.8 408.5 61.6
    group u_mac flops clk 2,031 512.1 532.5 560.2 48.1 327.0 347.3 376.0 49.0
    group koala_mie flops clk 955 500.6 540.0 558.5 57.9 325.0 343.4 361.8 36.8
    PASS clock latency

(SS min, mean, max and skew, then FF). The latest pins are the banks'
flops, 50.6 ps after the tree's target: the bank's own span of 60.9 ps
around the middle that the budget aims at, and about 20 ps more. Flat
setup and hold passed at both corners on those views. Whether the routed
top keeps the 7.7 ps left under 595 ps is for the routed run to show; run
100's latest flop came 41.0 ps after its target.

Global routing had no overflow (25.83% of the resources used, 1,513,421 um
of wire). Its repair started from 520 failing endpoints and left setup at
+15.14 ps and hold at +7.60 ps, with 690 more hold buffers (5.66% of the
cell area on ``5_1_grt.odb``), in 35 minutes. Detailed routing ended with
no violation in its fifth optimization pass after 85 minutes (29,403
violations after the first pass, 27.5 GB at most). The final report (the
flow's own extraction, read at both corners) reads setup -25.26 ps at SS
with TNS -93.5 ps on 15 endpoints, led by the sequencer's
``u_sequencer/child_next[3]`` from ``bank_rsp_valid[2]``, and hold -4.71
ps on 24 endpoints, led by ``u_router/direct_line_id[9]`` into
``u_sequencer/g_queue[0].index_q[2]``; 89,150 cells at 67.7%. Run 100 read
-72.25 ps with TNS -1,337.5 ps on 97 endpoints and hold -6.43 ps at the
same point. The west port is not among the failing endpoints.

The two timing ECO rounds (``make signoff-flow-mie TOP_THREADS=12``)
started right after the final report and were cut off by the end of the
session, so the top's routed timing after the ECO, its sign-off and the
release run are not in. The first round read setup -25.26 ps and hold
-8.56 ps on the flow's extraction before its repairs, and its port step
buffered 457 input ports (449 of them ``fill_data``, 4 ``scan_in``, and
``scan_en``, ``fetch_credit``, ``fill_valid`` and ``fill_reencrypt``):
hold repair had put an HB1xp67 delay cell directly on each of those port
nets, ahead of its port buffer (``fill_data[100]`` drives only
``hold34580``, an HB1xp67, in ``6_final.odb``), and the step counts only a
BUF cell as a port's buffer. Whether sign-off counts the delay cell as a
port buffer was not checked.

The own flat checks on run 112's final report database, with the flow's
own netlists and extractions of all three levels (``6_final.v`` and
``6_final.spef`` of the top's base variant, the bank's ECO variant and the
MAC's base variant, in an ``OWN_VIEWS`` folder; ``make
flat-timing-func-slow``, ``flat-timing-func-fast`` and ``clock-latency``)::

    FAIL flat timing: setup WNS -25.3 ps, TNS -98.2 ps in func at the slow corner
    FIGURE flat_hold_wns_ps_func_slow 12.1
    FIGURE flat_setup_wns_ps_func_fast 243.5
    FAIL flat timing: hold WNS -4.7 ps, TNS -20.1 ps in func at the fast corner
    group all sinks clk 34,069 499.4 538.1 577.6 78.2 317.0 356.7 400.9 83.9
    group u_bank0 flops clk 5,750 513.7 544.1 577.6 64.0 339.2 367.1 400.9 61.6
    group u_mac flops clk 2,031 499.4 519.8 547.5 48.1 317.0 337.2 366.0 49.0
    group koala_mie flops clk 955 506.9 531.7 549.2 42.3 320.5 337.8 356.4 35.9
    PASS clock latency

The latest core clock pin reads 577.6 ps at SS against the limit of 595 ps
and the skew 78.2 ps against 100 ps, where the estimate on ``4_cts.odb``
read 587.3 ps and 86.7 ps, and run 100's routed top 630.1 ps. The flat
setup and hold misses are the final report's, which the ECO rounds are to
repair. These are the flow's extractions, not sign-off's; the shift mode
was not run.
