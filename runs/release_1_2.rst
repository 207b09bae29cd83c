Release 1.2 build
=================

Release 1.2 rebuilds every level from an empty build folder with the flow's
constraints and parasitics on sign-off's terms (``flow_terms.rst``). The
RTL, testbench and models are those of release 1.1. This record is written
while the build runs, and says where it stands.

How it runs
-----------

1. The build folder started empty on a new machine. ``make
   signoff-flow-bank`` and ``make signoff-flow-mac``, the first step of
   ``make signoff``, were started at commit 603e1da.
2. The MAC's first build (flow run 89) read its final report's SPEF with a
   name for each corner, which left the slow corner unannotated
   (``flow_terms.rst``). After the fix (commit ca87560) the MAC's stamp no
   longer matched, and ``make signoff-flow-mac`` built it again from
   synthesis (flow run 91, 32 minutes of flow steps).
3. The bank's detailed route was killed twice by the kernel for memory
   (``Out of memory: Killed process ... openroad.bin``, 18.2 and 18.7 GB),
   each time beside a simulator build of more than 7 GB started outside the
   flow. Both times it was started again from its saved global route with
   ``make -f flow/flow.mk flow-from LEVEL=bank STEP=5_2_route STAGE=finish``,
   the same step on the same database and thread count. Its stamp was then
   recorded, and the rest of ``signoff-flow-bank`` (ECO and views) ran as the
   Makefile gives it (flow run 90). Its stages before the final report read
   nothing that changed between commits 603e1da and ca87560; the final
   report and the ECO read the fixed ``parasitics.tcl``.
4. ``make signoff SIGNOFF_FLAGS=--release`` was started at commit 0724238
   in a clean checkout beside the specification's lock folder, on that build
   folder. Its stamp checks kept both partitions (``inputs unchanged``,
   ``ECO inputs unchanged``), their views were written again, and the top's
   flow (flow run 92) started from synthesis beside the partitions' release
   sign-off runs.

Partitions
----------

=====================  ==================  ==================
Figure                 ``koala_bank``      ``koala_mac``
=====================  ==================  ==================
flow run               90 (with its ECO)   91
release sign-off       SIGNOFF PASS        SIGNOFF PASS
checks passed          29                  28
setup, func, SS        +12.19 ps           +70.79 ps
hold, func, FF         +7.58 ps            +2.15 ps
flow's final report,   +12.19 ps           +26.22 ps (+70.79
setup at SS                                ps register to
                                           register)
flow's final report,   +7.58 ps            +2.15 ps
hold at FF
synthesized cells      46,869              20,946
wire length            421,659 um          144,267 um
power, TT, workload    48.83 mW            0.94 mW
IR drop                0.65%               0.24%
clock-pin slew, TT     43.2 ps             30.3 ps
port-register skew     29.4 ps             25.3 ps
=====================  ==================  ==================

The sign-off figures come from ``make signoff``'s runs (``signoff run
signoff/koala_<level>.toml -j 4`` and ``-j 3``, each with ``--release``) at
commit 0724238. The MAC's worst setup path in the flow starts at ``scan_en``,
which the flow leaves free and sign-off's functional mode holds at 0. The
bank's ECO resized 12 cells (8 threshold swaps) and inserted 98 hold
buffers; its final report before the ECO read -26.47 ps (TNS -125.3 ps).

Top
---

Flow run 92 with the 33 ps of setup uncertainty on the registers behind the
partitions' outputs:

=========================================  ==============================
Step                                       Flow run 92
=========================================  ==============================
detailed placement, ideal clocks           -101.3 ps, TNS -649.5 ps
                                           (``u_router/head_valid``)
after the tree and its repair              setup +18.36 ps, hold +0.37 ps,
                                           8,501 hold buffers, 385 cells
                                           resized
after global routing and its repair        setup -12.31 ps on one endpoint,
                                           hold +5.53 ps, no overflow,
                                           82,540 cells, 14 minutes of
                                           repair
detailed routing                           running
=========================================  ==============================

Placement missed the runs' placement target of -56 ps; run 85, the release
1.1 top, had placed at -24.4 ps without the 33 ps on those registers. The
tree's repair met its 20 ps setup margin.

The one endpoint under 0 after global routing is
``u_axi_regs/aw_word[0]`` on its scan input (``SI``) at ``axi_clk``'s
functional period. The flow leaves ``scan_en`` free, so it times the scan
path at the functional period; sign-off's functional mode holds ``scan_en``
at 0, and its shift mode times the path at 5.0 ns. The flow's own repair
stopped there at 20 ps of margin with TNS -12.3 ps.

What is left of the release: the top's detailed route, final report and
two ECO rounds, its sign-off, the own checks and ``make views``, then the
comparison of the flow's final report with sign-off on the top. The build
folder is ``/var/cache``'s, so a later ``make signoff
SIGNOFF_FLAGS=--release`` at commit 0724238 on it goes on from the last
finished step of each level by the stamps; on an empty folder it starts
again.

