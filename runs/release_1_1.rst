Release 1.1 build
=================

Release 1.1 is release 1.0 (``release.rst``) with the top's timing ECO on
sign-off's terms (flow runs 87 and 88, ``top_eco_terms.rst``). The RTL,
testbench, models and the stages of every level up to the routed database
are those of release 1.0: between commits 4aa9f1d and 301a235 no file under
``rtl``, ``tb``, ``tests``, ``model``, ``scripts`` or ``designs`` changed,
and the flow's stage digests are equal.

It was judged by ``make signoff SIGNOFF_FLAGS=--release THREADS=12`` at
commit 301a235, in a checkout beside the specification's lock folder, with
the build folder of release 1.0. Every flow result was kept by its stamp, so
the runs signed off are flow runs 82 (the bank with its ECO), 83 (the MAC)
and 88 (the top: run 85 with the two ECO rounds of runs 87 and 88).

How it ran
----------

1. The first start, at commit f056bb3, removed both partitions' results at
   once: release 1.0's build folder held stamps from the stage script of
   that release, whose digest counted the ECO's scripts, which the script
   leaves out since commit 6e02a5a. It was stopped in the bank's synthesis.
   The build's
   flow folder was restored from the working build's, a copy of the release
   build's results whose digests had been recorded again with the present
   script after checking that its inputs equal commit 4aa9f1d's; it also
   held the top's runs 87 and 88.
2. The second start, at the same commit, ran the bank's ECO again, as
   ``make signoff`` then did on every build. The first try was killed by the
   kernel for memory (20 GB in its detailed route, beside a sign-off run of
   the top and the own checks). Run alone, it wrote the same netlist and DEF
   as run 82's ECO, byte for byte (``cmp``), with the same 12 resized cells
   and 84 hold buffers.
3. The top's flow then started again from synthesis, although its stamp
   found its inputs unchanged: the bank's views had just been written again
   with the same content, and the flow's date rule (``make -d``: the bank's
   slow view newer than ``1_1_yosys_canonicalize.rtlil``) rebuilt
   everything behind them. It was stopped at the clock tree.
4. Commit 301a235 fixes both. The top's stamp check now gives the
   partitions' views an old date when the digest matches, and each timing
   ECO of ``make signoff`` has a stamp of its own over the level's digest,
   the ECO's scripts and its rounds (``flow/README.rst``). A changed ECO
   script and a changed round count each made ``check-eco`` ask for the ECO
   again. The ECO stamps of the bank (run 82's ECO, reproduced in step 2)
   and of the top (runs 87 and 88, made by the same targets from ECO scripts
   that have not changed since commit 4d68aa8) were written with
   ``stage_stamp.py record-eco`` in both build folders.
5. ``make signoff SIGNOFF_FLAGS=--release THREADS=12`` at commit 301a235
   kept every stage and both ECOs, wrote the partitions' views again, merged
   the top's GDS again with the partitions' (the MAC's GDS was newer), and
   ran sign-off of each level and the own checks.

The partitions' two sign-off runs both ran at ``-j 3``: make gives one
value to ``SIGNOFF_JOBS`` for the whole command line of
``make -j3 signoff-flow-mie signoff-run-koala_bank SIGNOFF_JOBS=4
signoff-run-koala_mac SIGNOFF_JOBS=3``, so the bank's 4 is not used. This
changes no figure.

Verdicts
--------

=====================  ==================  ==================  ==================
Figure                 ``koala_bank``      ``koala_mac``       ``koala_mie``
=====================  ==================  ==================  ==================
flow run               82 (with its ECO)   83                  88
release sign-off       SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
checks passed          29                  28                  30
setup, func, SS        +12.2 ps            +70.8 ps            +10.3 ps
hold, func, FF         +3.9 ps             +2.2 ps             +0.6 ps
clock-pin slew, TT     43.2 ps             30.3 ps             48.1 ps
port-register skew     29.6 ps at SS       25.3 ps at FF       37.0 ps at FF
IR drop, worst rail    0.65%               0.24%               1.06%
power, TT, workload    48.83 mW            0.94 mW             212.5 mW
mutants                86.7%, control 85%  100%                86.7%, control 85%
coverage, lines        99.7%               100%                97.8%
=====================  ==================  ==================  ==================

Not applicable at every level: frozen, antenna, rebuilt and faults; at the
partitions also levels, and at the MAC macros. The top's levels check read
both partitions' reports of this build, and its record check passed against
``runs/signoff.csv``. The top's worst setup path runs from
``u_sequencer/choice_entry_q[1]`` to ``u_sequencer/inj_minor[4]``, its worst
hold from ``fill_data[131]`` into ``u_fill_station/fill_buffer_line[131]``.

Own checks
----------

``make own-checks`` and ``make own-check-cases`` of the same ``make
signoff`` passed; their figures equal those of run 88 in
``top_eco_terms.rst``:

=========================  =========================================================
Check                      Result
=========================  =========================================================
flat timing, func          setup +10.3 ps at SS and +249.4 ps at FF; hold +14.3 ps
                           at SS and +2.2 ps at FF
flat timing, shift         setup +1,176.3 ps at SS and +1,975.4 ps at FF; hold
                           +2.2 ps at FF
clock insertion and skew   575.1 ps at SS and 391.5 ps at FF; skew 81.9 ps and
                           76.4 ps (``clock_groups_release_1_1.rst``)
hold-buffer area           top 8.10%, bank 5.71%, MAC 5.38%
SLVT share                 0% at every level
clock-path slew            N/A: no SDC sets a clock-path transition limit, so
                           sign-off's clocks check stands alone
scan shift                 bank 8, MAC 8 and top 9 chains
scan keys                  no key bit on any of the top's 9 chains
gate enables               53 of 53
four-state reset           0 unknown cycles on the RTL and on the netlists
failing cases              every check fails its bad input
=========================  =========================================================

``make signoff`` took 95 minutes (21:26 to 23:01), most of it in the
partitions' and the top's sign-off runs. CI (``make ci`` through
``.ci/run`` with an empty HOME) passed at commit 301a235.
