East strips of the top
======================

The routed top of release 1.1 leaves the strips east of the banks, north and
south of the band, without cells (about 12% of the die). The top's macro
script says that this strip is left to the stations and the east output
registers, and its pin script that the east ports spread along the whole
east edge. This record measures where the east pins and their registers
stand, and places the top once with each east port register fixed beside
its pin.

Where the pins and registers stand
----------------------------------

Flow run 92 is the release top (commit 0724238). On its detailed placement
(``3_place.odb``), ``flow/koala_mie/east_measure.tcl`` and a count of the
east pins by height give:

=========================================  ==================================
Figure                                     Run 92, detailed placement
=========================================  ==================================
east pins                                  1,300, at y = 151.2 to 280.7 um
east pins beside the band (157.1 to        1,238; 62 just south of it, none
297.2 um)                                  north
east port registers (``east_ports.tcl``)   1,826, all in the band
pin to register, mean and most             118.9 um, 267.8 um
pin to register, all                       217,133 um
top cells in the band                      8,352 um2 of 42,454 um2 free,
                                           19.7%
top cells in the north and south strips    93 um2 (1.0%) and 55 um2 (0.6%)
=========================================  ==================================

``pins.tcl`` lets the pin placer use the whole east edge, and the placer puts
the pins beside the band, where the logic behind them stands. So the pins do
not spread along the edge, and neither the pins nor their registers need the
strips: the strips are empty because nothing is tied to them. The long port
nets run west along the band, 119 um on average, to the stations.

The trial
---------

Flow run 93 places the same floorplan and pins (run 92's ``3_2_place_iop``
database, copied) with ``scripts/east_registers.tcl`` as the hook before and
after global placement: it stands each east port register at the east edge
beside its pin, fixed during global placement, then frees it for
legalization. Repair and detailed placement are the flow's own. It ran at 4
threads where run 92 used 12, so the two global placements also differ by
their thread count.

==========================  ==============  ==============
Figure                      run 92          run 93 (trial)
==========================  ==============  ==============
pin to register, mean       118.9 um        7.4 um
pin to register, all        217,133 um      13,435 um
registers in the band       1,826           1,764 (62 in
                                            the south strip)
band density                19.7%           19.1%
north and south strips      1.0%, 0.6%      2.1%, 5.0%
WNS, ideal clocks           -101.3 ps       -67.3 ps
TNS                         -649.5 ps       -1,018.9 ps
worst endpoint              ``u_router/``   ``u_sequencer/``
                            ``head_valid``  ``node[32]``
==========================  ==============  ==============

Since the pins stand beside the band, moving the registers to them keeps
them in the band and leaves the strips as empty as before (2% and 5%). The
trial's port nets are 16 times shorter, but its TNS is 57% worse, and its
WNS moved to other paths (the sequencer) on a global placement that differs
by thread count too. The top's clock tree then gathers each interface's port
registers on one tap (``clock_trunk.tcl``), which would pull registers spread
along 130 um of edge back to their median, so adopting the trial would also
need a tree of its own for each interface. The release keeps the flow's
placement.

Open
----

- The comments in ``flow/koala_mie/macros.tcl`` (the strip "left to the
  stations and the east output registers") and ``flow/koala_mie/pins.tcl``
  ("east ports spread along the whole east edge") were wrong by the figures
  above. They were corrected, and the flow copy of
  ``east_registers.tcl``, which set the registers ``FIXED`` (``ValueError
  Unknown placement status`` in this OpenROAD), was removed, with the top's
  rebuild from synthesis as flow run 112. The trial's own copy
  ``scripts/east_registers.tcl`` (``FIRM``) stays outside the flow.
- The strips' area is the price of the band's width: the bank rows are two
  banks wide and the band runs the full width of the die. A smaller die was
  not tried.
