Top nets kept off the MAC slab
==============================

Flow runs 76, 77 and 80 rebuild the top from synthesis with the final views
of the bank of run 72 and the MAC of run 71, to take on the misses that the
flat timing of run 74 found (``top_route.rst``). The RTL is that of commit
a406fe2, before the IN-5 fix in the bank. Runs 78 and 79 rebuild the two
partitions from a clean checkout.

Line bus round the slab
-----------------------

Flat timing of run 74 missed setup at SS by 121.2 ps on the line bus into
``u_bank0`` and ``u_bank2``. 70 of the 1,023 top nets that reach a
``line_data`` pin of those banks were routed over 300 um, round the MAC
slab's east end. Each line bus bit feeds all four banks, so its Steiner tree
ran straight across the slab between the two west banks' pins, and the
buffers that repair placed on that tree stood on the far side of the slab
from their loads. Global routing has no layer over the slab below M7.

The fix is ``flow/koala_mie/slab_split.tcl``, run before the first repair
(``PRE_RESIZE_TCL``). A net with pins in a lane beside the slab and other
pins beyond it gets a buffer at the slab's east end in that lane, which
drives the lane's pins, so that every tree below it stays in the lane. A
driver in a lane first hands its other loads to a buffer at the east end of
its own lane.

The first try of this (run 76) reached detailed placement at -138.3 ps, on
``u_fill_station/line_data[3]`` into ``u_bank2``. Its path ran east, through a
buffer that timing-driven placement had kept in the north lane, back to the
east end and down the south lane, through three lane buffers. Run 76 was
stopped in the tree step, and the script now first takes out the 276 buffers
that placement kept west of the slab's east end. Run 77 restarts from run 76's
global placement with that script, and puts 2,095 lane buffers in.

=====================================  ==================  ==================
Line bus nets into u_bank0, u_bank2    run 74              run 77
=====================================  ==================  ==================
nets                                   1,023               1,024
routed over 300 um                     70                  0
routed over 200 um                     86                  0
median                                 111.1 um            82.2 um
longest                                421.6 um            176.3 um
=====================================  ==================  ==================

Both columns come from ``scripts/line_net_lengths.py --odb`` on the routed
database (run 74's ECO database, run 77's ``6_final.odb``).

Other changes in the same run
-----------------------------

* The top's constraints set the 320 ps slew limit on the whole design, so
  that repair and sign-off see the partitions' input pins, whose Liberty views
  give no limit. Read on run 74's database, sign-off's electrical check then
  found 141 pins over the limit at SS, the worst ``u_mac/line_data[20]`` at
  1,171 ps (``signoff run signoff/koala_mie.toml --only exceptions,electrical``,
  which also passed the exceptions check on the new constraints).
* The flow repairs hold at the 2,237 registers behind partition outputs with
  18 ps of uncertainty, against the clocks' 8 ps, since flat hold there read
  7.9 ps worse than the top's own timing. Sign-off's modes keep 8 ps.
* The MAC's clock pin is aimed 12 ps earlier than the middle of its
  insertion span (``KOALA_CLOCK_ALLOWANCE``).
* Before the tree, 21 of the 195 axi_clk registers that stood more than 40 um
  from their domain's median were moved to it. One of them,
  ``u_axi_regs/w_strobe[2]``, had stood at (16, 206) um, 145 um from the
  others, and its leaf broke the clock slew limit at TT.
* The timing ECO repairs slew with a 10% margin.

Stages of run 77
----------------

================================  =============  =============
Figure                            run 70         run 77
================================  =============  =============
clock target, SS                  538.6 ps       524.9 ps
setup after the tree              -8.22 ps       -8.86 ps
hold after the tree               +2.16 ps       -5.47 ps
hold buffers after the tree       --             8,935 (6.91%)
setup after global routing        -44.34 ps      -27.63 ps
setup TNS after global routing    -47.6 ps       -45.2 ps
hold after global routing         met            +5.22 ps
slew pins after global routing    --             0
overflow                          0              0
global routing step               80 min         25 min
detailed routing                  102 min (73)   88 min, 0 violations
setup, routed                     -51.53 (73)    -54.02 ps, 66 endpoints
hold at FF, routed                -11.23 (73)    -0.56 ps, 4 endpoints
slew pins, routed                 191 (73)       1
================================  =============  =============

Run 70's column takes the tree figures from run 67, whose tree it kept, and
its routed figures from run 73. Run 77's tree step repaired hold on 5,819
endpoints, most of them scan inputs of the fill station's line registers.
Its first detailed route was killed by the kernel's memory limit 15 minutes
in, while the two partitions' sign-off runs of runs 78 and 79 ran beside it
(20.1 GB for the router, 47 GB in all), and was started again alone.

Partitions from a clean checkout
--------------------------------

Runs 78 and 79 are the first part of ``make signoff`` from a clean checkout
of commit 088fdf9 with an empty build folder: the MAC and the bank side by
side at 8 threads each, the bank's timing ECO, every view, and then each
partition's sign-off run (``signoff run signoff/NAME.toml`` with 3 and 4
jobs). The flows took 20 minutes (MAC) and 79 minutes (bank), and the
sign-off runs 32 minutes together.

===========================  ===============  ===============
Figure                       koala_mac, 78    koala_bank, 79
===========================  ===============  ===============
verdict                      SIGNOFF PASS     SIGNOFF PASS
checks passed                27               28
setup at SS                  +70.8 ps         +5.9 ps
hold at FF                   +2.2 ps          +3.8 ps
utilization                  58.2%            58.2%
===========================  ===============  ===============

Every figure equals that of the signed-off runs 71 and 72, so the partitions'
flow repeats exactly from committed files at a fixed thread count.

Timing ECO, run 80
------------------

The ECO (``make -f flow/flow.mk mie-eco``) read run 77's routed database at
-54.0 ps, found 135 endpoints within its 10 ps setup margin and resized 190
cells (162 of them to a lower threshold), added 4 slew buffers and 623 hold
buffers, and routed without violations in 70 minutes.

==============================  ==================  ==================
Flow's final report             run 77              run 80
==============================  ==================  ==================
setup at SS                     -54.02 ps, 66       -13.10 ps, 7
setup TNS                       -892.0 ps           -26.1 ps
hold at FF                      -0.56 ps, 4         +5.80 ps
pins over the slew limit        1                   0
==============================  ==================  ==================

Sign-off of run 80
------------------

``signoff run signoff/koala_mie.toml -j 10 --record`` at commit a406fe2 took
46 minutes: SIGNOFF FAIL, 23 checks passed.

============  ========  ===================================================
Check         Result    Figure or cause
============  ========  ===================================================
slack         open      setup -13.1 ps at SS in func on 8 endpoints, worst
                        ``u_sequencer/orphan_second[0]`` into
                        ``orphan_match[0]``; recovery -10.0 ps from
                        ``rst_n`` into ``u_core_reset_sync/u_sync/q``
clocks        open      clock-pin slew at TT 85.1 ps against 60 ps at
                        ``u_fill_station/fill_buffer_line[886]``, 22 of
                        9,069 pins, one leaf of 30 sinks over 60.6 x 26.5 um
electrical    pass      no pin over the slew limit, partition pins included;
                        failed only on its pending row, now removed
macros        pass      the partitions' final LEFs; pending row removed
lvs           pass      the two shorts of run 74 are gone; pending row
                        removed
exceptions    pass      3 of 3 on the new constraints
others        pass      rtl, equiv, levels, drc, ir, power, routing, gatesim,
                        mutants, coverage, bench, crossings and the rest
============  ========  ===================================================

The lock check read N/A, since the run was made from a second checkout
beside the first, where the specification's lock folder is not found.

Flat timing of run 80
---------------------

``make -f scripts/own_checks.mk own-checks`` with ``OWN_SIGNOFF`` on the
sign-off runs of runs 80, 72 and 71:

=====================  ================  ================
Figure                 run 74            run 80
=====================  ================  ================
func setup at SS       -121.2 ps         -13.1 ps
func setup TNS at SS   -1,864.9 ps       -62.0 ps
func setup at FF       +228.2 ps         +197.2 ps
func hold at SS        -0.0 ps           +10.6 ps
func hold at FF        -7.2 ps           +2.2 ps
shift setup at SS      +487.0 ps         +1,137.7 ps
shift hold at FF       -7.2 ps           +2.2 ps
insertion at SS        610.2 ps          573.0 ps
insertion at FF        406.6 ps          383.3 ps
skew at SS             92.4 ps           77.9 ps
skew at FF             65.4 ps           71.8 ps
hold buffers, top      8.61%             8.41%
=====================  ================  ================

The other own checks on run 80 pass: scan shift through every chain of the
three levels, no key bit on any chain of the top, no unknown control output
after reset on the RTL and on the netlist, the clock-gate enables, and the
SLVT share (0% at every level). The reset recovery path runs from ``rst_n``
on the west edge through a lane buffer at the slab's east end and six more
buffers to the core reset synchronizer, 585.7 ps against the 555 ps bound.

The flat failures are the two that the top's own sign-off reports, so the
partitions' views now agree with the flat netlist at the boundary. The
insertion and skew table by group is ``clock_groups_run80.rst``; the MAC's
flops reach 549.4 ps at SS (610.2 ps in run 74) and the ``axi_clk`` domain
has 15.7 ps of skew (86.1 ps).

What is open
------------

* Setup in the sequencer (-13.1 ps) and the reset recovery path (-10.0 ps).
  A second ECO round on run 80 (run 81, variant ``eco2``) found 21 endpoints
  within its 10 ps margin and resized only 2 cells, since the ECO sizes and
  swaps thresholds but does not buffer, and the worst paths were already
  sized. It was killed by the kernel's memory limit in its detailed route
  while the sign-off and the flat sessions ran beside it, started again
  alone, and stopped, as it could not close the misses. The top now repairs
  setup with 20 ps of margin after the tree and after global routing
  (``SETUP_SLACK_MARGIN``), so that the routed database reaches the ECO with
  less to do: run 77 lost 26 ps between global and detailed routing.
* One leaf of the fill station's gated clock over the clock-pin slew limit
  at TT: the tree builder's cluster of 30 sinks over 60 um. The top's tree
  now clusters at most 12 sinks within 40 um. A tree-step try with those
  limits on run 77's placement (outside the run table, in a scratch folder)
  left no leaf over 19 sinks (192 leaves over 20 before), 846 leaves in all
  (558), setup -4.9 ps and hold -1.8 ps after the tree's repair (-8.9 and
  -5.5 ps), and 9,248 hold buffers (8,935). Its clock-pin slew at TT is not
  known until a routed run is signed off.
* Every level is to be built again on the RTL of commit e26056d (IN-5).
  ``make signoff`` was started from a clean checkout of commit fd04e1f with
  an empty build folder, with the top's flow at 12 threads of its own
  (``TOP_THREADS``). During the partitions' flows its checkout was moved to
  commit bbc21ec, which differs only in the top's clock trunk and lane buffer
  scripts and in documents, none of which the partitions read. Its
  partition flows ended in 79 minutes; the bank on the RTL with the IN-5 fix
  reads -26.5 ps before its timing ECO and +12.2 ps of setup and +7.1 ps of
  hold after it, in the flow's final report. Its partition sign-off runs and
  the top's flow had just begun at the end of this record.
* The port registers of each interface are now gathered to their median
  before their tap, as the ``axi_clk`` registers are: the fetch interface's
  four registers stood in two pairs 158 um apart in run 77, and the tree
  builder gave one pair a leaf across that distance. A second tree-step try
  on run 77's placement, with this, the new clustering limits and the 20 ps
  setup margin, moved 16 port registers and 21 ``axi_clk`` registers, left
  no leaf over 19 sinks and 8 leaves over 60 um of half-perimeter (13 in
  run 77), and ended the tree step at +13.1 ps of setup and -1.7 ps of hold
  with 9,197 hold buffers, in 10 minutes at 4 threads.
