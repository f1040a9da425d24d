Top: a 61.56 um spine with both macros at the centre
====================================================

The first question for a shorter spine was whether the page-table macro
could stay where release 1.2 had it, upright against the spine's north
edge at the centre, above the descriptor macro. The outline was that of
commit ``d5757a5`` (spine of 228 rows, 61.56 um, die 330.12 x 192.78 um,
port pins on M4 and M6 in proportion to their tracks), with the macro
placement of release 1.2. The run went to global routing at 3 threads.

Global routing failed (GRT-0116, routing finished with congestion). Its
first pass ended with a total overflow of 9,888, 4,678 of it on M6, 2,080
on M2 and 1,607 on M4, and 2,570 gcells were still over capacity in the
final report. The map shows the whole centre column over capacity, from
the south pins in the channel to the north partitions' inner ends:

.. image:: 20_las_top_congestion.png

At the centre the two macros leave M2 and M4 over about 9.5 um of the
spine's height, about 410 tracks, and M6 adds 825, against 1,500 to 1,800
nets that cross there in release 1.2 (specification, *Floorplan*). With
the old spine of 76.14 um the same column had 24 um of M2 and M4.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 19)
     - both macros at the centre, 228 rows
   * - spine
     - 76.14 um
     - 61.56 um
   * - first global route, total overflow
     - 268
     - 9,888
   * - gcells over capacity after repairs
     - 701
     - global routing stopped

Decision: the page-table macro leaves the centre (run 21). The run was not
timed and its drop was not estimated.
