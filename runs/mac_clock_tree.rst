MAC partition clock tree and hold
=================================

The first clock tree of ``koala_mac`` was built to try the clock-tree hooks,
although this step's target ends at placement. Setup was met once the
constraints were read again with the built tree, but hold repair stopped the
run:

.. code-block:: text

   [INFO RSZ-0046] Found 2646 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS
           0 |       0 |       0 |            0 |    +0.0% | -40.224 | -26399.766
   [INFO RSZ-0032] Inserted 4496 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Most of the failing endpoints were the D pins of the input line buffers, fed
straight from ``line_data`` with an input delay of 0 at the minimum, and the
rest were scan inputs between neighbouring flops. An input delay of 0 from the
mean clock arrival assumes that the top changes an input at the very edge. The
top drives every partition input from a flop, so its clock to output and the
wire to the pin come first. The partition constraints now give every input a
minimum delay of 5% of the period (56 ps), and the hold margin of the flow
came down from 15 ps to 8 ps, which still covers the 4 to 6 ps by which hold
inside a block reads worse in flat timing.

============================  ==============  ==============
Figure                        Before          After
============================  ==============  ==============
Hold endpoints before repair  2,646           1,019
Hold buffers inserted         4,496, stopped  1,139
Worst hold slack              not reached     +8.0 ps
Worst setup slack             not reached     +61.3 ps
============================  ==============  ==============

The tree itself is not yet acceptable. ``report_clock_latency`` at the slow
corner gives 125 to 265 ps of insertion and 140 ps of skew, against 30 ps
planned inside the MAC. The 614 flops behind each line-buffer clock gate
arrive last. The gated branches need balancing before this level can be
handed to the top.
