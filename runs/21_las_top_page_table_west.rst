Top: page-table macro in the west half of a 61.56 um spine
==========================================================

The outline of commit ``d5757a5``: a spine of 228 rows (61.56 um) and a die
of 330.12 x 192.78 um (63,641 um2, 7.0% below release 1.2). The page-table
macro stands upright at x = 125 um, halfway up the spine, mirrored (MY) so
that its pins face the centre, where about 1,100 nets pass and no other
macro or control pin is near. The descriptor macro stays at the centre
against the south edge. The west and east port pins take M4 and M6 in
proportion to their tracks, 2 to 3 tracks apart. The run went to the final
layout at 8 threads, and the layout is the one that run 23 signs off.

The first global route ended with a total overflow of 82 (268 in release
1.2), and 67 gcells were over capacity after the repairs (701), all beside
the page-table macro and in small spots at the centre:

.. image:: 21_las_top_congestion.png

Detailed routing ended without violations. Worst paths after global
routing, by class, at SS with the global routes' estimates
(``make classes-las_top``)::

    u_write_port -> partition                        55  worst    30.1
    u_clock_reset -> output port wr_*                 1  worst    31.9
    partition -> u_read_port.u_combine               20  worst    37.0
    u_clock_reset -> output port rd_*                 2  worst    48.4
    u_launch_buffer -> output port rd_*              11  worst    56.0

No path to or from either macro was within 100 ps of failing. The drop
estimate of the placed design (``make ir-las_top``, before the clock tree,
away from the clock roots) was 0.77% on VDD and 1.00% on VSS, against
0.77% and 1.12% for the placed design of release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 19)
     - this run
   * - die
     - 330.12 x 207.36 um, 68,454 um2
     - 330.12 x 192.78 um, 63,641 um2
   * - placement estimate, overflow
     - 252 gcells (first flow)
     - 63 gcells
   * - first global route, total overflow
     - 268
     - 82
   * - gcells over capacity after repairs
     - 701
     - 67
   * - setup after global routing (flow's estimate)
     - +18.6 ps
     - +28.5 ps
   * - hold buffers added at global routing
     - 1,375 (second pass)
     - 2,471
   * - flow's final report, setup at SS and hold at FF
     - +28.3 and +11.6 ps (sign-off)
     - +31.5 and +15.8 ps
   * - cells, cell area (flow's final report)
     - 39,502, 4,851 um2
     - 41,099, 5,007 um2

The global route placed more hold buffers than release 1.2, mostly on the
write port's inputs and the scan paths into the partitions. Decision: this
outline goes to sign-off (run 23).
