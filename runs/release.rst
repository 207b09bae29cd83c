Release 1.0 build
=================

Release 1.0 was built by ``make signoff`` from a clean clone in an empty
build folder, and then judged by ``signoff run signoff/NAME.toml --release``
at every level, from a checkout that sits beside the specification's lock
folder so that the lock check runs. The RTL is that of commit e26056d (the
IN-5 fix), unchanged since.

How it ran
----------

1. ``make signoff`` started at commit fd04e1f. Its checkout was moved to
   commit bbc21ec during the partitions' flows, which differs only in the
   top's scripts and in documents. Both partitions' flows ended in 79
   minutes (flow runs 82 and 83).
2. The build's session ended while the partitions' sign-off runs and the
   top's synthesis were starting. The checkout was moved to commit c1a03e0
   (documents only), and the remaining targets of ``make signoff`` were run
   with the same arguments: ``make signoff-flow-mie`` beside
   ``make signoff-run-koala_bank signoff-run-koala_mac``.
3. The top's tree step (flow run 84) ended at -66.6 ps of setup, on one
   path from ``scan_in[3]`` into ``u_bank0``. Global placement had left that
   port's buffer 276.6 um east of both the port and the bank's pin, which
   both stand at the west edge, and 155 buffers on the lanes' port nets up
   to 178 um east of their pins. The lane buffer script now takes out the
   placement buffers that stand more than 20 um outside their pins' box and
   brings each port buffer back inside it (commit 3a3f0de). On the same
   global placement, detailed placement then read -24.4 ps and -38.7 ps of
   TNS, against -113.9 ps and -354.5 ps (ideal clocks, placement
   parasitics), and the ``scan_in[3]`` path +399.8 ps.
4. The flow's constraints left both resets untimed, and sign-off of flow run
   80 had found recovery 10.0 ps short into ``u_core_reset_sync``. The flow
   now times the resets into their synchronizers' four flops with the 555 ps
   bound and drops only the paths through the test-mode bypass (commit
   4aa9f1d). The top's flow was started again from synthesis at that commit
   (flow runs 85 and 86), with the partitions' results kept by their stamps.
   A start at commit 3a3f0de was stopped in global placement for this.
5. The partitions' sign-off runs of ``make signoff`` gave SIGNOFF PASS for
   ``koala_mac`` and SIGNOFF FAIL for ``koala_bank`` on the record check
   alone: ``runs/signoff.csv`` still held the bank of run 72, before the IN-5
   fix, whose wire length was 2.5% shorter. A run with ``--record`` wrote
   the release bank's figures (commit 23fc0f3), and the release runs below
   read them.

Partitions
----------

=====================  ==================  ==================
Figure                 ``koala_bank``      ``koala_mac``
=====================  ==================  ==================
flow run               82 (with its ECO)   83
release sign-off       SIGNOFF PASS        SIGNOFF PASS
checks passed          29                  28
setup, func, SS        +12.2 ps            +70.8 ps
hold, func, SS         +3.9 ps             +2.2 ps
synthesized cells      46,869              20,946
cell area              6,585.5 um2         3,190.1 um2
wire length            421,662 um          144,270 um
power, TT, workload    48.83 mW            0.94 mW
IR drop, VDD / VSS     0.61% / 0.65%       0.20% / 0.24%
clock-pin slew, TT     43.2 ps             30.3 ps
port-register skew     29.6 ps at SS       25.3 ps at FF
mutants                26 of 30, control   30 of 30, control
                       17 of 20            20 of 20
coverage               99.7% lines,        100% lines and
                       99.7% branches      branches
release run time       29 min at -j 3      15 min at -j 3
=====================  ==================  ==================

Both rows come from ``signoff run signoff/koala_<level>.toml -j 3 --release
--out build/signoff/koala_<level>.release`` at commit 23fc0f3 on the release
build's databases. The lock check passes at both levels. The not-applicable
checks are frozen, antenna, rebuilt, levels and faults, and for the MAC also
macros, which has none.

Port buffers far from their pins
--------------------------------

The tree step of flow run 84 ended its setup repair on one endpoint::

       final |       0 |     532 |       14 |      0 |    12 |    +0.0% |  -64.063 |   -16346.6 |      -64.1 |      3 | u_bank0/scan_in[3]
  worst slack max -66.63

The path ran from the port ``scan_in[3]`` at (0, 297.0) um through three
wire buffers, a lane buffer at the MAC slab's east end, the port buffer
``input675`` at (323.6, 296.7) um and three more wire buffers back to
``u_bank0/scan_in[3]`` at (48.3, 297.2) um: 417 ps of wire between two pins
48 um apart. Global placement (timing driven, keeping its virtual repair
buffers) had put ``input675`` there, outside the box of its pins by 276.6 um,
and 155 other buffers on the lanes' port nets outside theirs by 20 to 178
um, most of them on ``req_*`` and ``s_axi_*`` nets. The lane buffer script
then saw the port net as one that crosses the slab.

``slab_split.tcl`` now takes out, before the lane buffers, every placement
buffer (``wire*``, ``place*``) more than 20 um outside the box of its nets'
pins, and moves every port buffer that stands further than that to the
nearest point of its box. On the global placement of run 84::

  [INFO FLW-0982] Placement buffers taken out more than 20 um outside their pins: 154.
  [INFO FLW-0983] Port buffers moved into the box of their pins: 1.

================================  ==============  ==============
Detailed placement, same input    run 84          with the step
================================  ==============  ==============
WNS                               -113.9 ps       -24.4 ps
TNS                               -354.5 ps       -38.7 ps
``scan_in[3]`` into ``u_bank0``   -113.9 ps       +399.8 ps
after the tree                    -66.6 ps        +14.9 ps
================================  ==============  ==============

The first two rows come from one sta session on each database (ideal
clocks, placement parasitics, the flow's constraints). The last row is the
flow's own report after the tree's repair, of run 84 and of run 85, which
has the reset timing below as well.

Reset recovery
--------------

Sign-off of flow run 80 found the reset into the core's synchronizer 10.0 ps
late at SS (585.7 ps of path against the 555 ps bound, through a lane buffer
and weak buffers with slow slews). The flow had never timed it: without a
mode, the constraints false-pathed everything from ``rst_n`` and
``axi_rst_n``, because with ``test_mode`` free the synchronizers' bypass
passes each reset on to every register of its domain. The flow now keeps
the 555 ps bound into the four synchronizer flops and false-paths only the
paths through the bypass muxes' outputs (a ``-through`` of the two nets
crashed OpenSTA, so the constraint names the muxes' output pins). On run
85's detailed placement (the same database as the row "with the step"
above) the four paths read +318.2 ps (``rst_n``) and
+513.6 ps (``axi_rst_n``), and no other path from the resets is timed.

Top flow
--------

=====================================  ==============================
Step                                   Flow runs 85 and 86
=====================================  ==============================
after the tree and its repair          setup +14.9 ps, hold +4.8 ps
after global routing and its repair    setup +20.0 ps (20 ps margin), no overflow, 15 min
detailed routing                       0 violations, 57 min, 27.5 GB at 12 threads
flow's final report (run 85)           -20.0 ps, TNS -56.0 ps, hold -3.5 ps at FF on 11 endpoints
timing ECO (run 86)                    13 cells resized, 2 slew buffers, 712 hold buffers, 51 min
flow's final report (run 86)           -2.97 ps, TNS -5.5 ps, hold met, no slew or load pin over
=====================================  ==============================

The top's clock tree had 72 leaf nets below its own trunk, and the branches
landed within -12.8 to +11.0 ps of the clock target of 531.3 ps before the
tree's repair. The reset paths read +317.8 ps in the flow's final report.

Top sign-off
------------

``make signoff``'s run of the top (``signoff run signoff/koala_mie.toml -j
8``, 55 minutes, most of it in drc) ended SIGNOFF FAIL with 26 checks
passed: electrical failed, slack and clocks were open on their pending rows
of flow run 80, and the record check passed within its tolerance of run 80's
figures. The lock check was not applicable there, since that clone does not
sit beside the lock folder.

The release run (``signoff run signoff/koala_mie.toml -j 10 --release
--out build/signoff/koala_mie.release`` at commit c3a2c0e, 46 minutes)
ended SIGNOFF FAIL with 27 checks passed, lock and record among them:
slack, clocks and electrical failed, since the release bars allow no open
item. Not applicable: frozen, antenna, rebuilt and faults. Its figures equal
those of ``make signoff``'s run:

=========================  =========================================================
Check                      Flow run 86
=========================  =========================================================
slack                      setup -16.6 ps at SS in func, 6 of 20,880 endpoints,
                           ``u_bank0/victim_data[19]`` into
                           ``u_writeback_station/victim_line[19]``; +193.1 ps at
                           TT, +260.1 ps at FF; hold +14.0 ps at SS, +0.1 ps at FF;
                           reset recovery +317.8 ps; shift met
clocks                     clock-pin slew at TT 77.3 ps on 3 of 9,069 pins
                           (``u_sequencer/u_init/level_count[103]``); insertion
                           488.7 ps mean at SS, skew 64.1 ps, port-register skew
                           36.9 ps, all within their limits
electrical                 ``port_buffers``: ``scan_in[5]`` and ``scan_in[6]``
                           meet ``u_bank0`` with no buffer
ir                         1.06% against 2%
power                      212.5 mW at TT on the workload, 196.3 mW of it in the
                           SRAMs
drc, lvs, rtl, levels      pass (0 DRC markers judged)
mutants, coverage          86.7% (control 85%); 97.8% lines, 96.9% branches
=========================  =========================================================

The setup miss is the bank's victim data into the writeback station's merge
of the four banks' victim lines. The bank's clock to output is 577 ps with
its tree, the path then crosses the band through two wire buffers and a lane
buffer, and four levels of merge logic with three buffers follow. Three attempts at the
top's setup are recorded: the line bus kept off the slab and the ECO (flow
runs 77 and 80, ``top_slab.rst``), and here a 20 ps repair margin with the
placement-buffer step, which took the top from -13.1 ps on 8 endpoints to
-16.6 ps on 6 others. The flow's own final report read -2.97 ps on this
database, and sign-off's extraction and derating read 13.6 ps worse. A fix
at the cause needs a register stage for the victim data at the top, as the
victim valid already has, or a tighter output budget in the bank.

The two ports without a buffer come from this build's own placement-buffer
step: placement had left the only buffer of each as a wire buffer on the
port net, and the step took it out. Commit 01e0ccf moves such a buffer
instead. On the same global placement that keeps both ports buffered, takes
out 120 buffers and moves 36, and detailed placement reads -24.5 ps and TNS
-40.5 ps. It is not yet in a routed run.

Own checks
----------

``make own-checks`` and ``make own-check-cases`` on the release sign-off
runs, 22 minutes at 2 threads:

=========================  =========================================================
Check                      Result
=========================  =========================================================
flat timing, func, SS      FAIL: setup -21.7 ps, TNS -68.2 ps (the victim merge
                           path); hold +14.0 ps
flat timing, func, FF      PASS: setup +247.4 ps, hold +0.1 ps
flat timing, shift         PASS: setup +1,177.0 ps at SS and +1,975.0 ps at FF,
                           hold +0.1 ps at FF
clock insertion and skew   PASS: 569.6 ps at SS and 391.5 ps at FF; skew 76.5 ps
                           and 76.4 ps (``clock_groups_release.rst``)
hold-buffer area           PASS: top 8.04%, bank 5.71%, MAC 5.38%
SLVT share                 PASS: 0% at every level
clock-path slew            N/A: no SDC sets a clock-path transition limit, so
                           sign-off's clocks check stands alone
scan shift                 PASS: bank 8, MAC 8 and top 9 chains
scan keys                  PASS: no key bit on any of the top's 9 chains
gate enables               PASS: 53 of 53
four-state reset           PASS on the RTL and on the netlists
failing cases              every check fails its bad input
=========================  =========================================================

Checks at the same commit
-------------------------

At commit 4aa9f1d, in a checkout of its own beside the build: ``make rtl``
passes, ``make model-test`` 57 passed, ``make unit`` passes, ``make
review`` 25 of 25, ``make bench`` 13 of 13, ``make seeds`` 66 of 66, and
``make model`` 20 of 20 configurations (after ``apt-get install rumur``,
which this machine had lost).

Hand-off views
--------------

``make views`` on the release build (10 minutes, after the release runs)
wrote every level's abstracts again, one corner a session, and collected
under ``build/views/koala_<level>`` the GDS, LEF, Liberty at SS, TT and FF,
insertion reports, sign-off's netlist, SPEF at SS and FF, and the SDC of the
func and shift modes: 13 files at each level, 260 MB (bank), 102 MB (MAC)
and 543 MB (top). It printed ``PASS views`` for all three levels. The top's
views are those of a level that is not signed off.
