Top clock tree by design
========================

Flow run 49 built the top's tree with the stock tree builder from a clock pin
at the top of the north lane, and hung each partition's clock pin on a chain
of its own from a net of that tree. The southern banks' pins came 65 and
72 ps late, the tree builder's own spread at the top's flops was 138 ps, and
far sinks were moved onto chains of their own after the tree. Runs 56 to 59
replace this with a designed tree: a trunk to the middle of the band,
branches to the partition pins and to taps of the top's own sinks, and pads
on every branch from a written budget (``doc/integration.rst``, *Clock
budget*).

Each figure below comes from the flat clock check on views written after
the tree, before routing: the top's netlist and wires estimated from its
placement (``make -f scripts/own_checks.mk own-views-mie
OWN_VIEW_STAGE=4_cts``), the routed netlists and SPEF of bank run 52 and MAC
run 29, then ``flat-timing-func-slow``, ``flat-timing-func-fast`` and
``clock-latency`` with ``OWN_VIEWS`` set to those views. The figure for run
49 uses its own tree database in the same way. For run 59 (variant
``clock``) that was::

   views=build/own_checks/views
   mkdir -p $views/koala_bank $views/koala_mac
   ln -s $PWD/build/flow/koala_bank/results/asap7/koala_bank/eco/6_final.v $views/koala_bank/koala_bank.v
   ln -s $PWD/build/flow/koala_bank/results/asap7/koala_bank/eco/6_final.spef $views/koala_bank/koala_bank.spef
   ln -s $PWD/build/flow/koala_mac/results/asap7/koala_mac/base/6_final.v $views/koala_mac/koala_mac.v
   ln -s $PWD/build/flow/koala_mac/results/asap7/koala_mac/base/6_final.spef $views/koala_mac/koala_mac.spef
   make -f scripts/own_checks.mk own-views-mie MIE_VARIANT=clock OWN_VIEW_STAGE=4_cts
   make -k -f scripts/own_checks.mk flat-timing-func-slow flat-timing-func-fast clock-latency OWN_VIEWS=$views

Clock pin (run 56)
------------------

``flow/koala_mie/pins.tcl`` now places ``clk`` alone just above the MAC slab
(251.1 um, against 296.4 um in run 49). The slab covers the west edge at the
band's middle, so this is the nearest point to the middle that the floorplan
leaves free. The trunk then runs 175 um, 151 um along the lane and 24 um
down to the hub, instead of 220 um, and it no longer passes the northern
seam on its way. Run 56 placed run 49's netlist again from its global
placement without pins (``3_2_place_iop`` to ``3_5_place_dp``). Its
detailed placement reads -66.3 ps (TNS -440 ps), against -38.8 ps (TNS
-893 ps) for run 49.

Trunk, branches and taps
------------------------

``flow/koala_mie/clock_trunk.tcl`` runs before the tree builder. It places
the hub level with the mean of the partition pins, east of the MAC slab that
covers that point (152.1, 227.2 um), and lays a chain of ``BUFx24`` cells
from the port to it. A chain has a buffer at its start, one at its end and
one every 100 um at most between them. From the hub, one chain goes to each
group of partition pins within 20 um of each other (the two bank pins of
each seam, and the MAC pin alone) and one to each 50 um square that holds
taps of the top's own sinks. The taps are:

* one buffer for the ungated port registers of each interface, found from
  the ports by their prefix (``req`` 87, ``ctr`` 74, ``fill`` 9, ``fetch``
  4, ``wb`` 4 and ``rst`` 3 registers);
* each of the 50 clock gates, moved to the centroid of the cells that it
  clocks and held there until the budget step;
* one buffer for the other registers of each 50 um square (9 squares, 2,309
  registers).

The tree builder gets only the nets below the taps, the 50 gated nets and
``axi_clk`` (``CTS_ARGS``, 66 nets), with leaves of at most 50 um.
``flow/koala_mie/clock_budget.tcl`` then pads every branch with
``BUFx2_ASAP7_75t_L`` cells in rounds until it lands within about 0.6 of a
pad of its budget, learning each branch's pad delay from its last round.

Trials (run 57)
---------------

Run 57 is a series of seven trees outside the flow, trials 1 and 2 on run
49's placement and the others on run 56's, each stopped after the budget
step without hold repair. Each found one fault of the structure:

======  ======================================================  ==========
Trial   Finding                                                 Target
======  ======================================================  ==========
1       every tap fed through a ``BUFx4`` beside the hub,       586.4 ps
        which took 43 to 55 ps, and the bank pins at 306 ps
2       taps grouped by square; one pad delay learnt from the   631.1 ps
        mean of all branches overshot by up to 652 ps
3       each branch learns its own pad; the region step had     610.1 ps
        connected every input of a clock gate to the clock,
        its enable and test enable too
4       the clock pin alone connected; the bank pins' branch    570.3 ps
        drove 70 um into 56 fF, a slew of 299 ps and 98 ps
        on the wire
5       a buffer beside the bank pins; the tree builder had     568.0 ps
        moved clock gates up to 83 um from the branches laid
        to them
6       gates held where they were placed, so their trees       599.6 ps
        started far from their sinks
7       gates moved to their sinks' centroid and held, and a    527.8 ps
        buffer at the end of every chain, since a last buffer
        that drove the wire to its loads lost about 70 ps on it
======  ======================================================  ==========

The target is set by the latest branch before padding. From trial 7 on it is
the bank pins, at 247.9 ps plus their 280.0 ps of insertion.

Flow runs 58 and 59
-------------------

Run 58 is the tree step of the flow (``make -f flow/flow.mk flow-steps
LEVEL=mie STEPS="4_1_cts 4_cts"`` with ``FLOW_VARIANT=clock``) on run 56's
placement, with RVT pads. Its branches landed within 18 ps of the target, and
the fast corner's skew was 96.3 ps, since the RVT pads gain more than the LVT
tree from SS to FF. Run 59 uses LVT pads and moves a branch only where it
misses by more than 0.6 of a pad:

.. code-block:: text

   [INFO FLW-0957] Clock target 527.8 ps: top registers' mean arrival, and partition pins early by their insertion.
   [INFO FLW-0959] Round 3 moved 1 pads. Branches land from -10.6 to 10.5 ps of the target.
   clkbuf_partition_0_1     partition     2 sinks,  247.9 ps unpadded,  0 pads,  247.9 ps, budget  247.9 ps
   clkbuf_partition_2_1     partition     1 sinks,  213.2 ps unpadded,  3 pads,  276.2 ps, budget  271.2 ps
   [INFO RSZ-0032] Inserted 10274 hold buffers.

=================================  ==================  ==================  ==================
Figure (ps)                        Run 49              Run 58              Run 59
=================================  ==================  ==================  ==================
insertion, SS                      624.2               582.4               582.4
skew, SS                           147.2               89.9                73.2
insertion, FF                      416.1               407.8               407.8
skew, FF                           123.2               96.3                83.2
top flops, SS (min to max)         480.0 to 618.3      492.5 to 565.0      510.5 to 560.0
top flops, FF                      292.9 to 387.7      311.5 to 378.5      324.6 to 374.3
``u_bank0`` flops and SRAMs, SS    477.0 to 547.6      511.8 to 582.4      511.8 to 582.4
``u_bank3`` flops and SRAMs, SS    553.6 to 624.2      509.2 to 579.9      509.2 to 579.9
``u_mac``, SS                      518.2 to 552.9      528.9 to 563.6      533.8 to 568.5
flat setup WNS, SS                 -231.0              -379.3              -369.6
flat hold WNS, SS                  +18.5               -7.5                -4.3
flat setup WNS, FF                 +151.7              +35.0               +39.2
flat hold WNS, FF                  -9.0                +0.4                +0.2
hold buffers after the tree        7,621 (6.54%)       11,488              10,274 (8.67%)
=================================  ==================  ==================  ==================

The skews of all four banks' groups are the banks' own (70.6 ps at SS), so
the four bank pins now arrive within 3 ps of each other. The port registers of
``clk``, with the wires estimated from placement at SS, lie within 23.2 ps of
their mean (1,783 registers), and those of ``axi_clk`` within 8.1 ps (195),
against sign-off's 55.6 and 111.1 ps. The hold buffer shares come from
``make -f scripts/own_checks.mk hold-buffers-mie`` on the same views.

Open
----

* The insertion delay leaves 12.6 ps at SS. The bank's own span (246.3 to
  313.6 ps) takes 67.3 ps of the 100 ps of skew, and the latest sink is a
  bank flop, so routed wires that slow the bank branches will break 595 ps
  first.
* Setup at SS fell from -231.0 to -369.6 ps. The worst paths run from the
  fill station's line registers into the banks' data SRAMs through a wire of
  676 to 719 ps into the bank's line input, which the southern banks' late
  clocks of run 49 had hidden.
* The balanced tree needs 2,653 more hold buffers than run 49's after the
  tree (8.67% of cell area against 6.54%), and the routed top of run 49 had
  grown to 7.55%, so the routed top may come near the 10% limit.
* Hold at SS misses by 4.3 ps after the tree's hold repair and detailed
  placement.
* The figures are from estimated wires. Sign-off's ``clocks`` check and the
  flat check on extracted wires need the top routed with this tree.
