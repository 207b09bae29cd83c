ECO patches
===========

The released RTL under ``rtl/`` is frozen, so that ``make`` still rebuilds the
signed-off databases from it. A change that is made as an
ECO keeps its RTL here as a unified diff against that tree, and the build
applies it to a copy.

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
       ``koala_sequencer.sv``, and adds ``koala_seq_purge.sv``.
   * - ``in1_set_sharing.py``
     - checks the property of the level hash that the purge's choice rests
       on: the set that a node installs into holds at most two of its
       ancestors, the root among them, and at most one level 3 node, so at
       most two of its ways may not be purged for it
       (``python3 eco/in1_set_sharing.py``, about 5 s, or with
       ``--level-step 0`` to see it fail)

The document *IN-1 fix: the engine purges a node that blocks a set* states the
change, its bound and its cost, and the specification and the interface
document describe the behaviour from release 1.3 on.

Paths in a patch are relative to the repository root, with one leading
directory (``a/`` and ``b/``) to strip. The build applies it to a copy under
``build/eco/``, together with the testbenches and scripts, so that the
copy's own Makefile runs the benches on the patched RTL:

.. code-block:: sh

   rm -rf build/eco/in1 && mkdir -p build/eco/in1
   cp -r rtl tb tests scripts Makefile build/eco/in1/
   patch -d build/eco/in1 -p1 --no-backup-if-mismatch < eco/in1.patch
   make -C build/eco/in1 rtl unit bench review

A patch that no longer applies makes ``patch`` fail, and the copy is then not
used.
