First synthesis of the partitions
=================================

The first synthesis of ``koala_mac`` and ``koala_bank`` sets the partition
sizes, the threshold-voltage mix and the way register arrays are read. Both
levels were synthesized at the slow corner (``CORNER = WC``) with the settings
in ``flow/common.mk`` and ``REPACK_WIDTH`` at its default of 16. You can print
the per-unit counts of a level with ``make -f flow/flow.mk mac-units`` or
``bank-units`` after ``mac-synth`` or ``bank-synth``.

Register arrays
---------------

The first MAC synthesis stopped in the mapping check:

.. code-block:: text

   Not mapping memory \buffer_line in module \koala_mac_input$koala_mac.u_input
   (write clock 1 is incompatible with other clocks).
   ERROR: Found 5 problems in 'check -assert'.

The MAC input buffers are an unpacked array in which each entry is written
from its own gated clock. The SystemVerilog reader turned the array into a
memory, and a memory with several write clocks has no mapping to flops. The
flow now passes ``--no-implicit-memories`` to the reader, so every register
array stays flops. No RAM of the design is inferred, since both SRAM types
are explicit macros.

Threshold voltages
------------------

With ``ASAP7_USE_VT = LVT RVT SLVT`` the mapper chose SLVT for 11,014 of the
MAC's 22,706 cells (48%), which breaks the specification's limit of 25% per
level. With LVT and RVT alone the MAC came out at 23,045 cells and met the
placement target (see the MAC placement record), so the flow offers no SLVT
cells at all. LVT is named first and gives the flops and clock buffers.

Cell counts
-----------

The counts are leaf cells as synthesized, before scan replacement and before
any buffer that placement adds. The SRAM macros count one cell each.

========================  ==========================  ==========
Instance                  Unit                        Cells
========================  ==========================  ==========
``u_hash``                ``koala_gf64_hash``         10,127
``u_prince``              ``koala_prince``            8,565
``u_input``               ``koala_mac_input``         3,951
top module                ``koala_mac``               396
**koala_mac**                                         **23,045**
``u_store``               ``koala_bank_store``        11,157
``u_repack``              ``koala_repack``            9,004
``u_update``              ``koala_minor_update``      8,734
``u_lookup``              ``koala_bank_lookup``       5,963
``u_store.u_decode``      ``koala_format_decode``     5,210
``u_holds``               ``koala_bank_holds``        3,715
top module                ``koala_bank``              3,405
**koala_bank**                                        **47,210**
========================  ==========================  ==========

The bank has 4,842 flops and 11,093 um2 of area, of which 5,969 um2 are the
eight SRAMs. The MAC has 1,771 flops and 2,943 um2.

The bank is far from the requirements' estimate of 20,000 cells, at 2.4 times
that figure. ``REPACK_WIDTH`` cannot close the gap alone. The repack unit is
9,004 cells at 16, and the unit estimate is about 5,100 at 8, which would leave
the bank near 43,000 cells. The store (11,157 with the decoder in a unit of
its own), the minor update (8,734) and the lookup (5,963) are each about
twice their unit estimates. The MAC is 15% over its estimate of 20,000.

Floorplan sizes
---------------

Each partition is sized from these counts at the specification's starting
utilization, with 0.073 um2 added to every flop for its scan twin.

==========  ===============  ===========  ===============  ================
Level       Cells and SRAMs  Utilization  Core (um)        Die (um)
==========  ===============  ===========  ===============  ================
koala_mac   3,072 um2        52%          157.8 x 37.8     160 x 39.96
koala_bank  11,446 um2       53%          140.4 x 153.9    142.56 x 156.06
==========  ===============  ===========  ===============  ================

The bank keeps the proportions of the estimated 126 by 138 um bank, and the
MAC stays a slab about four times as wide as it is tall, close to the
estimated 150 by 31 um. The top follows from them: two abutted banks per row, a band of 102 um (two 31 um
lanes around the MAC slab) and a 20 um east strip give a die of 307.44 by
416.34 um, 1.35 times as tall as wide. All three levels stand in their
``config.mk`` files. The MAC has since been sized again, at 147.96 by 39.96 um,
after its RTL shrank to 20,397 cells (see the MAC placement record). The bank
and the top must be sized again if
``REPACK_WIDTH`` or the bank RTL changes its size by more than a few percent.
