Scan enable pin without access in the top's ECO route
=====================================================

The top's timing ECO (flow run 51) stopped three times in the third pass of
its detailed route on the same pin, although no ECO cell sits beside it:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 30% with 822 violations.
   [ERROR DRT-1231] Pin u_axi_regs/r_valid_q$_SDFF_PN0_/SE does not have access point

The ECO's database just before its detailed route was read outside the flow
with odb queries, and the router's pin access was computed on it
(``pin_access``) without routing. No full route of the top was run.

Cause
-----

The flop is an SDFHx1 at (171.504, 244.080) um, in R0. Its SE pin has an M1
leg at each end and an M2 bar between them at y = 244.125 um, from x =
171.715 to 172.733 um. The scan enable net ``net23798`` (44 pins) kept its
wire from the full route, since the ECO changed no cell on it. That wire
reaches the pin on M2 from the east:

======================  ================================  =====================
Object                  Place (um)                        Note
======================  ================================  =====================
preferred access point  (171.729, 244.125), M1            west leg
wire stub               172.701 to 172.710, M2            starts on the bar
wire                    172.710 to 173.241, M2            then up on M3
gcell line              x = 172.710                       column 303 of 609
======================  ================================  =====================

The wire starts on the bar at 172.701 um, on the 36 nm pitch of the M3
tracks where the bar's planar access points lie, and the full route cut it
at the edge of one of its routing windows. That left a wire end on the pin's
own M2 shape exactly on the gcell line. The router's pin access, computed
again on the ECO's database, gives the instance the same pin access index (2)
and the same preferred access point as the full route. The router's third pass (iteration 2) works in
windows of 7 gcells shifted by 5, and column 303 = 7 x 44 - 5 is one of their
edges. The first two passes, shifted by 0 and 2, have no edge there. The
window east of the line takes in every pin that a wire end inside it or on
its edge touches, and stops with DRT-1231 when none of that pin's access
points lies inside as well. The SE pin's access points all lie west of the
line, so the east window fails as soon as a marker nearby makes it route.
The third pass met a marker there in every attempt, so the stop came
wherever the ECO's cells were.

Fix
---

``flow/scripts/eco_pin_wires.tcl``, sourced by ``eco_timing.tcl`` after the
incremental global route, finds every routed net whose wire has a point on
one of its pins exactly on a gcell line, other than the pin's preferred
access point, and destroys that net's wire. The detailed router then routes
those nets again from their global route in its first pass, to access
points. On the ECO's database it took 89 s:

.. code-block:: text

   [INFO FLW-0972] Net net23798 reaches u_axi_regs/r_valid_q$_SDFF_PN0_/SE away from its access point.
   [INFO FLW-0973] Removed the wires of 121 of 66522 routed nets that reach a pin away from its access point.

A first form of the test, which flagged every wire point on a pin in another
gcell than its preferred access point, flagged 21,729 nets, because most
pins have access points in more than one gcell. The test compares against
the preferred access point only, since odb gives the other access points of
an instance to neither Tcl nor Python. A wire end on a gcell line that sits
at another valid access point is therefore rerouted as well, which costs
route time but no correctness.

Not yet checked
---------------

The ECO has not been routed again with this step, so whether its route now
passes the third pass, and how many other pins would have stopped it later,
is open. The 121 nets add to the 1,697 nets that the ECO already reroutes
around its changed cells.
