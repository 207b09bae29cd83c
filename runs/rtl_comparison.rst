RTL comparison of the top
=========================

The top's sign-off on flow run 49 (commit eba2462) failed its ``rtl`` check:

.. code-block:: text

   registers  fail  4666 of 7972 registers' next states differ from the RTL
   macros     fail  44 of 3153 macro inputs differ from the RTL: u_mac/rst_n,
                    u_bank3/req_id[0], ...
   86 registers of the RTL have no partner: u_sequencer.victim_parked[1], ...
   82 registers of the final netlist have no partner: u_axi_regs._7750_, ...

Outputs (697 of 697), clocks and resets all proved equal, and the ``equiv``
check between the synthesized and the final netlist passed. The layout was
not older than the RTL: no RTL file changed between commit e5d977e, from
which run 49 was synthesized, and commit eba2462.

Cause
-----

The registers without a partner are the same names on both sides in most
cases (``u_fill_station.fetch_credits``, ``u_sequencer.retry_timer``,
``u_sequencer.u_init.state``, ``u_sequencer.u_overflow.child``), and some
have a different width, such as ``u_init.state`` with 3 bits in the RTL and 6
in the netlist. Both Yosys runs recode state machines. The flow's synthesis
runs ``synth -run :fine`` without options before it flattens, and a Yosys
reading of the RTL with the passes of the check's optimised reading
(``synth -run coarse:fine`` after flattening) reports:

.. code-block:: text

   Found FSM state register koala_mie.u_sequencer.mac_pass_q.
   Found FSM state register koala_mie.u_sequencer.fetch_state.
   Found FSM state register koala_mie.u_sequencer.u_init.state.
   Found FSM state register koala_mie.u_sequencer.u_overflow.child.
   Found FSM state register koala_mie.u_sequencer.u_overflow.release_entry.

A register recoded on one side has no partner on the other, and every
register whose next state reads it can then be proved only on random runs
from unrelated start values. Test logic was not the cause: scan is held off
by ``[[inserted]]``, and the key registers' clear in test mode is in the RTL.

Fix
---

The five registers carry ``(* fsm_encoding = "none" *)``, so neither the
flow's synthesis nor a reading of the RTL recodes them. The same reading of
the RTL then finds no state machine. The check has not been run again, since
no top has been routed on the new RTL; it is the next top sign-off that
shows whether the registers and the 44 partition inputs now match, and the
``koala_mie:rtl`` row of ``signoff/pending`` stays until then.
