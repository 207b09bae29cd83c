Netlist simulation of the update loop
=====================================

The mutant analysis simulates the top bench on the RTL as Yosys reads it
(``read_slang``, ``proc``, ``flatten``, the usual clean-up, ``pmuxtree``,
``bwmuxmap``, ``write_verilog``) in Verilator. With no mutant on, 11 of the
12 runs failed there while the RTL passed all twelve, and ``koala_bank`` alone
failed 8 of its 11 unit tests on the same reading. The first miss was a
verify after an update that returned the old counter:

.. code-block:: text

   ERROR at 981.228 ns: verify of 080000381 (ID 35) returns counter
   0000000000000000, expected 0000000000000001

The Yosys reading is correct. Verilator evaluates one construct in it wrongly,
and three statements of ``koala_minor_update`` produced that construct. They
are now written so that Yosys does not emit it.

Bisection
---------

The bank was read with ``--keep-hierarchy`` and each module's reading was
compiled in turn with the RTL of all the others:

=========================  ============
Module read by Yosys       Bank tests
=========================  ============
none (RTL)                 11 of 11
``koala_bank``             11 of 11
``koala_bank_lookup``      11 of 11
``koala_bank_holds``       11 of 11
``koala_bank_store``       11 of 11
``koala_repack``           11 of 11
``koala_minor_update``     3 of 11
all (flat reading)         3 of 11
=========================  ============

The failure of ``koala_minor_update`` alone matched the flat reading error
for error. Its RTL and its reading were then run side by side in the bank with
the same inputs, and the first difference was ``next_field`` in cycle 32,
followed by ``last_group``. Both come from variable part-select writes:

.. code-block:: systemverilog

   next_group[3*member +: 3] = next_minor[2:0];
   next_group[8 + 2*member +: 2] = deltas[member] + 2'd1;
   next_field[24*group_index +: 24] = next_group;

``read_slang`` turns each into a ``$bwmux`` of the old value with a ``$shiftx``
of the new part by minus the offset, and ``write_verilog`` prints that
``$shiftx`` as an indexed part-select with a negative base that lies partly
outside its operand:

.. code-block:: text

   assign _1873_ = - _1869_;
   wire [2:0] _7302_ = next_minor[2:0];
   assign _1874_ = _7302_[$signed(_1873_) +: 24];

   %Warning-SELRANGE: koala_bank_yosys.v:11558:27: Extracting 24 bits from only 3 bit number

IEEE 1800 reads the in-range bits of such a select and gives x for the rest,
which the mask then drops. Verilator 5.046 returns wrong in-range bits, so the
new minor or group was lost and the register kept the old count. This matches
the partly out-of-range part-select limitation that is open as Verilator
issue 1027. Rewriting any one or two of the three statements left failures (3 to 7 of 11
passing), and only all three together passed. The other indexed selects left
in the reading are reads with a nonnegative base inside the operand, which
Verilator evaluates correctly.

Minimal case
------------

A module that only does ``group = '0; group[3*member +: 3] = value;`` shows
it. Read with ``read_slang --top field_write --single-unit``, ``proc`` and
``write_verilog -noattr``, and compared with its RTL over all 64 inputs:

=========================  =============================
Simulator                  Inputs where the two differ
=========================  =============================
Verilator 5.046            49 of 64
Icarus Verilog             0 of 64
Yosys ``eval``             none in the cases tried
=========================  =============================

The select alone, a 3-bit value ``3'b101`` read at base -3 and 24 bits wide,
gives ``...000010`` in Verilator and ``...x101xxx`` in Icarus.

Fix
---

The three writes now go through loops with constant offsets and a compare of
the loop index with ``member`` or ``group_index``, so the reading has no
shift. A Yosys equivalence check (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``) proved all 1,732 equivalence points between the old and new
module, so the behaviour and the registers are unchanged. In a generic gate
mapping (``synth -flatten``, ``abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX``) the
module went from 9,076 to 8,563 cells and its longest path from 31 to 27
gates, so the rewrite costs no timing.

Two messages from the report are unrelated. ``wreduce`` removes the top bit
of ``s6_correction`` because it is assigned a single bit. Verilator warns
MULTIDRIVEN on ``line_field`` and ``line_head`` of ``koala_bank_store``,
whose elements are written from the two per-register gated clocks of a
generate loop, and the RTL and the reading agree there.

You can run the bank testbench on the reading with
``tests/bank/run_netlist.sh``, which uses the commands of the mutant
analysis.

Results
-------

=======================================  ============  ============
Check                                    Before        After
=======================================  ============  ============
bank RTL, ``tests/bank/run.sh``          11 of 11      11 of 11
bank reading, Verilator                  3 of 11       11 of 11
top bench, RTL                           12 of 12      12 of 12
top bench, reading                       1 of 12       12 of 12
mutant baseline (12 runs, twice)         fails         passes
mutants caught, all                      not drawn     17 of 30
mutants caught, control logic            not drawn     12 of 20
=======================================  ============  ============

The top rows were run by hand on one copy of the working RTL, with the
bench options of the mutant analysis (``--x-initial unique``, the kit's
clock-gate cell as a latch). The committed top RTL with the new
``koala_minor_update`` also passes all twelve runs on its reading. The top's
reading has no other indexed select with a negative base. The mutant rows
come from ``signoff run signoff/koala_mie.early.toml --only mutants``, which
took 29 minutes.

Not checked
-----------

The mutant analysis now reaches its draw and misses both bars (26 of 30 and
14 of 20), so the benches must catch more. Its survivors are listed in the
analysis's own table and are not part of this record. The gate-level
simulations were not run. A synthesized netlist holds no part-selects, so
this construct cannot appear there, but no gate-level result was produced
for this record.
