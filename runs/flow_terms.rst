Flow constraints and parasitics on sign-off's terms
===================================================

Release 1.1 closed the top only because its timing ECO corrected two things
that the flow itself had wrong: the setup uncertainty of 2,234 registers and
the parasitics that its final report read. This record gives the fixes in the
flow's own constraints and scripts (commits 603e1da and ca87560) and the
figures before and after. The top's figures are in ``release_1_2.rst``.

Setup uncertainty behind the partitions
---------------------------------------

In the flow's mode the top's constraints give the clock pins of the
registers behind the partitions' outputs 18 ps of hold uncertainty of their
own. OpenSTA takes a pin's uncertainty in place of its clock's for setup as
well, and the pin setting had no setup value, so every stage before the ECO
timed those registers' setup with no uncertainty, 33 ps early
(``top_eco_terms.rst``). The constraints now set both on those pins:

.. code-block:: tcl

   set_clock_uncertainty -setup $setup_uncertainty $capture_clock_pins
   set_clock_uncertainty -hold [expr {$hold_uncertainty + 10}] $capture_clock_pins

``setup_uncertainty`` and ``hold_uncertainty`` are the clocks' own 33 ps and
8 ps, set once at the top of the file. The ECO's compensation
(``eco_constraints`` in ``flow/koala_mie/eco_steps.tcl``) is removed. The
bank's and the MAC's constraints set uncertainty only on their clock
(``set_clock_uncertainty -setup 33 [get_clocks clk]`` and ``-hold 8``), and no
pin setting, so they had no such gap.

On the rebuilt top's tree (flow run 92, ``4_cts.odb``), loaded as the
flow's ``load_design`` does but with each SDC in turn
(``scripts/victim_uncertainty.tcl``, placement parasitics, propagated
clocks), the worst setup path into the 1,024 victim-merge registers is the
same path from ``u_bank0`` into
``u_writeback_station/victim_line[16]``, and its capture side reads:

==============================  ======================  ======================
Line                            release 1.1's SDC       the fixed SDC
==============================  ======================  ======================
clock at the register's pin     1,578.59 ps             1,578.59 ps
clock uncertainty               (no line)               -33.00 ps
clock reconvergence pessimism   +21.68 ps               +21.68 ps
library setup time              -25.41 ps               -25.41 ps
data required time              1,574.86 ps             1,541.86 ps
slack                           +65.43 ps               +32.43 ps
==============================  ======================  ======================

The run's worst setup (+18.36 ps, elsewhere) is the same under both. The
command for each side::

   UNCERTAINTY_STAGE=4_cts UNCERTAINTY_SDC=<file> make -C $FLOW_HOME \
     DESIGN_CONFIG=flow/koala_mie/config.mk ... run \
     RUN_SCRIPT=scripts/victim_uncertainty.tcl

with release 1.1's file taken by ``git show 4744846:flow/koala_mie/koala_mie.sdc``.

Via resistance
--------------

The kit's technology LEF gives the cut layers no resistance. The platform's
layer settings (``set_layer_rc -via V1`` to ``V8``, sourced by every flow
step through ``flow/scripts/rc.tcl``) write a resistance into the
database's cut layers, and both the estimates and the final report's
extraction read it there. This was measured on the flow's example block
(``gcd``), routed on this machine:

==================================================  ==========================
Measurement                                         Result
==================================================  ==========================
V1 resistance after the flow's ``load_design``      17.2 ohm
extraction, stock session, net ``*574:Y`` to
``*755:D``                                          43.49 ohm
the same with every cut layer at 0 ohm              10.22 ohm
worst setup on global-route estimates, vias at      -865.6 ps, -867.4 ps,
0 ohm, the platform's values, 1 kohm                -977.8 ps
==================================================  ==========================

So the stages before the ECO did extract and estimate with the vias'
resistance; the claim in ``top_eco_terms.rst`` that the flow's extraction had
none holds only for the ECO's own extraction session of run 87, which read
the database without the layer settings. Two gaps remained:

- V9 had no resistance in the platform's settings, while sign-off's
  extraction gives it 6.3 ohm (its extraction script lists V0 at 0 and V1 to
  V9 as the ECO's table did). ``rc.tcl`` now sets it. No level routes a
  signal above M7, so it changes only the supply grid's estimate.
- The ECO's own extraction session is gone: the ECO reads the final
  report's extraction, which has the layer settings.

Corners
-------

The kit's extraction rules hold one model (``DensityModel 0``), and
sign-off extracts once and reads that SPEF in each corner's session (the
MAC's sign-off folder holds ``SS.spef``, ``FF.spef`` and ``TT.spef`` of equal
size from one ``SS.tcl``). The slow corner's maximum RC and the fast corner's
minimum are therefore the same wires on this kit, and one extraction serves
both. The flow's final report read the SPEF once, without ``-corner``, and
the fast corner then read other delays than a read for that corner gives
(below); the cause inside OpenSTA was not traced. ``flow/scripts/parasitics.tcl``, sourced
before the final report (``PRE_FINAL_REPORT_TCL``) and by the ECO, reads the
SPEF once for each corner with ``read_spef -corner``.

On the MAC's routed database of flow run 91, in the flow's session:

=========================  ===========  ============  ==============
Figure                     read once    per corner    sign-off
=========================  ===========  ============  ==============
setup at SS, all paths     +26.22 ps    +26.22 ps     --
setup at SS, register to   --           +70.79 ps     +70.79 ps
register
hold at SS                 +6.17 ps     +6.17 ps      --
setup at FF                +269.58 ps   +266.00 ps    --
hold at FF                 +2.55 ps     +2.15 ps      +2.153 ps
=========================  ===========  ============  ==============

The flow's worst setup path at SS starts at ``scan_en``, which the flow
leaves free and sign-off's functional mode holds at 0; on register-to-register
paths, which both time alike, the flow's final report and sign-off agree to
the hundredth of a picosecond. Sign-off's figures are from ``signoff run
signoff/koala_mac.toml -j 3 --only slack`` on the same database (``slack``
passed, 30 of 30 items).

The first version of the per-corner read (commit 603e1da) gave each read a
name (``read_spef -name slow -corner slow``). The second read then left the
first corner with no parasitics: the MAC's final report of flow run 89 read
25,062 unannotated drivers and setup +228.33 ps at SS. Each read now keeps
the default name (commit ca87560), and the MAC's run was built again from
synthesis (flow run 91).

Sign-off jobs and the SLVT row
------------------------------

``make signoff`` passed ``SIGNOFF_JOBS=4`` and ``SIGNOFF_JOBS=3`` on one
command line, and make took one value for both partitions' runs. Each level
now has its own variable (``SIGNOFF_JOBS_koala_bank`` 4,
``SIGNOFF_JOBS_koala_mac`` 3, ``SIGNOFF_JOBS_koala_mie`` the ``THREADS``
setting), and ``make -n`` shows ``-j 4``, ``-j 3`` and ``-j 8``.

The README's SLVT row now says that the kit has SLVT libraries and that the
flow's cell list (``ASAP7_USE_VT = LVT RVT``) leaves them out.
