Top without spares on the partition with spares
===============================================

Run 25's top overflowed in the page-table macro's column. To tell the
top's own spares from the partition's new views as the cause, the top was
built to global routing from commit ``1b1991a``'s parent with the top's
spare settings taken out and the partition of run 25 (a worktree at
8 threads).

.. list-table::
   :header-rows: 1

   * - global routing of las_top
     - release 1.3 (run 21)
     - run 25, with spares
     - without the top's spares
   * - overflow before repair
     - 82
     - 3,369
     - 3,451
   * - buffers of repair_design after the tree
     - 11,351
     - 12,891
     - 13,009

Without its spares the top overflowed just as much, so the spares are not
the cause. In both, global placement had put the 64 descriptor-valid flags
(``u_alloc.desc_valid``, x = 99 to 140 um) and the page-table's test engine
(x = 101 to 110 um) west of the page-table macro, which stands at
x = 120.8 to 129.2 um with its pins facing east. In release 1.3 they were
at x = 142 to 155 um. Their wires to the allocator at the centre cross the
column, whose horizontal tracks the through traffic already takes to 71%
(specification, *Floorplan*, *Spine*). Global placement is timing-driven,
and the partition's new views changed the weights enough to tip it.

Decision: keep global placement out of the spine between the write port
and the page-table macro (run 27).
