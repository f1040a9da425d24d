Spare cells in both levels, first pass
======================================

Commit ``25e7224`` in its first form, without the soft blockage of run 27:
the spare clusters of both levels (specification, *Floorplan*, *Spare
cells*), with the partition's six sites
and the top's 17 taken as a greedy cover at 20 um of the control registers
in release 1.3's global placements (run 24). Both levels were built to GDS
at 8 threads, and each was timed by a sign-off run of its ``slack`` check
alone.

The partition came out as planned in area. The spares add 11.9 um2, and
repair and the tree 4.6 um2 more, so utilization rose from 54.03% to
54.38%, still 54%. Timing moved more: the worst setup path, ``wr_slot[2]``
into ``u_write.entry_pending[42]``, has +36.5 ps against +76.5 ps in
release 1.3, because the capture register's leaf of the tree now arrives
31 ps before the mean arrival from which the port budget counts. The
clusters in the band of logic sit among the staging buffer's control
registers, and legalization and the tree around them changed, though the
spares themselves are on no path. No partition was built without spares,
so that cause was not isolated.

.. list-table::
   :header-rows: 1

   * - las_part, sign-off ``slack``
     - release 1.3 (run 24)
     - with spares
   * - setup at SS, hold at FF
     - +76.5 ps, +14.5 ps
     - +36.5 ps, +15.0 ps
   * - cell area, utilization
     - 2,514.2 um2, 54.03%
     - 2,530.7 um2, 54.38%

The top read the partition's new views, and its floorplan's sizing and
global placement changed with them, so nothing of release 1.3's top
placement was kept. Global routing then overflowed by 3,369 (818 on M2,
800 on M4, 1,742 on M6) in the page-table macro's column, against 82 in
run 21, and setup repair at global route added 3,088 buffers against 76.
The detailed route was clean and sign-off's ``slack`` passed at +11.6 ps
setup and +15.2 ps hold, but the top had 44,499 cells and 5,335 um2
against 41,099 and 4,945 um2.

The spare reach check failed at the top: 195 of 1,593 control registers
lay beyond 24 um of every cluster, the farthest at 66.3 um, because the
allocator's registers had moved west of the page-table macro where the
sites of release 1.3's placement had no cluster.

.. image:: 25_las_top_congestion.png

Decision: the sites are generated from the level's own global placement
in the flow that places the spares, and the top's congestion was traced
first (run 26).
