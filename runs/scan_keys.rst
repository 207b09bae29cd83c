Keys on the scan chains
=======================

Finding DR-28 of the design review is that shift mode unloads the keys. The
scan key check (``make scan-keys-mie``, in ``scripts/scan_shift.py``) shows
it on a netlist. It resets the top in functional mode with both clocks at a
10 ns period, writes both keys over AXI, reads ``STATUS`` to confirm that
both key-valid flags are set, stops the clocks with both low, and raises
``scan_en`` and ``test_mode`` together. It then unloads every chain at
200 MHz. A second run writes the inverted keys, and every chain bit that
differs between the two runs is counted as a key bit and named by the flop
that held it.

Flow run 49
-----------

The check ran on the routed netlist of flow run 49
(``results/asap7/koala_mie/base/6_final.v``), with the bank's sign-off
netlist of flow run 52 and the MAC's of flow run 29:

.. code-block:: text

   make scan-keys-mie OWN_NETLIST_mie=.../koala_mie/base/6_final.v \
     OWN_NETLIST_bank=.../signoff/koala_bank/layout/final.v \
     OWN_NETLIST_mac=.../signoff/koala_mac/layout/final.v

Verilator compiled the bench in 249 s with 2 jobs, and the two runs took
6 s. Both read ``STATUS 0000000c``, so the key writes had taken.

.. code-block:: text

   FAIL scan keys koala_mie chain 4: 141 of 3768 bits follow the keys, such as u_axi_regs/key_hash[60]$_SDFFE_PN0P_, ...
   PASS scan keys koala_mie chain 7: no key bit in 3772 bits
   FAIL scan keys koala_mie chain 8: 32 of 193 bits follow the keys, such as u_axi_regs/w_data[21]$_DFFE_PP_, ...
   Key bits by register: u_axi_regs/key_cipher 128, u_axi_regs/key_hash 64, u_axi_regs/w_data 32, u_mac/cipher_key 128, u_mac/hash_key 64
   FAIL scan keys koala_mie: 416 key bits on 8 of 9 chains

===========================  =========  ======================================
Register                     Key bits   Holds
===========================  =========  ======================================
``u_axi_regs/key_hash``      64         the core's copy of ``k_hash``
``u_axi_regs/key_cipher``    128        the core's copy of ``k_cipher``
``u_axi_regs/w_data``        32         the last key word written
``u_mac/hash_key``           64         the MAC partition's key register
``u_mac/cipher_key``         128        the MAC partition's key register
===========================  =========  ======================================

Every one of the 416 key flops of that netlist is on a chain, and nothing
else on the chains follows the keys. The write data register had not been
counted as a key register before this run.

Flow run 55
-----------

The RTL now keeps these registers, and the new key register at the MAC
boundary, off the chains and clears them in every cycle in which
``test_mode`` or ``scan_en`` is 1 (``SCAN_KEEP_OFF`` in the level's flow
settings). Flow runs 54 and 55 took the MAC partition and the top of that
RTL to their first global placement, where the chains are stitched. The
check ran on netlists written from those databases, without tap cells, with
the bank's sign-off netlist of flow run 52:

.. code-block:: text

   read_db .../koala_mie/base/3_1_place_gp_skip_io.odb
   write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} .../views_new/koala_mie.v
   (the same for koala_mac)
   make scan-keys-mie OWN_NETLIST_mie=.../views_new/koala_mie.v \
     OWN_NETLIST_bank=.../signoff/koala_bank/layout/final.v \
     OWN_NETLIST_mac=.../views_new/koala_mac.v

.. code-block:: text

   PASS scan keys koala_mie chain 8: no key bit in 161 bits
   PASS scan keys koala_mie: no key bit on any of 9 chains

Verilator compiled it in 232 s, and both runs again read ``STATUS 0000000c``. The placed netlist has no clock
tree, hold buffers or routing, so the check must be run again on the next
routed top, and ``signoff/pending`` keeps it open until then.

The first version of the bench stopped the functional clocks with ``clk``
high, so the first shift edge was lost and every bit came out one cycle late.
That run counted 418 bits, some of them named after a neighbour of a key
flop. A run with only bit 0 of ``k_hash`` inverted showed its two flops one
place off, which located the fault. The bench now stops both clocks low.

The check compares chain contents only. A MAC in progress when shift mode is
entered still leaves MACs computed under the keys in the MAC pipeline, which
are not key bits and are not looked for.
