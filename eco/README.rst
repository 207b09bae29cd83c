ECO patches
===========

A change made as an ECO keeps its RTL here as a unified diff, which the build
applies to a copy of the tree.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``in1.patch``
     - IN-1 fix: a refused install names a way of its full set that counts
       children and parks its node, and the sequencer purges that node's
       cached descendants with the new bank operation evict (``req_op`` 7).
       It changes ``koala_pkg.sv``, ``koala_bank.sv``,
       ``koala_bank_lookup.sv``, ``koala_router.sv`` and
       ``koala_sequencer.sv``, and adds ``koala_seq_purge.sv``. The patch
       applies to commit 7fbd9ea. ``rtl/`` contains the change, and no build
       applies the patch.
   * - ``in1_set_sharing.py``
     - checks the property of the level hash that the purge's choice rests
       on: the set that a node installs into holds at most two of its
       ancestors, the root among them, and at most one level 3 node, so at
       most two of its ways may not be purged for it
       (``python3 eco/in1_set_sharing.py``, about 5 s, or with
       ``--level-step 0`` to see it fail)

The document *IN-1 fix: the engine purges a node that blocks a set* states the
change, its bound and its cost, and the specification and the interface
document describe the behaviour.

Paths in a patch are relative to the repository root, with one leading
directory (``a/`` and ``b/``) to strip. To see ``in1.patch`` on the tree that
it was written against, apply it to a copy of that commit:

.. code-block:: sh

   rm -rf build/eco/in1 && mkdir -p build/eco/in1
   git archive 7fbd9ea rtl tb tests scripts Makefile | tar -x -C build/eco/in1
   patch -d build/eco/in1 -p1 --no-backup-if-mismatch < eco/in1.patch
