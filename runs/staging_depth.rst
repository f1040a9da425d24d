Staging depth from the first partition synthesis
================================================

The plan sets ``STAGING_DEPTH`` after the first synthesis, within 4 to 7,
to bring the partition nearest 24,000 cells. The partition RTL at commit
``71d9ee2`` was synthesized at SS with the partition's functional
constraints (synthesis script in ``tools/``, scratch copies of the package
per depth). Cells are the mapped netlist's, before scan, placement and
repair.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - registers
   * - 4
     - 9,682
     - 1,477
   * - 6
     - 13,700
     - 2,045
   * - 7
     - 15,180
     - 2,332

No accepted depth reaches the planned 24,000 cells. Depth 7 comes nearest
and is chosen. The plan's figure assumed a larger write path; the units are
not padded to reach it. Placement, the clock tree, scan and hold repair
will add to the count; the placed and routed figures are in the run table.

The partition's unit bench measured the cycles of a wave written while
another is read in the natural orders: 80, 79, 65 and 64 cycles at depths
4, 5, 6 and 7. The peak write rate alone holds at every depth.
