The kit's extra DRC rules
=========================

The sign-off leaves the kit's extra DRC rules out of a block of over 10,000
cells, as a release does, so they had never run on this layout. They ran
once through signoff/pda_extra_rules.toml, which differs from
signoff/pda.toml only in ``[decks] extra_rules = true`` (and in the comments
that say so), with ``--only drc`` and a folder of its own.

On the signed-off layout of run 006 (commit a20382b):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1756 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; gds/wires: 0 shapes of the database are missing from the GDS

On the final layout of this closure (commit 36993f9 and later, whose layout
files are unchanged since; DEF sha256 1080b502..., GDS sha256 5426596...):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1823 s
   deck: ran 862 KLayout rules; gds/wires: 0 shapes of the database are missing from the GDS
   inputs: build/pda/final/pda_top.gds 5426596837145fd117f641e70761e06be8c8281564c78146c397da23d7428f98

The release run rebuilt this layout from a clean checkout (run 012): its DEF
has the same checksum, and its GDS differs only in the header's dates (a
KLayout comparison of the two found the same cells and shapes).

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Markers, run 006 layout
     - Markers, final layout
   * - Main rules (every sign-off run)
     - 590
     - 0
     - 0
   * - Main and extra rules
     - 862
     - 0
     - 0

Each of the deck's parts (front end, back end, wells and six parts of the
extra rules) reported "Number of DRC errors for maximum rule set: 0", and
its marker database holds no item. The longest part took 26 minutes on one
core.

Not run: the density rules, since the block draws no metal fill and leaves
fill to the chip (Integration notes, Metal fill). The memories are black
boxes to the deck, as in every sign-off run.
