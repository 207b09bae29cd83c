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
