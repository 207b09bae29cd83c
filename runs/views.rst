Hand-off views of flow runs 72, 71 and 74
=========================================

The views of every level were collected under ``build/views`` from the
databases that sign-off judged: the bank's ECO (flow run 72), the MAC of
flow run 71 and the top's ECO (flow run 74). The abstracts were written one
corner a session (``make -f flow/flow.mk bank-abstract mac-abstract
mie-abstract``), the top's from constraints that leave its clock ports
undriven and its typical view from the partitions' typical views. Then ``make
-f flow/flow.mk views-bank views-mac views-mie`` copied them and wrote the
constraints of each mode. Each level's folder holds:

===============================================  =================================================
File                                             Source
===============================================  =================================================
``koala_<level>.gds``                            the flow's final GDS of the level
``koala_<level>.lef``                            the abstract of the routed database
``koala_<level>_{slow,typical,fast}.lib``        the timing views, one session a corner
``koala_<level>_{slow,typical,fast}.insertion``  the tree's insertion delay at the clock pins
``koala_<level>.v``                              sign-off's netlist of the level
``koala_<level>_{slow,fast}.spef``               sign-off's extraction at SS and FF
``koala_<level>_{func,shift}.sdc``               the level's constraints in each mode
===============================================  =================================================

The folders take 259 MB (bank), 102 MB (MAC) and 526 MB (top) on the run
that this record first described. ``make views`` on the build of release
1.1 (commit 59439d9, after its ``make signoff``, 12 minutes) wrote them
again from flow runs 82, 83 and 88: 13 files at each level, 260 MB, 102 MB
and 543 MB, with ``PASS views`` for all three levels. These are release
views: every level of release 1.1 is signed off (``release_1_1.rst``).
