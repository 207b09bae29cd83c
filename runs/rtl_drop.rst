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
``REPACK_WIDTH`` 8 from synthesis (``make -f flow/flow.mk bank-finish
FLOW_CORES=8``). A first run on the RTL before the line register reached
detailed routing after its tree at -90.6 ps of setup, at ``victim_data``
against the capped victim budget, and -64.7 ps of hold at the data SRAMs'
``wd_in``, which hold repair did not change; it was stopped when the line
register came in. Run 62 placed at -99.0 ps (TNS -35.8 ns) and 56%
utilization against the outline's 53%, and read -67.5 ps after the repair
of its global route, at 60%. Its worst endpoints are the new line register
(``install_line``) against the line group's budget and ``victim_data``
against the capped victim budget, both set from run 49's flat timing before
the partition outputs were registered and before the line register existed.
Detailed routing took 47 minutes (19.8 GB) and ended with no violation.
The flow's final report reads -81.1 ps of setup at SS (TNS -21.6 ns) and
-26.4 ps of hold, from ``line_data[27]`` into ``install_line[27]`` and at
``u_store/victim_data``, the same two budget groups. Its timing ECO and
views were not run.

Top, flow run 64
----------------

Run 64 took the top of this RTL to its clock tree (``make -f flow/flow.mk
mie-cts FLOW_CORES=4``, 52 minutes) with the designed tree and the bank and
MAC views of runs 52 and 29, whose ports are those of this RTL. It placed at
-43.5 ps with ideal clocks (TNS -0.69 ns), within the placement target of
-56 ps, against -177.9 ps on run 60 before the sequencer's last retiming and
-284.4 ps on run 55. After the tree and its repair the flow reads -101.5 ps
of setup and +1.36 ps of hold. The clock budget landed every branch within
-9.5 to +11.0 ps of its target.

The flat check after the tree, before routing (top wires estimated from
placement, the routed netlists and SPEF of bank run 52 and MAC run 29;
``own-views-mie`` with ``OWN_VIEW_STAGE=4_cts``, then
``flat-timing-func-slow``, ``flat-timing-func-fast`` and ``clock-latency``):

==========================  ==========  ==========
Figure                      SS          FF
==========================  ==========  ==========
insertion (at most 595 ps)  585.2 ps    409.6 ps
skew (at most 100 ps)       73.2 ps     83.8 ps
flat setup, func            -343.4 ps   +75.2 ps
flat hold, func             +7.6 ps     +0.1 ps
==========================  ==========  ==========

The top's global route on run 64's tree (``flow-steps`` with
``5_1_grt``) ended with no overflow on any layer (24.9% of the tracks used,
1.47 m of wire, 11 minutes), where run 49 needed 60 congestion iterations and
left 2,509 tracks over. The repair after it is hold only at the top
(``KOALA_CTS_HOLD_ONLY``), so setup stays at the tree's figure; the hold
repair had brought the hold TNS from about -5 ns to -0.08 ns, with
``u_fill_station/line_data[53]`` at -19.6 ps, when it was stopped with the
session.

The setup miss at SS is the line bus from ``u_fill_station/line_data`` into
the data SRAMs of run 52's bank, which has no line register; with the bank
of this RTL the same wires end on the bank's input flops. The shift mode and
the routed top were not checked.
