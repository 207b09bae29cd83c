Koala-MIE integration notes
===========================

Koala-MIE is a hard block, one for each DDR5 channel, built in ASAP7 for a
900 MHz core clock. The channel's encryption engine sends its requests to the
west edge, where software also reaches the registers. The east edge returns
the verified counters to the encryption engine and carries the node traffic
to and from the channel's memory side. The block is a rectangle of 347.44 by
454.41 um, about 1.3 times as tall as it is wide, with the long edges on the
west and east (*Koala-MIE specification*, section *Floorplan*). It has 180
pins on the west edge, gathered at the middle of the edge, and 1,300 pins
spread along the east edge. The ports, registers and their behaviour are
given in *Koala-MIE interface*.

Levels
------

The block is built from three levels. The top contains the request router, the
sequencer, the fill and writeback stations, the response merge, the register
slave and the reset synchronizers, and it places the partitions as hardened
blocks. M8 and M9 carry only the power mesh.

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

Pins
----

The top's pins stand on its west and east edges, and the north and south
edges have none. On the west edge the pins sit in the two lanes of the band
beside the MAC slab, above and below it. ``flow/koala_mie/pins.tcl`` places
them by group.

West edge, from north to south:

.. list-table::
   :header-rows: 1
   :widths: 16 68 16

   * - Place
     - Ports
     - Pins
   * - north lane
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
       ``scan_out[8:0]``, ``req_valid``, ``req_ready``, ``req_addr[32:0]``,
       ``req_update``, ``req_id[7:0]``
     - 65
   * - above the slab
     - ``clk`` alone, 1 to 4 um above the MAC slab (251.1 um from the south
       edge in flow run 56)
     - 1
   * - south lane
     - ``axi_clk``, ``axi_rst_n``, ``s_axi_*``
     - 114

East edge, spread along the whole edge:

.. list-table::
   :header-rows: 1
   :widths: 16 68 16

   * - Interface
     - Ports
     - Pins
   * - counter
     - ``ctr_valid``, ``ctr_value[63:0]``, ``ctr_id[7:0]``, ``ctr_fail``
     - 74
   * - fetch
     - ``fetch_valid``, ``fetch_addr[32:0]``, ``fetch_credit``
     - 35
   * - read return
     - ``fill_valid``, ``fill_data[511:0]``, ``fill_reencrypt``,
       ``fill_credit``
     - 515
   * - writeback
     - ``wb_valid``, ``wb_addr[32:0]``, ``wb_data[511:0]``,
       ``wb_reencrypt``, ``wb_old_counter[63:0]``, ``wb_new_counter[63:0]``,
       ``wb_credit``
     - 676

The partitions' pins face the band. Each edge below is given in the
partition's own frame, before the top mirrors it.

.. list-table::
   :header-rows: 1
   :widths: 14 10 60 16

   * - Partition
     - Edge
     - Ports
     - Pins
   * - ``koala_bank``
     - south
     - ``clk`` alone, at 136 to 141 um from the west end, so that all four
       clock pins meet at the seam between the bank columns
     - 1
   * - ``koala_bank``
     - south
     - every other port, at 0 to 135 um
     - 1,273
   * - ``koala_mac``
     - north
     - ``line_data[511:0]``, from the north lane
     - 512
   * - ``koala_mac``
     - west
     - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``, ``key_*``,
       ``mac_in_*`` and ``mac_out_*``, which face east in the top
     - 387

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
between the domains, and the paths between them are timed as synchronous, so
any skew between the two pins comes out of the clock uncertainty (33 ps for
setup and 8 ps for hold). In shift mode the tester drives both pins at 5.0 ns
with aligned edges.

The block is timed with each clock pin driven by a ``BUFx2_ASAP7_75t_R``, as
the constraints' ``set_driving_cell`` and the sign-off settings give it. The
``clk`` pin drives the first ``BUFx24_ASAP7_75t_L`` of the trunk, which is
placed at the pin, and ``axi_clk`` drives its own tree. Your clock must reach
each pin with an edge no slower than that buffer gives into the pin's load,
and within the kit's limit of 320 ps at SS. A slower edge adds delay to every
sink and moves the insertion delay that the clock budget below was built for.

Inside the block, the core clock must reach every flop and SRAM clock pin with
at most 595 ps of insertion delay and at most 100 ps of skew, across the top
and the partitions together. The flat check of flow run 86 (release 1.0)
measured the following, as late arrivals from the clock pin with 5% derating:

========================  =======  ======  =======  =======  ======  =======
Clock                     SS mean  SS max  SS skew  FF mean  FF max  FF skew
========================  =======  ======  =======  =======  ======  =======
``clk``, 33,885 sinks     523.3    569.6   76.5     347.1    391.5   76.4
``axi_clk``, 195 sinks    510.5    515.6   7.8      295.3    300.3   8.0
========================  =======  ======  =======  =======  ======  =======

All figures are in ps. The top's port budgets count from the mean arrival
of each clock at the block's registers (see *Port budgets*). The same table for each partition instance,
each bank's tag and data SRAMs and each unit of the top is the run record
*Clock insertion delay and skew by group* of flow run 86, which ``make
clock-latency`` writes (see *Own sign-off checks*).

The top's tree is laid out by the flow's own scripts rather than left to
stock clock tree synthesis. A trunk runs from the ``clk`` pin, which stands
just above the MAC slab, to a hub at the middle of the band beside the MAC
partition's clock pin. From the hub, one branch goes to each seam between two
banks, where one buffer drives both banks' clock pins, one goes to the MAC
partition's clock pin, and one goes to each 50 um square of the top's own
logic. Each square's branch feeds the taps in it. There is one tap for the
ungated port registers of each interface, which are first gathered to their
median, one for each clock gate, and one for the other registers of the
square. The tree builder then builds only the nets below the taps. After it,
every branch is padded with buffers so that the top's registers arrive
together and each partition's pin arrives early by the partition's own
insertion delay, as the clock budget below gives.

Clock budget
~~~~~~~~~~~~

Each partition's insertion delay is measured on its own routed database when
its views are written (``flow/scripts/abstract.tcl``, run by ``make -f
flow/flow.mk bank-abstract`` and ``mac-abstract``). It runs from the
partition's clock pin to every flop and SRAM clock pin, with extracted wires
and without derating, and it is written beside the timing views as
``<level>_<corner>.insertion``. The figures below come from bank flow run 52
and MAC flow run 29.

==============================  ======  ========  ========  ========  ========
Sinks                           Count   SS min    SS max    FF min    FF max
==============================  ======  ========  ========  ========  ========
bank flops                      5,073   246.3     313.6     159.4     224.4
bank tag SRAMs                  4       273.4     280.0     184.4     191.9
bank data SRAMs                 4       272.9     298.1     191.8     213.1
MAC flops                       2,031   240.1     273.2     148.8     181.9
==============================  ======  ========  ========  ========  ========

All figures are in ps. A bank's own sinks span 67.3 ps at SS, which leaves
the top 32.7 ps of the 100 ps for its own spread and the error of each
branch. The views of the bank of flow run 72 and the MAC of flow run 71, to
which the top of flow run 77 was balanced, read a minimum of 240.3 ps and a
mean of 266.9 ps over all sinks for the bank and 250.5 ps and 269.6 ps for
the MAC at SS (run record *Top routed on the drop's RTL*).

``flow/koala_mie/clock_budget.tcl`` sets one target for the mean arrival of
the top's own registers, and aims each partition's pin at that target less
the middle of the partition's span at SS. A bank's pin must therefore arrive
280.0 ps before the target and the MAC partition's pin 256.7 ps before it.
Since flow run 77 the MAC partition's pin is aimed 12 ps earlier still
(``KOALA_CLOCK_ALLOWANCE``), because on extracted wires its branch arrived
34 ps after its budget and its flops reached 610.2 ps at SS in the flat
timing of flow run 74. The target is the latest arrival that any branch
reaches without pads, so that no branch has to be made faster. The other
register clock of the top, ``axi_clk``, is held to the same target, because
its paths to the core domain are timed as synchronous.

The arrivals are those of the slow corner with 5% derating, on the wires
estimated from placement, so the budget holds at the slow corner only. At FF
a bank's span is centered 191.9 ps after its pin and the MAC's 165.4 ps after
it, and the flat figures at FF are checked on their own.

In flow run 59 the target was 527.8 ps, set by the bank branches, which need
no pad. The branches landed as below, from the budget script's report in the
tree step's log. In flow run 77 the target was 524.9 ps (run record *Top nets
kept off the MAC slab*).

=============================  ============  ==========  ================  =====
Branch                         Sinks         Budget      Arrival           Pads
=============================  ============  ==========  ================  =====
bank pins, two seams           2 pins each   247.9       246.9 and 247.9   0
MAC partition pin              1 pin         271.2       276.2             3
``req`` port registers         87            527.8       518.9             8
``ctr`` port registers         74            527.8       520.2             6
``fill`` port registers        9             527.8       538.4             9
``fetch`` port registers       4             527.8       535.3             9
``wb`` port registers          4             527.8       537.5             9
``rst`` port registers         3             527.8       528.6             12
50 clock gates                 29 to 550     527.8       517.3 to 538.1    355
9 squares of other registers   2,309         527.8       521.1 to 533.7    70
``axi_clk`` tree               195           527.8       528.9             14
=============================  ============  ==========  ================  =====

Arrivals are in ps. A gate's sinks are the registers behind it, and its
arrival is their mean. The port registers behind a gate, such as the fill
station's line registers, belong to that gate's tree. The flat figures of
this run are in the run record *Top clock tree by design*.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the register domain. Both
are active low, asserted asynchronously and released through a two-stage
synchronizer inside the block. Every other flop has a synchronous reset, so
both clocks must run while a reset is asserted. What each reset clears and
keeps is given in *Koala-MIE interface*, section *Resets*.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 48

   * - Reset
     - Minimum length
     - Drive it from
     - Asserted alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the reset of the channel's core domain
     - Ends the protected contents (cache, keys, ``ENABLED``), and requests
       accepted before it do not complete. ``req_ready`` is 0 and no east
       output is valid, while the register slave still answers.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - the reset of the register bus port
     - Ends register access and clears the region and tree base registers.
       The keys and their valid flags stay, and the engine goes on serving
       requests with its own copy.

While a domain is in reset, none of its ports accepts a transfer. A request
or an AXI transfer offered in the first cycle after the release waits for its
ready signal. When both resets are asserted together, each clears its own
domain.

``rst_n`` must also reset the east partner, so that the memory side's queues
and credit counters reset with the engine and nothing is in flight on the east
ports when the reset ends. The memory side also drops any hand-off that it
holds and sends no re-encryption return after the reset. A read return carries
no tag, so a memory side that kept old fetches or credits across a core reset
would pair its lines with the wrong fetches.

After a core reset, software must wait for ``STATUS.CORE_RESET`` to read 0,
write both keys, set the region and tree base if they changed, and give
``INIT``. Until ``INIT`` ends, every request completes with ``ctr_fail``.

AXI expects the master and the slave of one interface to be reset together, so
reset the interconnect port that drives ``s_axi_*`` with ``axi_rst_n``.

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
  has returned before it serves a later fetch of that line by the engine, and
  without waiting for a completion, a fetch return or a read-return credit.

The engine fetches and writes tree nodes at their node line addresses. During
the overflow of a leaf node it also fetches protected lines of that leaf and
writes them back with a new MAC, as the leaf overflow exchange below
describes.

Protected lines
---------------

Every protected line carries this engine's MAC in bits [63:0]. The MAC is
computed as *Koala-MIE specification*, section *MAC*, gives it, over line bits
[511:64], the line's own address and the counter that the engine returned for
the line's latest update, under the ``k_hash`` and ``k_cipher`` that software
wrote into this engine. The channel computes the MAC when it writes a
protected line and checks it when it reads one. ``INIT`` writes only the tree
nodes, so a protected line has no valid MAC until the channel writes it, and a
read before that fails its check.

Leaf overflow exchange
----------------------

A leaf overflow changes the counter of every other line of the leaf to
``{major + 1, 0}``. The channel has encrypted those lines under their old
counters, so it must re-encrypt each of them before the engine writes the
line back with its MAC under the new counter. An overflow of a node above the
leaves changes no encrypted data and uses no hand-off. *Koala-MIE interface*,
section *Memory ports*, subsection *Leaf overflow exchange*, specifies the
exchange, the rules that the channel and the memory side must keep in it, its
outcome where it meets other traffic on one line, and its duration.

The engine takes the leaf's children in slot order. It leaves out the line
whose update overflowed the leaf and every line whose old counter is 0, and
sends each other child through these steps:

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Step
     - Port and signals
     - Credit
   * - fetch
     - ``fetch_*``
     - one fetch credit
   * - fetch return
     - ``fill_*`` with ``fill_reencrypt`` at 0, checked under the old counter
     - one read-return credit
   * - hand-off
     - ``wb_*`` with ``wb_reencrypt`` at 1, with ``wb_old_counter`` and
       ``wb_new_counter``
     - one writeback credit
   * - re-encryption return
     - ``fill_*`` with ``fill_reencrypt`` at 1
     - none
   * - writeback
     - ``wb_*`` with ``wb_reencrypt`` at 0, MAC under the new counter
     - one writeback credit

The memory side never writes a hand-off, returns its writeback credit as soon
as it takes it, and answers every hand-off with exactly one re-encryption
return, in hand-off order, without waiting for a read-return credit. At most
two hand-offs are outstanding. A child that fails its check under the old
counter is neither handed off nor written back. The requests to the leaf
wait until the last child's writeback has been sent.

Power
-----

The block has one supply domain, with the supply pins ``VDD`` and ``VSS`` on
M9. Each partition has its own grid up to M6, with its supply pins on M6. The
top joins them with M7 straps under a mesh on M8 and M9. The M8 and M9 straps
are 2.0 um wide at an 8 um pitch. Over the banks the top's M7 straps stand
twice as dense as elsewhere, because the top routes no signal across a
partition.

The IR analysis assumes that the SoC feeds M9 from a bump array with one
``VDD`` and one ``VSS`` bump every 40 um in each direction, each on a 16 um
square pad that feeds every M9 strap of its net under it, so each pad covers
two straps of its net. If your bump pitch is coarser or your pads are
smaller, the static drop must be analysed again. The bump sources stand in
``signoff/koala_mie.power.toml``, which ``make -f flow/flow.mk
mie-bump-sources`` writes from the routed top with
``flow/scripts/bump_sources.py``. On flow run 49 it found 108 ``VDD`` and 88
``VSS`` bumps, fed at 1,692 and 1,408 points on 43 straps.

The static IR drop must stay within 3% of the supply on each rail. The drops
of the two levels add on the way from a bump to a cell inside a partition, so
the limit is shared as 2% for the top and 1% inside a partition. Each level's
sign-off configuration holds it to its share (``ir_drop_pct`` in
``signoff/koala_mie.limits.toml`` and in the partitions' limits files). The
top's analysis feeds its grid at the bumps and draws each partition's power,
as the partition's own sign-off run gives it, at the partition's M6 supply
pins. A partition's analysis feeds its grid at those pins.

The analysis takes all SRAMs as active, at the power that the bank's sign-off
configuration gives them:

=====================  =====  ========  =======
SRAM                   Count  Each      Total
=====================  =====  ========  =======
``fakeram_256x128``    16     4 mW      64 mW
``fakeram7_64x28``     16     1 mW      16 mW
=====================  =====  ========  =======

The power of the logic comes from the testbench's sustained workload run
(``+test=workload``, the run that measures the hit throughput). Sign-off's
power check simulates that run on the level's final netlist at the 1.111 ns
period, in the ``func`` mode at the typical corner, with its own extracted
parasitics, and its IR check applies the resulting power of every instance.
The table gives the last sign-off run of each level, as ``signoff run
signoff/koala_<level>.toml --record`` wrote it to ``runs/signoff.csv``
(``power_mw``). ``make signoff`` gives the release figures in
``build/signoff/koala_<level>/report.json``.

==============  ==================================  ==============  ========================
Level           Power                               Static IR drop  Run
==============  ==================================  ==============  ========================
``koala_bank``  48.8 mW                             0.65% of 1%     sign-off of flow run 82
``koala_mac``   0.94 mW                             0.24% of 1%     sign-off of flow run 83
``koala_mie``   212.5 mW, the partitions included   1.06% of 2%     sign-off of flow run 86
==============  ==================================  ==============  ========================

The drop is the worse of ``VDD`` and ``VSS`` in each release sign-off run.
The top's 1.06% comes on top of a partition's own share. Scan shift activity is not
analysed, and no current-density check of the via stacks or the SRAM supply
pins has been run (findings R3-6 and R3-7 of the *Design review*).

Port budgets
------------

The top is timed with the input and output delays below. An input delay is
the part of the period that your logic uses before the pin, and an output
delay is the part that your logic needs after it. The minimum delays are 0
for hold. Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output sees
5 fF. The figures are the limits in ``signoff/koala_mie.limits.toml``.

==============  ================  ===========  ============  =============
Interface       Ports             Clock        Input delay   Output delay
==============  ================  ===========  ============  =============
request         ``req_*``         ``clk``      500 ps        500 ps
registers       ``s_axi_*``       ``axi_clk``  1.1 ns        1.1 ns
counter         ``ctr_*``         ``clk``                    390 ps
fetch           ``fetch_*``       ``clk``      390 ps        390 ps
read return     ``fill_*``        ``clk``      390 ps        390 ps
writeback       ``wb_*``          ``clk``      390 ps        390 ps
scan            ``scan_*``        shift        2.0 ns        2.0 ns
==============  ================  ===========  ============  =============

Each delay counts from the mean arrival of its clock at the block's own
registers, not from the clock pin. The constraints take that reference
through the sign-off procedure ``at_mean_arrival``, and the hand-off SDC
names the clock pin of one register near the mean with ``-reference_pin``.
The resets have an input delay of 0 in their own domain, and their paths into
the registers are bounded to 555 ps, half the core period, with no hold
check, because both are asserted asynchronously.

The top's constraints put the cells' 320 ps slew limit on every pin, the
partitions' input pins included, whose Liberty views give none. A slow edge
at a partition pin is therefore seen by the top's own repair and sign-off, and
not only by the flat run.

Partition port budgets
----------------------

Each partition type is closed on its own against one set of port budgets,
which holds for all four bank placements. The budgets were set once, per port
group, from the flat timing of the drop's RTL. That run took the top's clock
tree of flow run 67, with its long nets buffered as global routing will have
them, the banks at the clock tree of flow run 65 and the MAC of flow run 66,
with every wire estimated from placement. The budgets stand in
``flow/koala_bank/koala_bank.sdc`` and ``flow/koala_mac/koala_mac.sdc`` (scan
ports in the ``*_scan.sdc`` files) as percentages of the period, and the
partitions' sign-off configurations hold the constraints to the same figures.

The flat session writes the boundary times of every partition port when you
set ``FLAT_PORTS=1``, and ``scripts/port_budgets.py`` derives the budgets from
the files of both corners::

   FLAT_PORTS=1 make -f scripts/own_checks.mk flat-timing-func-slow flat-timing-func-fast
   python3 scripts/port_budgets.py --period 1111 \
     --slow build/own_checks/flat/ports_func_slow.csv --fast build/own_checks/flat/ports_func_fast.csv

The shift mode's figures come the same way from ``flat-timing-shift-slow``
and ``flat-timing-shift-fast`` with ``--period 5000``. For a run on databases
before routing, write their netlists and estimated parasitics first with
``own-views-<level>`` and ``OWN_VIEW_STAGE``, and pass ``OWN_VIEWS``.

Every figure counts from the partition's mean clock arrival in the flat run,
the reference that ``at_mean_arrival`` gives the partition's own constraints.
An input's share is its latest arrival at the partition's first cells at SS,
and its earliest arrival there at FF. An output's share is the time that the
top needs after the pin. At SS that is the period less the setup uncertainty
and less the required time at the partition's driver, and at FF it is the
hold uncertainty less the hold required time there. The maximum delay of a
group is the largest share of its ports over the four banks at SS, rounded up
to 0.1% of the period, and the minimum delay is the smallest share at FF,
rounded down. The partition gets the rest of the period. Every partition
output is registered at the top before it fans out, so the top's share of an
output group is its wire to that register.

=========  ======  =====  =========  =======================  =========  =========  ===========  ==========
Bank       Ports   Bank   Top at SS  Worst port at SS         Max delay  Top at FF  Min delay    Bank at SS
group              ports  (ps)                                (ps, %)    (ps)       (ps, %)      (ps)
=========  ======  =====  =========  =======================  =========  =========  ===========  ==========
request    input   56     503        ``req_pin``              503, 45.3  21         21, 1.9      401
line       input   512    741        ``line_data[66]``        741, 66.7  6          6, 0.5       441
sequencer  input   1      354        ``seq_overflow_ok``      354, 31.9  44         43, 3.9      280
reset      input   1      884        ``rst_n``                884, 79.6  150        150, 13.5    165
response   output  116    420        ``rsp_counter[57]``      420, 37.8  1          0, 0.0       258
victim     output  541    693        ``victim_data[72]``      693, 62.4  11         10, 0.9      272
sequencer  output  28     305        ``seq_done_tag[20]``     306, 27.5  19         19, 1.7      272
=========  ======  =====  =========  =======================  =========  =========  ===========  ==========

=========  ======  =====  =========  ======================  =========  =========  ===========  ==========
MAC        Ports   MAC    Top at SS  Worst port at SS        Max delay  Top at FF  Min delay    MAC at SS
group              ports  (ps)                               (ps, %)    (ps)       (ps, %)      (ps)
=========  ======  =====  =========  ======================  =========  =========  ===========  ==========
MAC in     input   103    381        ``mac_in_ctx[4]``       381, 34.3  18         18, 1.6      450
line       input   512    629        ``line_data[135]``      629, 56.6  73         72, 6.5      195
key        input   192    132        ``key_cipher[87]``      132, 11.9  -10        -11, -1.0    334
reset      input   1      750        ``rst_n``               751, 67.6  281        281, 25.3    179
MAC in     output  1      197        ``mac_in_credit``       198, 17.8  67         66, 5.9      225
MAC out    output  71     94         ``mac_out_valid``       94, 8.5    4          3, 0.3       220
=========  ======  =====  =========  ======================  =========  =========  ===========  ==========

The last column is the partition's own worst path of the group in the same
run. For an input it runs from the pin to the first flop or SRAM pin with its
setup time and the setup uncertainty, and for an output from the mean clock
arrival to the pin. The banks of run 65 were built against the budgets
before these, whose line minimum of -3.8% put eight hold buffers in front
of every line input register, so their line figure of 441 ps is mostly
those buffers. With the minimum at 0.5% the bank needs none there.

The line group's share is the fill station's line register, its clock
arrival 33 ps after the bank's mean, and about 190 ps of buffered wire
across the band to the far bank. The reset group's share is the top's reset
register and its tree to the five partitions, which leaves each partition
about 190 ps for its own reset tree.

The scan chain ports are budgeted the same way from the flat run in shift
mode, at the 5.0 ns shift period. Bank 0's scan inputs come straight from the
top's ``scan_in`` pins behind their 2.0 ns input budget, which sets the bank's
input figure. Between partitions the chains run from one partition's
``scan_out`` to the next one's ``scan_in`` through the top's wires alone, so
each of those shares holds the other partition's own path, which the shift
period easily covers. ``scan_en`` and ``test_mode`` are constant in each mode
and keep 40% of the period, with a minimum of 5%.

==========  ==========  =========  ================  =========  ===========
Partition   Ports       Top at SS  Max delay         Top at FF  Min delay
                        (ps)       (ps, %)           (ps)       (ps, %)
==========  ==========  =========  ================  =========  ===========
bank        scan_in     2,427      2,430, 48.6       -0.3       -5, -0.1
bank        scan_out    513        515, 10.3         91         90, 1.8
MAC         scan_in     406        410, 8.2          85         80, 1.6
MAC         scan_out    95         95, 1.9           6          5, 0.1
==========  ==========  =========  ================  =========  ===========

An input's share is taken at the partition's first cells, so it holds the
top's wire into the partition. The partition's own session adds the delay of
its model driver (BUFx2) and of its own wire on top, which makes the maximum
budgets a little pessimistic and the minimum budgets a little optimistic by
that delay. The figures rest on wires estimated from placement, before the
top is routed, and the flat run of the routed levels checks them. On the
routed top of flow run 86 with the bank of flow run 82 and the MAC of flow
run 83, the flat run fails setup only on the victim merge path from
``u_bank0`` that the top's own sign-off also reports, by -21.7 ps (an
estimate, as *Flat timing* gives) against sign-off's -16.6 ps (run record
*Release 1.0 build*).

Scan
----

=======  ===========  =============  ==============================
Mode     ``scan_en``  ``test_mode``  Clocks
=======  ===========  =============  ==============================
func     0            0              900 MHz and 450 MHz
shift    1            1              200 MHz on both pins
=======  ===========  =============  ==============================

All flops but the key registers are on the 9 chains. Each partition has 8
chains of its own, and the top joins chain ``k`` of every partition into its
core chain ``k``, in the order in which the RTL connects them from
``scan_in``. The scan ports are timed in shift mode as *Port budgets* gives
them.

=======  ================  =================  ===========  =============================================
Chain    Input             Output             Clock        Segments in shift order
=======  ================  =================  ===========  =============================================
0 to 7   ``scan_in[7:0]``  ``scan_out[7:0]``  ``clk``      ``u_bank0``, ``u_bank1``, ``u_bank2``,
                                                           ``u_bank3``, ``u_mac``, then the top's own flops
8        ``scan_in[8]``    ``scan_out[8]``    ``axi_clk``  the register domain's flops
=======  ================  =================  ===========  =============================================

The last runs that counted them give the lengths below. ``make
scan-shift-mie`` traces the chains of the final netlists and prints the
length of each.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Segment
     - Flops per chain
     - Run
   * - bank, each instance
     - 717 or 718
     - ``scan-shift-bank`` on flow run 72, and 5,737 flops over 8 chains as
       synthesized in flow run 61
   * - MAC
     - 229 or 230
     - flow run 54, stitched at global placement
   * - top's own, chains 0 to 7
     - 1,040 or 1,041
     - flow run 55, stitched at global placement
   * - chain 8
     - 161
     - flow run 55

Each clock gate is a ``koala_clock_gate`` with ``scan_en`` as its test
enable, and all gates are open while you shift. With ``test_mode`` at 1 the
reset synchronizers are bypassed and ``rst_n`` and ``axi_rst_n`` reach the
flops straight from the pins, so the tester controls both resets. Hold both
at 1 while you shift. Capture cycles run with ``scan_en`` at 0 and
``test_mode`` at 1, and they are not timed as a mode of their own. No ATPG
has been run on the block, so its fault coverage, around the SRAMs in
particular, is not measured (finding R3-3 of the *Design review*).

The key registers are the exception to full scan. The core's copy of both
keys, the AXI write data register and the key registers before and in the
MAC partition are plain flops off the chains, and they clear at every clock
edge at which ``test_mode`` or ``scan_en`` is 1. The first shift clock
therefore clears them, and no chain ever holds a key bit, whichever of the
two pins your tester raises first (finding DR-28 of the *Design review*).
Their stuck-at faults are not covered by scan. After a test, assert
``rst_n`` and write both keys again before the engine is used.

The project's scan key check writes both keys over AXI in functional mode,
enters shift mode with both pins at once, unloads every chain, and repeats
this with the inverted keys. A chain bit that differs between the two runs
fails the check.

Databases and hand-off views
----------------------------

``make signoff`` builds every level from a clean checkout and runs sign-off
on each. The databases stay under ``build/``, which is not committed, so you
build them from the checkout. Sign-off judges these databases, and its own
outputs (the netlist, the SS and FF parasitics and ``report.json``) stand
under ``build/signoff/koala_<level>``.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Level
     - Database
     - Run
   * - ``koala_bank``
     - ``build/flow/koala_bank/results/asap7/koala_bank/eco/6_final.odb``,
       after the timing ECO
     - flow run 82, signed off
   * - ``koala_mac``
     - ``build/flow/koala_mac/results/asap7/koala_mac/base/6_final.odb``,
       routed
     - flow run 83, signed off
   * - ``koala_mie``
     - ``build/flow/koala_mie/results/asap7/koala_mie/eco/6_final.odb``,
       after the timing ECO
     - flow run 88, signed off

Sign-off state
--------------

Release 1.1 was judged by ``make signoff SIGNOFF_FLAGS=--release`` at each
level, with the flow's results kept by their stamps, and every level is
signed off; ``signoff/pending`` is empty. The project's own checks pass on
the same build (*Own sign-off checks* below).

==============  ==================================  ============
Level           Release verdict                     Flow run
==============  ==================================  ============
``koala_bank``  SIGNOFF PASS                        82
``koala_mac``   SIGNOFF PASS                        83
``koala_mie``   SIGNOFF PASS                        88
==============  ==================================  ============

These are the views of release 1.1. Its top was built while the top's
flow constraints gave the registers behind partition outputs 18 ps of hold
uncertainty on their clock pins and no setup uncertainty, so the stages
before its timing ECO timed those registers' setup 33 ps too early, and the
ECO put the 33 ps back. The constraints now give those pins the clocks'
33 ps of setup uncertainty as well, the ECO no longer corrects them, and
release 1.2 rebuilds every level with them; its partitions are signed off
(flow runs 90 and 91) and its top is not yet. Sign-off's modes leave the pin
setting out in either case.

The reset recovery into the core's synchronizer, open on flow run 80, is
met (+317.8 ps), since the flow now times the resets into their
synchronizers.

The RTL contains the purge that fixes IN-1 of the *Design review*, and none
of the databases above was built from it. Some findings are still open. IN-4
is a limit of the function, which the specification states. R3-3, R3-6 and
R3-7 are the limits of the scan and power analyses given above.

Own sign-off checks
-------------------

The command ``signoff`` judges each level on its own. A few targets of the
specification lie across the levels or outside its checks, and the scripts
below measure them. ``make own-checks`` runs them all in turn on the final
views, keeps each one's log under ``build/own_checks/logs``, and prints a
verdict for each: ``PASS``, ``FAIL``, or ``N/A`` for a check with nothing to
measure. It fails when any check fails. Each script prints its progress and
its figures (``FIGURE name value``) as it runs, and ends with a ``PASS`` or
``FAIL`` line. A script that misses an input, a report section or a line that
it cannot read fails.

The checks read the final views of each level. These are the netlist and
parasitics that ``signoff`` wrote (``build/signoff/<level>/layout/final.v``
and ``build/signoff/<level>/parasitics/SS.spef`` and ``FF.spef``) and the
flow's ``6_final.odb``. ``OWN_NETLIST_bank=<file>`` (and ``_mac``, ``_mie``)
takes another netlist of a level, such as the flow's ``6_final.v``. To run
the checks on a level before it is routed, write its views from an earlier
database first. The parasitics are then estimated from placement, and one
file serves both corners::

   make own-views OWN_VIEW_STAGE=3_place OWN_VIEW_STAGE_mac=4_cts
   make own-checks OWN_VIEWS=build/own_checks/views

``make own-check-cases`` runs every script once on a small bad input under
``tests/cases/``, and passes only when each script fails on it.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` times the whole hierarchy in ``sta``, one mode
and one corner for each session. It reads the top's netlist and links
``u_bank0`` to ``u_bank3`` and ``u_mac`` to the partitions' own netlists, then
reads the top's SPEF and each partition's SPEF once for each of its instances
(``read_spef -path``). The slow corner uses the SS libraries and the fast
corner the FF libraries, of every threshold voltage. The constraints are the
top's ``koala_mie.sdc`` and ``koala_mie_scan.sdc`` with ``SIGNOFF_MODE`` set
to the mode, and the clocks are propagated. Cells and nets are derated by 5%
early and late, and the SRAMs' delays by 10%, because their models have one
typical view (tt_1.0_25.0) for both corners. The 10% does not reach the SRAMs'
setup and hold checks, which stay at the typical 50 ps at SS and FF, so every
setup and hold figure of these sessions is an estimate on the typical-only
SRAM views.

OpenSTA passes no clock edge through a clock gate whose SE is held at 1, and
would leave every register behind a gate untimed in the shift mode. In that
mode the session therefore holds the SE pins of the scan flops at 1 in place
of the ``scan_en`` port, and leaves the gates' SE pins free.

The check fails when setup or hold WNS is negative, when a flop or SRAM clock
pin sees no clock, or when a driver with a load has no parasitics, which shows
a SPEF that was not applied. The worst 20 paths of each group go to
``build/own_checks/flat/<check>_<mode>_<corner>.rpt``. With ``FLAT_PORTS=1``
the session also writes the boundary times of every partition port to
``ports_<mode>_<corner>.csv``, from which the partition port budgets are
derived.

=================================  ==========================================
Target                             Session
=================================  ==========================================
``flat-timing-func-slow``          func mode, SS, also writes the clock sinks
``flat-timing-func-fast``          func mode, FF, also writes the clock sinks
``flat-timing-shift-slow``         shift mode, SS
``flat-timing-shift-fast``         shift mode, FF
=================================  ==========================================

At full size (276,000 instances) a session takes about 8 minutes and 7 GB.
You can also give the files to the script directly as ``FLAT_TOP``,
``FLAT_BANK``, ``FLAT_MAC``, ``FLAT_TOP_SPEF``, ``FLAT_BANK_SPEF`` and
``FLAT_MAC_SPEF``, with ``FLAT_MODE``, ``FLAT_CORNER`` and ``FLAT_OUT``.

Clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the func mode, the flat session writes the late and early arrival of the
rising edge of ``clk`` at every flop and SRAM clock pin to
``clock_sinks_<corner>.csv``. ``scripts/clock_latency.py`` (target
``clock-latency``) reads the file of each corner and writes the hand-off
report ``build/own_checks/flat/koala_mie_clock.rpt``. The report gives the
insertion delay (the late arrival) and the skew (the spread of the late
arrivals) of the whole core domain, of each partition instance, of the four
data and the four tag SRAMs of each bank, and of the top's own flops. The
check fails when any pin of the core domain sees more than the
specification's 595 ps, or when the core domain's skew exceeds its 100 ps, at
either corner. The groups show where a miss lies and carry no limit of their
own.

The same target writes the hand-off table
``build/own_checks/flat/koala_mie_clock_groups.rst`` from both corners. It
gives the minimum, mean and maximum insertion delay and the skew at SS and
at FF for the flops of each partition instance, the tag SRAMs and the data
SRAMs of each bank, and the top's own flops of each unit on each clock
(``koala_mie`` for the registers of the top's own level). Its header names
the generator and the run, which you give as ``CLOCK_RUN``, for example
``make clock-latency CLOCK_RUN='flow run 70'``, and it is committed under
``runs/`` for the release run. A group without a sink at either corner, a
group whose sink count differs between the corners, or a missing corner fails
the check, and no table is written then. The case ``case-clock-groups``
writes the table from the complete sink files under
``tests/cases/clock_latency`` and must fail on the same files without the
response merge's flops.

Hold buffer area
~~~~~~~~~~~~~~~~

``scripts/hold_buffer_area.py`` reads a level's final database and adds up
the area of the buffers that ``repair_timing`` inserted for hold, which it
names ``hold<N>``. It divides that by the area of every standard cell, with
taps, fillers, decaps and macros left out. The specification's limit is 10%
for each level. The script also reads the flow's logs and fails when they
report hold buffers but the database holds none by that name. Its targets
are ``hold-buffers-bank``, ``hold-buffers-mac`` and ``hold-buffers-mie``.

SLVT share
~~~~~~~~~~

``scripts/slvt_share.py`` counts a level's standard cells in the final
database by threshold voltage, from the suffix of the master's name (``_SL``
for SLVT). Taps, fillers, decaps and macros are left out. The specification's
limit is 25% of the cells of each level. Its targets are
``slvt-share-bank``, ``slvt-share-mac`` and ``slvt-share-mie``.

Clock-pin slew
~~~~~~~~~~~~~~

A clock-pin slew limit applies only where a constraint file limits the
transition on clock paths (``set_max_transition -clock_path``).
``scripts/clock_slew.py`` (target ``clock-slew``) searches every SDC under
``flow/`` for it. None of the current files sets one, so the script says so
and ends with ``N/A`` without measuring. Every flat timing session writes the
slew at each pin along the clock paths to the flops and SRAMs (buffers, clock
gates, muxes and clock pins) to ``clock_pins_<mode>_<corner>.csv``. Once a
limit is set, the script holds every pin of all four sessions to the tightest
limit found, and fails where one is over or a session's file is missing.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

``scripts/gate_enables.py`` (target ``gate-enables``) reads the top's RTL in
Yosys with the partitions and the gate cell as black boxes, and fails when a
clock-gate enable has a port or a partition output in its cone. Every enable
must start at registers.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_shift.py`` traces every chain of a level's netlist from
``scan_in`` to ``scan_out``, through buffers, inverters and, at the top, the
partitions' chains, and prints each chain's length and whether ``scan_out``
is inverted. Every ASAP7 scan flop (SDFH) has only QN, so each flop inverts,
and a chain of odd length inverts ``scan_in``.

The script then simulates the netlist with the SRAM models in
``rtl/macros``. Icarus runs it with the kit's cell models and the clock gate
model in ``tb/models``, and Verilator with cell models that
``scripts/liberty_cells.py`` writes from the kit's typical Liberty files for
the cells that the netlists use. Verilator is the default for the top and
Icarus for a partition, and ``SCAN_SIMULATOR=icarus`` or ``verilator``
chooses one for every level. Verilator has no unknown value, so its binary
runs twice, with every undriven net and every flop starting at 0 and then at
1, and both runs must agree bit for bit. An unknown that reads the same
either way therefore passes Verilator where Icarus would flag it.

``scan_en`` and ``test_mode`` are 1, ``rst_n`` and ``axi_rst_n`` are held at
1, and both clocks run at 5.0 ns. A random pattern as long as each chain is
shifted in and then out, and every bit must appear at ``scan_out`` exactly
the chain's length later, with the chain's polarity. A flop that is on no
chain fails the check as well. The register outputs in the copied models are
given 1 ns of delay, so that a flop behind a longer clock buffer chain does
not take the data that its neighbour has just shifted.

=====================  ======  =====================
Target                 Chains  Netlists
=====================  ======  =====================
``scan-shift-bank``    8       bank
``scan-shift-mac``     8       MAC
``scan-shift-mie``     9       top, bank and MAC
=====================  ======  =====================

The chain lengths are those of *Scan*. Icarus shifts the bank in about 2
minutes, the MAC in under one and the whole top, partitions included, in
about 90. Verilator takes about 2.5 minutes for the top at
``OWN_THREADS=4``, most of it compiling. A time-out, a compile error or a
missing model fails the check.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/control_x.py`` compiles ``koala_mie`` with the testbench
``scripts/control_x_tb.sv`` in Icarus (``iverilog -g2012``, four-state). The
testbench holds ``rst_n`` for 16 ``clk`` cycles and ``axi_rst_n`` for 8
``axi_clk`` cycles, releases both, reads the ``ID`` register and sends one
verify to the disabled engine, and runs 400 cycles in all. In every cycle
after the release, none of these control outputs may be unknown:
``req_ready``, ``ctr_valid``, ``fetch_valid``, ``wb_valid``, ``fill_credit``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and
``s_axi_rvalid``. The register read and the failed verify must each complete
once. Target ``control-x-rtl`` simulates the RTL, and ``control-x-netlist``
the final netlists of all three levels with the kit's cell models.
