West request port of the top
============================

Flow run 107 read its worst setup path from the west request port
(``req_addr[9]`` to ``u_router/head_addr[9]``) after detailed placement
(-96.83 ps), after the tree (-5.06 ps) and after the repair at global
routing (-11.53 ps). Its database was lost with the machine before the path
was traced. This record traces the same path on a placement of the present
RTL and tries one change to it.

Placement on early views, flow run 110
--------------------------------------

Flow run 110 is the top of commit 73e2cd2 from synthesis to detailed
placement at 6 threads, in a build folder of its own, with the bank's and
the MAC's views written from their own detailed placements (``make -f
flow/flow.mk bank-place``, ``bank-abstract ABSTRACT_STAGE=3_place
BANK_VARIANT=base``, the same for the MAC, then ``mie-place
BANK_VARIANT=base``), as CI builds them. Those views carry no clock tree, so
the paths into and out of the partitions read far worse than on the final
views (worst -346.2 ps at ``u_writeback_station/victim_line[443]``), and the
run says nothing about them. The west port's paths stay inside the top.

Estimated wires on its ``3_place.odb`` (ideal clocks, SS) give the port's
path::

    500.0  500.0 ^ input external delay
     48.9  548.9 ^ req_addr[9] (in)                      11.5 fF
     55.7  604.6 ^ wire32820/Y (BUFx6f_ASAP7_75t_R)
     56.2  660.8 ^ wire32819/Y (BUFx6f_ASAP7_75t_R)
     78.8  739.6 ^ slab_split_1838/Y (BUFx4_ASAP7_75t_R)   lane buffer
     86.1  825.7 ^ u_router/place30088/Y (BUFx3_ASAP7_75t_R)
     61.5  887.2 ^ u_router/_2463_/Y (AO21x1_ASAP7_75t_R)  skid or port
     26.4  913.6 ^ u_router/_2777_/Y (AO21x2_ASAP7_75t_L)  load enable
          1049.8   data required time
           136.2   slack (MET)

The pins stand at the west edge in the lane north of the MAC slab (y = 247 to
297 um), and the input and skid registers at x = 200 to 211 um and y = 200 to
214 um, among the router's logic: about 270 um of wire, crossed by two wire
buffers, the lane buffer at the slab's east end and a placement buffer. The
port's budget leaves 550 ps from the input delay to the register's
required time (1,111 ps less 33 ps of uncertainty, about 28 ps of setup time
and the 500 ps input delay), of which this path takes 414 ps, 49 ps of it in
the driving cell that the constraints put at the pin. The worst of the
port's paths, ``req_addr[1]`` to ``u_router/head_addr[1]``, took 531 ps
(+19.2 ps), with two placement buffers of 142 and 73 ps behind the lane
buffer's 26.4 fF net. After the tree the budget
counts from the registers' mean arrival, and the port registers share one
tap of the tree, so a port path keeps its placement slack less the tap's
offset from the mean.

The trial: registers at the lane's end
--------------------------------------

``scripts/west_registers.tcl``, sourced as the top's
``POST_GLOBAL_PLACE_TCL``, moved the 84 data registers of the input register
and the skid entry, with the 126 mux cells of the two levels ahead of them,
into a 12 x 22 um box 2 um east of the slab in the north lane, after global
placement (``make -f flow/flow.mk flow-from LEVEL=mie STEP=3_3_place_gp
STAGE=place BANK_VARIANT=base``, 12 minutes). A fence in global placement
had made the placer diverge at once (``GPL-0304``; the fence's region read a
utilization of -0.3%).

=========================================  ==============  ==============
Figure (estimated wires, ideal clocks)     run 110         trial
=========================================  ==============  ==============
worst port path                            +19.2 ps        -14.1 ps
``req_addr[1]`` to ``head_addr[1]``        531 ps          563 ps
worst path out of the registers            +375.2 ps       +175.4 ps
worst path of the top                      -346.2 ps       -345.1 ps
=========================================  ==============  ==============

The registers' load enable (``head_free``) comes from the issue choice among
the router's logic and drives all 84 registers, so the move put the same
distance on the enable and on the registers' outputs, and repair left a
BUFx3 driving 24.1 fF into the first mux (159 ps and 133 ps). The port's
worst path lost 33 ps. The flow does not use the move, and the script stays
outside it as the trial's record.

What the top's run does with the path
-------------------------------------

The port's paths are one lane crossing with four buffers, within 20 to
140 ps of their budget at placement. The repair after the tree and after
global routing sizes those buffers, and the timing ECO on the routed
database does the rest, as it did in flow runs 100 to 102, whose final
report did not list the port. Flow run 111 (the top at the release commit)
reports the port's worst path at each stage in ``release_1_3.rst``.
