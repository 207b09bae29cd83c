West request port of the top
============================

Flow run 107 read its worst setup path from the west request port
(``req_addr[9]`` to ``u_router/head_addr[9]``) after detailed placement
(-96.83 ps), after the tree (-5.06 ps) and after the repair at global
routing (-11.53 ps). Its database was lost with the machine before the path
was traced. This record traces the same path on two placements of the
present RTL, tries one change that did not help, and finds and mends the
cause.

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

The cause: buffer chains that ran away
--------------------------------------

Flow run 111 is the top of commit 8658567 (the partitions of runs 108 and
109) at 12 threads, stopped in its tree stage when this cause was found. Its
detailed placement repeats run 107's exactly (WNS -96.83 ps, TNS -8,252.0
ps), and its worst path is the one that run 107 never traced::

    500.0  500.0 ^ input external delay
     43.6  543.6 ^ req_addr[9] (in)                     pin at (0.0, 261.1)
     53.6  597.2 ^ wire33350/Y (BUFx6f_ASAP7_75t_R)      (49.1, 265.1)
     55.4  652.6 ^ wire33349/Y (BUFx6f_ASAP7_75t_R)      (103.6, 270.0)
     67.6  720.1 ^ slab_split_1783/Y (BUFx4_ASAP7_75t_R)  (161.1, 274.9)
     37.9  758.1 ^ wire33176/Y (BUFx12f_ASAP7_75t_R)     (178.6, 272.4)
     71.0  829.1 ^ wire33175/Y (BUFx12f_ASAP7_75t_R)     (256.1, 259.5)
     74.2  903.4 ^ wire7510/Y (BUFx10_ASAP7_75t_R)       (337.7, 246.2)
     58.2  961.6 ^ u_router/place30582/Y (BUFx3_ASAP7_75t_R)  (326.2, 245.4)
    102.8 1064.4 ^ u_router/place30581/Y (BUFx3_ASAP7_75t_R)  (263.4, 204.7)
     56.8 1121.2 ^ u_router/_2463_/Y (AO21x1_ASAP7_75t_R)     (211.3, 204.7)
     25.4 1146.6 ^ u_router/_2777_/Y (AO21x2_ASAP7_75t_L)     (210.4, 201.7)
          1049.8   data required time
           -96.8   slack (VIOLATED)

From the lane buffer the net runs on east to the die's east edge and back
west to the router, about 250 um out of its way. In the global placement
(``3_3_place_gp.odb``) the port already drove ``wire7510`` at x = 339.0 um,
which drove ``u_router/place30582``: buffers that timing-driven global
placement inserts and keeps, and then places as a chain. The lane script
(``flow/koala_mie/slab_split.tcl``) took out placement buffers more than
20 um outside the box of their own nets' pins, and each buffer of such a
chain stands within 20 um of its neighbours, so it kept them. Judged against
the box of the chain's driver and ends, the pins that the chain joins, 286
buffers of run 111's global placement stood 20 to 208 um outside it, nearly
all on the west request's nets (``wire7490`` to ``wire7572``, up to 140 um)
and on ``scan_in[4]`` to ``scan_in[6]`` (up to 208 um).

Commit b18ddbe makes the lane script judge each placement buffer against
its chain's box. On run 111's global placement, with the bank's and MAC's
early views for the estimate (``make -C $FLOW_HOME ... do-3_4_place_resized
do-3_5_place_dp`` in a scratch folder), it took out 288 buffers (193
before), and after detailed placement:

==========================================  ==============  ==============
Figure (estimated wires, ideal clocks)      run 111         chain test
==========================================  ==============  ==============
``req_addr[9]`` to ``head_addr[9]``         -96.8 ps        +188.6 ps
worst west port path                        -96.8 ps        +108.8 ps
==========================================  ==============  ==============

The other figures of that trial rest on the early views and are not
compared. Flow run 112 builds the top from synthesis with the change.
