Partition: M6 straps and the clock tree's cells
===============================================

After the bank channels were cleared, the partition's global route still
left 33 tracks on 32 gcell edges over the router's derated capacity, all
horizontal and in the band under banks 3 to 5 (run 01). The final report
of the first global route put most of the overflow on M6 (131 tracks) and
M4 (209). M6 is the only horizontal layer over the banks, and the
partition's M6 straps, which are also its supply pins, took about a fifth
of its tracks (two straps of 0.288 um and their spacing every 4.32 um).

In the same step the clock tree moved from the first threshold voltage
(RVT) to LVT buffers. The top balances its own registers against the
partitions' registers, so the partitions' insertion delay sets the top's
clock latency, and the 5% derates on a long latency spread the arrivals
that the port budgets count from (run 04).

Three grids were tried, each with the LVT tree:

.. list-table::
   :header-rows: 1

   * - M6 straps
     - over capacity, first route / after repair
     - supply pin shapes per net
     - static drop at the workload
   * - 0.288 um, 4.32 um pitch (RVT tree)
     - 384 / 33 tracks
     - 16
     - 0.198% at 44.5 mW
   * - 0.288 um, 8.64 um pitch
     - 16 / 11 tracks
     - 8
     - 0.416% (over the 0.4% share), ``drop/VDD`` at a tree buffer at 19.2, 67.2 um
   * - 0.16 um, 4.32 um pitch
     - 17 / 6 tracks
     - 16
     - 0.340% at 56.7 mW

Sign-off feeds the block over its M6 pin shapes, so the drop follows how
far a cell sits from the nearest strap, not the straps' width. Halving the
count went over the share; narrowing the straps kept it. The kit allows
0.032, 0.16 or 0.288 um on M6 with these rules, and 0.16 um is used. The
power rose between the first and the last run because the workload's
counting window changed in the bench; the drop of the first grid was not
measured at the new power.

With the LVT tree the tree builder's estimate of the latency fell from
258 to 263 ps to 212 to 223 ps, and sign-off measured 232 ps (269 ps with
the RVT tree). The whole run on the last grid (``signoff run
signoff/las_part.toml --record``):

.. list-table::
   :header-rows: 1

   * - figure
     - RVT tree, 0.288 um straps
     - LVT tree, 0.16 um straps
   * - setup slack (SS)
     - +43.9 ps
     - +70.0 ps
   * - hold slack (FF, all modes)
     - +5.4 ps
     - +10.3 ps
   * - clock latency, skew, port skew
     - 269, 5.6, 2.8 ps
     - 232, 8.4, 4.3 ps
   * - cell area (no fill, decap or tap), SLVT share
     - 2,483 um2, 0.5%
     - 2,465 um2, 1.5% (of the flow's count)
   * - router violations
     - 0
     - 0

Every layout, timing, power and deck check passed. The run failed on the
bench alone: ``test=starvation`` of the top-level bench fails on the RTL,
the synthesized netlist and the final netlist alike (``completion bits of
handle 0 are 00000011, expected 00000001``), and with it coverage, mutants
and gatesim, which need every run to pass. That failure is not in the
layout and is left to the bench and RTL. The six tracks that stay over the
derated capacity routed with no violation.

.. figure:: 03_las_part_congestion.png

   The six gcells over the derated capacity after the repairs, in the
   signed-off partition. Drawn by ``make congestion-las_part``
   (``scripts/congestion_map.py``) from ``build/las_part/steps/5_1_grt.def``
   and the router's report.
