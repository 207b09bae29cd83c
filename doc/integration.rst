Koala-MIE integration notes
===========================

Koala-MIE is a hard block, one for each DDR5 channel, built in ASAP7 for a
900 MHz core clock. Its west edge faces the channel's encryption engine and
the register bus, and its east edge faces the channel's memory side. The block
is a rectangle about 1.3 times as tall as it is wide, with the long edges on
the west and east. It has 180 pins on the west edge, gathered at the middle of
the edge, and 1,170 pins spread along the east edge. The ports, registers and
their behaviour are given in the document Koala-MIE interface.

Levels and views
----------------

The block is built from three levels. The top contains the request router, the
sequencer, the fill and writeback stations, the response merge, the register
slave and the reset synchronizers, and it places the partitions as hardened
blocks.

.. list-table::
   :header-rows: 1
   :widths: 16 22 42 20

   * - Level
     - Instances
     - Contents
     - Routing layers
   * - ``koala_mie``
     - top
     - router, sequencer, stations, response merge, AXI4-Lite slave
     - M1 to M7
   * - ``koala_bank``
     - ``u_bank0`` to ``u_bank3``
     - node cache (four ``fakeram7_64x28`` tag and four ``fakeram_256x128``
       data SRAMs), format decode, minor update, repack
     - M1 to M6
   * - ``koala_mac``
     - ``u_mac``
     - GF(2^64) hash and PRINCE
     - M1 to M6

M8 and M9 carry only the power mesh. ``make views`` builds the hand-off views
of each level from its routed database.

=========  ===============================================================
View       Content
=========  ===============================================================
GDS        layout
LEF        abstract with the outline, pins and routing blockages
Liberty    timing model, one for the slow corner (SS, 0.63 V, 100 C) and
           one for the fast corner (FF, 0.77 V, 0 C)
netlist    routed gate-level Verilog, scan chains included
SPEF       extracted parasitics, one for each corner
SDC        constraints, one for each mode (``func`` and ``shift``)
=========  ===============================================================

The SRAM macros have a single typical timing view, which is used at both
corners. Figures that rest on an SRAM arc are therefore estimates. Setup is
signed off at the slow corner and hold at both, flat across the levels, with
5% on-chip variation, 33 ps setup and 8 ps hold uncertainty. With the views you
also receive each level's database, the partition port budgets, and the flat
run's insertion delay and skew report for each partition and each SRAM group.

Clocks
------

==============  ===========  ===============================================
Pin             Period       Domain
==============  ===========  ===============================================
``clk``         1.111 ns     core, every unit but the register slave
``axi_clk``     2.222 ns     register slave and its registers
==============  ===========  ===============================================

You must derive ``axi_clk`` from the same source as ``clk``, divided by two in
the SoC's clock controller, and balance the two at the block's pins so that
their rising edges coincide every other core cycle. No synchronizer sits
between the domains, and paths between them are timed as synchronous. Any skew
between the two pins therefore comes out of the clock uncertainty.

Inside the block, the core clock reaches every flop and SRAM clock pin with at
most 595 ps of insertion delay and at most 100 ps of skew, across the top and
the partitions together. The flat run's clock report gives the measured
figures. The clocks in shift mode are given under Scan.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the register domain. Both are
active low, asserted asynchronously and released through a two-stage
synchronizer inside the block. Every other flop has a synchronous reset, so
both clocks must run while a reset is asserted.

=============  ======================  ========================================
Reset          Minimum length          Drive it from
=============  ======================  ========================================
``rst_n``      16 ``clk`` cycles       the reset of the channel's core domain
``axi_rst_n``  8 ``axi_clk`` cycles    the reset of the register bus port
=============  ======================  ========================================

``rst_n`` must also reset the east partner, so that the memory side's queues
and credit counters reset with the engine and nothing is in flight on the east
ports when the reset ends. A read return carries no tag. A memory side that
kept old fetches or credits across a core reset would therefore pair its lines
with the wrong fetches. A core reset also clears the keys and ends the
protected contents. Software must then wait for ``STATUS.CORE_RESET`` to read
0, write both keys, set the region and tree base if they changed, and give
``INIT``.

``axi_rst_n`` can be asserted alone. It ends register access and clears the
region and tree base registers, while the engine goes on with its own copy.
AXI expects the master and the slave of one interface to be reset together, so
reset the interconnect port that drives ``s_axi_*`` with it.

Memory side
-----------

The memory side serves the engine's fetch, read-return and writeback ports and
must keep these rules:

* Reset its credit counters with ``rst_n``. The engine starts with 4 fetch and
  4 writeback credits, and the memory side starts with no read-return credit
  until the engine grants one on ``fill_credit``.
* Return a fetch or writeback credit only for a transfer that it has taken,
  and send a read return only while it holds a read-return credit.
* Return lines in the order of their fetches.
* Answer a fetch that follows a writeback of the same address with the
  written line.
* Complete every channel write of a protected line whose counter the engine
  has returned before it serves a later fetch of that line by the engine.

The engine fetches and writes tree nodes at their node line addresses. During
the overflow of a leaf node it also fetches protected lines of that leaf and
writes them back with a new MAC and with bits [511:64] unchanged. Treat these
as ordinary reads and writes of the lines.

Protected lines
---------------

Every protected line carries this engine's MAC in bits [63:0]. It is computed
as the specification's section MAC gives it, over line bits [511:64], the
line's own address and the counter that the engine returned for the line's
latest update, under the ``k_hash`` and ``k_cipher`` that software wrote into
this engine. The channel computes the MAC when it writes a protected line and
checks it when it reads one. ``INIT`` writes only the tree nodes. A
protected line therefore has no valid MAC until the channel writes it, and a
read before that fails its check.

A leaf overflow changes the counter of every other line of the leaf to
``{major + 1, 0}``, and the engine rewrites only the MACs of those lines. Note
that the specification does not yet define how the encryption engine learns of
these new counters (finding DR-22 of the design review). A channel that
encrypts under the counter must treat this as open.

Scan
----

=======  ===========  =============  ==============================
Mode     ``scan_en``  ``test_mode``  Clocks
=======  ===========  =============  ==============================
func     0            0              900 MHz and 450 MHz
shift    1            1              200 MHz on both pins
=======  ===========  =============  ==============================

All flops are on the 9 chains. Chains 0 to 7 (``scan_in[7:0]`` to
``scan_out[7:0]``) hold the core domain, and each runs through the top's
segment, then ``u_bank0`` to ``u_bank3``, then ``u_mac``. Chain 8 holds the
register domain on ``axi_clk``. Each clock gate is a ``koala_clock_gate`` with
``scan_en`` as its test enable, and all gates are open while you shift. With
``test_mode`` at 1 the reset synchronizers are bypassed, and the tester controls
``rst_n`` and ``axi_rst_n`` directly.

Note that the key flops are on the core chains and nothing clears them when
``test_mode`` rises, so shifting a running part unloads its keys (finding DR-28
of the design review, still open). Assert ``rst_n`` in functional mode before
you enter shift mode on a part that holds keys.

Power
-----

The block has one supply domain, with the supply pins ``VDD`` and ``VSS`` on
M9. Each partition has its own grid up to M6, with its supply pins on M6. The
top joins them with M7 straps under a mesh on M8 and M9. The IR analysis
assumes that the SoC feeds M9 from a bump array with one ``VDD`` and one
``VSS`` bump every 40 um in each direction. If your bump pitch is coarser, the
static drop must be analysed again.

The static IR drop is at most 3% of the supply on each rail. The drops of the
two levels add, and the limit is shared out as 2% for the top and 1% inside a
partition. The analysis takes all SRAMs as active.

=====================  =====  ========  =======
SRAM                   Count  Each      Total
=====================  =====  ========  =======
``fakeram_256x128``    16     4 mW      64 mW
``fakeram7_64x28``     16     1 mW      16 mW
=====================  =====  ========  =======

The logic's power comes from the activity of the sustained workload run of
the testbench.

Port budgets
------------

The top is timed with the input and output delays below, relative to the
clock of each interface at the block's pins. An input delay is the part of the
period that your logic uses before the pin, and an output delay is the part
that your logic needs after it. The minimum delays are 0 for hold. Each input
is driven by a ``BUFx2_ASAP7_75t_R`` and each output sees 5 fF. The figures
are the limits in ``signoff/koala_mie.limits.toml``.

==============  ===============  ===========  ============  =============
Interface       Ports            Clock        Input delay   Output delay
==============  ===============  ===========  ============  =============
request         ``req_*``        ``clk``      500 ps        500 ps
registers       ``s_axi_*``      ``axi_clk``  1.1 ns        1.1 ns
counter         ``ctr_*``        ``clk``                    390 ps
fetch           ``fetch_*``      ``clk``      390 ps        390 ps
read return     ``fill_*``       ``clk``      390 ps        390 ps
writeback       ``wb_*``         ``clk``      390 ps        390 ps
scan            ``scan_*``       shift        2.0 ns        2.0 ns
==============  ===============  ===========  ============  =============
