Partition boundaries, REPACK_WIDTH 8 and keys off the chains
=============================================================

Flow run 49 missed setup by 292 ps at SS on paths that started at
``u_bank2/victim_valid``, spent 446 ps inside the bank's abstract and then
fanned out at the top to the writeback station's 512-bit merge and to the
enables of its line clock gates (899 endpoints), and on the bank responses
into the sequencer's response registers. Hold missed by 18 ps at FF from
``u_axi_regs/key_hash`` into ``u_mac``. The RTL was changed as the plan's
corrections at RTL freeze ask for the partition boundaries, and three short
runs checked the levels that the change rebuilds. No level of the new RTL
has been routed yet.

RTL change
----------

The top registers each bank's ``rsp_*``, ``victim_valid``, ``victim_kind``,
``victim_set``, ``victim_tag`` and ``seq_done_*``, and each MAC output, once
before anything at the top uses it. The response merge takes the registered
responses straight into the east output register, so the hit latency stays
at 10 cycles. The sequencer and the writeback station see every bank
response, victim and MAC result one cycle later than before.

=======================================  ========  =====  ========================
Count                                    Before    After  Where
=======================================  ========  =====  ========================
hit latency (cycles)                     10        10     bench figure
bank response at the sequencer (cycle)   8         9      top register
MAC result to the sequencer (cycles)     17        18     top register
MAC credit to the sequencer (cycles)     10        11     top register
router direct completion stages          7         8      ``DIRECT_STAGES``
overflow token hold (cycles)             10        11     ``TOKEN_HOLD``
queue entries kept for answers           11        12     ``QUEUE_WINDOW``
bank victims at least apart (cycles)     2         3      bank ``victim_conflict``
format transition block (cycles)         12        20     ``REPACK_WIDTH`` 8
=======================================  ========  =====  ========================

``victim_data`` is not registered at the top. The bank holds it until its
next victim and now refuses an overflow copy within two cycles of another
victim, so the station still reads it in the cycle after the registered
``victim_valid``. The fill buffers' gates open on the buffer that the next
read return goes to, so no gate enable at the top depends on ``fill_valid``.
``make gate-enables`` traces every one of the top's 50 gate enables back to
registers, where before this change 9 began at partition outputs and 2 at
``fill_valid``.

The key path into ``u_mac`` now starts at a top register at the boundary
(``mac_key_hash``, ``mac_key_cipher``). That register is one of the key
registers that clear in test and stay off the chains (``runs/scan_keys.rst``).

Runs
----

Run 53 synthesized the bank at ``REPACK_WIDTH`` 8 with
``make -f flow/flow.mk bank-synth FLOW_CORES=3``. It has 43,927 cells
against 47,115 at 16 (flow run 44), and the repack unit 5,681 against 8,597.
The synthesized area is 10,744 um2 against 11,060 um2, which puts the bank
near 51% of its fixed core, within the few percent of 53% that the outline
allows.

Run 54 took the MAC partition through synthesis, floorplan and the first
global placement, where the chains are stitched. The scan swap kept its two
key registers off the chains:

.. code-block:: text

   [INFO FLW-0902] Replaced 1839 flops with scan flops.
   [INFO FLW-0904] Kept 192 key flops off the scan chains.

The MAC synthesized to 20,946 cells, 549 more than the 20,397 of flow run 29,
for the clear of its key registers, and its 8 chains hold 229 or 230 flops.

Run 55 took the top the same way, with the partition views of flow runs 52
and 29 copied into its build folder, since the partitions' ports did not
change. It synthesized to 48,420 cells against 46,203 for flow run 49, for
the boundary registers and the clears. The scan swap kept 416 key flops off
the chains and replaced 8,488, against 8,016 scan flops before. The top's
own segment of each core chain holds 1,040 or 1,041 flops, and the AXI chain
161, which were 193 before the write data register left it.

.. code-block:: text

   [INFO FLW-0902] Replaced 8488 flops with scan flops.
   [INFO FLW-0904] Kept 416 key flops off the scan chains.

Run 55 then went on to detailed placement (``make -f flow/flow.mk
mie-place FLOW_CORES=3``), with ideal clocks and wires estimated from
placement. No violating path starts at a partition output or at one of the
new boundary registers any more, but the sequencer's own paths got worse:

.. code-block:: text

   detailed place report_wns
   wns max -284.44
   Startpoint: u_sequencer/node[503]$_SDFF_PN0_
   Endpoint: u_sequencer/walk_retry[0]$_SDFF_PN0_

========================  ===========  ===========
Figure at 3_5             Flow run 49  Flow run 55
========================  ===========  ===========
WNS                       -38.8 ps     -284.4 ps
TNS                       -0.89 ns     -21.08 ns
violating endpoints       --           344
========================  ===========  ===========

Of the 344 violating endpoints (``report_checks -format summary`` on
``3_place.odb``), 330 start at the sequencer's node table and 11 at its
registered choice, 2 are line bus bits of ``u_fill_station`` and 1 is a scan
input. The sequencer synthesized to nearly the same size as on run 49
(20,241 cells against 20,209), and the worst path of both runs is the same
one, from ``u_sequencer/node`` to ``walk_retry``, 50 gates long, so the placement rather than the logic moved it. The top's own logic
gained about 2,400 cells, which the placer now has to fit into the band with
the sequencer. This is the sequencer's timing, which the deadlock work
changes as well, and it was not pursued here.

What was not run
----------------

No clock tree or routing was run on the new RTL, so the top's setup and hold
with real clocks and parasitics are not measured, and the bank was not placed
at ``REPACK_WIDTH`` 8.
