Top: global placement kept west of the page-table macro
=======================================================

Run 26 traced the top's congestion to the allocator's registers placed
west of the page-table macro. A soft placement blockage over the spine's
height from x = 60 um to 1 um short of the macro (``place_guides.tcl``,
before the top's global placement) keeps global placement out of that
stretch, where only repeaters of the through traffic belong; repair and
legalization still place cells there. It was tried first without the
top's spares (worktree, 6 threads), then in the working build with the
spares at sites generated again from the new global placement (8 threads,
commit ``25e7224``).

With the blockage the 64 descriptor-valid flags land at x = 167 to 178 um
and the page-table's test engine at x = 151 to 169 um, east of the macro
as in release 1.3. Global placement leaves 143 cells between x = 60 and
120 um, against 3,063 in release 1.3 and 5,339 in runs 25 and 26, and no register.

.. list-table::
   :header-rows: 1

   * - global routing of las_top
     - release 1.3 (run 21)
     - run 25
     - blockage, no spares
     - blockage and spares
   * - overflow before repair
     - 82
     - 3,369
     - 1,014
     - 968
   * - setup repair at global route, buffers
     - 76
     - 3,088
     - 178
     - 96
   * - setup after that repair
     - +28.5 ps
     - +3.5 ps
     - +17.7 ps
     - +24.0 ps

Every run ended global routing with one gcell edge over capacity, and the
detailed routes were clean. The overflow before repair stays above release
1.3's, in the same column (``27_las_top_congestion.png``), because repair
adds about 2,000 buffers more after the tree (13,415 against 11,351).

.. image:: 27_las_top_congestion.png

The spare reach holds at the top on the placed and the final layouts
(farthest 20.33 um and 21.01 um, at most 24). The flow's own report gives
+33.0 ps setup at SS against +31.5 ps in release 1.3, and sign-off's
``slack`` and ``electrical`` checks passed with +34.4 ps setup and +13.1 ps
hold (``--only``, 4 cores).

.. list-table::
   :header-rows: 1

   * - las_top
     - release 1.3 (run 24)
     - run 25
     - this run
   * - cells, cell area
     - 41,099, 4,945 um2
     - 44,499, 5,335 um2
     - 41,852, 5,107 um2
   * - of these spares
     - none
     - 323, 43.1 um2
     - 323, 43.1 um2
   * - hold buffers, share of cell area
     - 3,407, 4.95%
     - 2,809
     - 3,715, 5.11%
   * - SLVT share of cells
     - 14.2%
     - 15.0%
     - 17.7%
   * - sign-off setup at SS, hold at FF
     - +35.6 ps, +12.6 ps
     - +11.6 ps, +15.2 ps
     - +34.4 ps, +13.1 ps

Decision: the blockage stays. These are the layouts of release 1.4.
