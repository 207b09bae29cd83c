Last RTL drop
=============

The drop gathers the function and timing changes that the partitions and the
top are built again from. Each change has its own record or design-review
row; this record gives the checks of the merged RTL and the first partition
runs on it.

Checks of the merged RTL
------------------------

=============================  ========================  =====================
Check                          Before the drop           After the drop
=============================  ========================  =====================
``make rtl``                   fails, 69 warnings        passes, named waivers
``make review``                10 of 14 (4 misses)       20 of 20
``make bench``                 12 of 12                  13 of 13
``make seeds``                 ``evict_stall`` 5 stalls  66 of 66
``make model-test``            56 passed                 57 passed
RTL four-state reset check     Icarus stops              passes, 0 unknown
=============================  ========================  =====================

The new bench run ``reencrypt`` and the review cases ``incl``, ``pm3``,
``shallow`` and ``re1`` failed on the RTL before the drop, or could not be
built there for want of the exchange's ports. The mutant analysis was not
run on the merged RTL, whose draw differs from that of commit 18afa21.

MAC partition, flow run 63
--------------------------

Run 63 took the MAC partition from synthesis to GDS (``make -f flow/flow.mk
mac-finish FLOW_CORES=4``, 60 minutes, 44 of them in detailed routing) with
the key registers cleared in test and kept off the chains, and with the port
budgets of the integration notes. It has 20,946 cells as synthesized against
20,397 on run 29. Its final report reads -2.29 ps of setup at SS (TNS -4.52
ps) and -0.31 ps of hold, on ``u_input/g_buffer[1].line_q[87]``, and
detailed routing ended with no violation. The MAC has no timing ECO in the
flow, and the run has not been signed off.

Bank partition, flow run 62
---------------------------

Run 62 takes the bank with the child counts, the registered line bus and
``REPACK_WIDTH`` 8 from synthesis to its timing ECO. A first run on the RTL
before the line register reached detailed routing after its tree at -90.6 ps
of setup, at ``victim_data`` against the capped victim budget, and -64.7 ps
of hold at the data SRAMs' ``wd_in``, which hold repair did not change; it
was stopped when the line register came in. Run 62 was started on this
commit and had not ended when it landed.
