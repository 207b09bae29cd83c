Long nets across the band
=========================

The sign-off of flow run 49 found five pins over the 320 ps slew limit at SS,
all of them buffers of the line bus in the band:

.. code-block:: text

   place19366/Y                            0.320000    0.337927   -0.017927 (VIOLATED)
   place19372/Y                            0.320000    0.330877   -0.010877 (VIOLATED)
   place19381/Y                            0.320000    0.326534   -0.006534 (VIOLATED)
   place19430/Y                            0.320000    0.323579   -0.003579 (VIOLATED)
   place19230/Y                            0.320000    0.322860   -0.002860 (VIOLATED)

Cause
-----

Three BUFx5 and the BUFx4 ``place19230`` each drive one bit of the line bus to
all four banks and the MAC, and the BUFx3 ``place19430`` drives one to three
of them. The wire runs about 140 um from the buffer to each row of banks, and
the nets' extracted parasitics hold 5.6 to 7.6 kohm and 51 to 92 fF in all. The flow's estimates read these nets far
lower. On run 49's global-routed database, the placement's estimate gives the
five pins 235 to 270 ps, and an estimate from the saved global route gives
them 26 to 48 ps. The repair after global routing therefore left them as they
were.

Fix
---

``grt_prepare.tcl`` now buffers, before global routing and on the
placement's estimate, every net whose wire from its driver to a load is
longer than ``KOALA_MAX_WIRE_LENGTH``. The top's configuration sets it to
110 um, from BUFx4's drive at SS (3.58 ps per fF), the wires of M4 and M5
(about 20 ohm and 0.18 fF per um) and the shape of the band's nets to five
partitions (2.5 times the wire to the farthest load in all), so that such a
net stays under the 240 ps that the flow's 25% slew margin leaves of the
limit. The configuration gives the arithmetic.

The hook's steps were run on a copy of run 49's ``5_1_grt.odb`` with the
flow's SS libraries, the placement's estimate and the flow's margins, once
without the length rule and twice with it. The last column sources
``grt_prepare.tcl`` itself.

===============================  ==========  ============  ==========  ==========
Placement estimate               As routed   Repair alone  180 um      110 um
===============================  ==========  ============  ==========  ==========
pins over 320 ps                 0           0             0           0
pins over 240 ps                 2,033       2,030         799         13
the five pins (ps)               235 to 270  235 to 270    25 to 235   49 to 100
long wires found                 --          --            493         1,346
buffers added (nets)             --          5 (53)        861 (516)   2,513 (1,346)
setup WNS (ps)                   -193.9      --            --          -193.9
===============================  ==========  ============  ==========  ==========

At 180 um the BUFx4 net of ``place19230`` kept 234.8 ps, since none of its
branches is that long, which is why the limit counts the whole net's wire
against the farthest load. The 110 um rule added 0.6% of cell area.

Not yet checked
---------------

No run of the top has gone through global and detailed routing with the
rule, so its extracted slew, its timing after routing and its effect on the
band's congestion are open. The saved global route could not serve an
estimate after the new buffers, since repair on it stopped with RSZ-0074.
