Top with setup repair, to global routing
========================================

Flow run 70 takes the top of the drop from the tree of run 67 through global
routing, with setup repair after the tree and after global routing, which
the top had left out since run 42. Run 67 repaired setup after the designed
tree for the first time and ended the tree step at -8.2 ps of setup and
+2.2 ps of hold, with the partitions' views of runs 65 and 66 (the bank at
its tree).

Restart from the tree
---------------------

Run 67's first global routing read the bank views of run 65, whose line
inputs carried eight hold buffers each under the old budgets. The repair
after global routing then chased ``u_bank2/line_data`` at -268 to -407 ps, a
path whose delay lay inside the bank, and was stopped. Run 70 starts from
run 67's tree database with:

* the views of the bank of run 68 at its tree, built against the new
  budgets (``port_budgets.rst``), and the MAC of run 69 at its tree,
* the constraints of this commit, written again onto the tree's database,
  in which ``scan_en``'s setup paths are bounded by the shift period less
  the input budget instead of left out.

The placement and the tree are those of run 67, which were built against
the earlier constraints and views. A full build from a clean checkout runs
every stage with the constraints and views of the commit.

Global routing and repair
-------------------------

============================  ==========  ==========
Figure                        Run 67      Run 70
============================  ==========  ==========
setup after the tree (ps)     -8.22       --
setup after global routing    --          -44.34
setup TNS (ps)                --          -47.6
hold after repair (ps)        +2.16       met with 8 ps of margin
overflow                      --          0 on every layer
track usage                   --          24.2%
cells placed, taps included   --          73,530
============================  ==========  ==========

The repair after global routing took 49 of the step's 80 minutes (4 threads), most of it in
hold repair, which added 2,079 buffers, mostly on scan-in pins of the
writeback station's and the fill station's line registers. The setup repair
ended at ``u_bank2/line_data[138]``.

Flat check at global routing
----------------------------

The flat sessions read the top at ``5_1_grt``, the banks of run 68 and the
MAC of run 71 at their trees, with every wire estimated from placement
(``odb_views.tcl`` on each database, then ``flat-timing-*`` and
``clock-latency`` with ``OWN_VIEWS``):

=========================  ==========  ==========
Figure                     SS          FF
=========================  ==========  ==========
insertion (at most 595)    586.1 ps    395.6 ps
skew (at most 100)         67.5 ps     68.1 ps
setup, func                -54.8 ps    +224.0 ps
hold, func                 -1.8 ps     +3.0 ps
setup, shift               +626.1 ps   +1,590.4 ps
hold, shift                -1.8 ps     +3.0 ps
=========================  ==========  ==========

The shift setup was -463.6 ps on run 67's tree (``port_budgets.rst``). The
func setup miss is the line bus from ``u_fill_station/line_data[66]`` into
``u_bank2/install_line[66]``: 760 ps from the fill station register's clock
to the bank's pin, with the register's clock padded to 554.7 ps by the
clock budget, and 227 ps inside the bank, most of it in the five hold
buffers that the bank's tree step put in front of the register. The bank's
install register hangs behind a clock gate, so its clock comes about 20 ps
at FF after the bank's mean arrival, from which the line group's minimum
budget of 0.5% counts. The flat hold miss is inside the top, from
``u_fill_station/fill_buffer_line[12]`` into
``u_sequencer/u_overflow/buffer_mac[70]``.

The insertion delay and skew by group are in ``clock_groups_run70.rst``.
Run 70 was not routed in detail: the top's detailed routing needs about
27 GB and could not run beside the bank's.
