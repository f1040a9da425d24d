Partition: outline at 54% and supply pins in pieces
===================================================

Two changes to the partition's floorplan (commit ``035a9b7``), on the RTL
of the freeze (``f4130f5``):

* The core was 247 rows high, from the first synthesis with 10% allowed
  for the tree and repair. Routing used less, and utilization came out at
  50% against the plan's 54%. The routed cell area of run 07 (2,515 um2 in
  the flow's count) sets the height now: 239 rows, a partition of
  160.056 x 65.88 um.
* The M6 straps that are the block's supply pins are cut into pin shapes
  of about 10 um (15 a strap, 225 for each net), ``flow/las_part/supply_pins.tcl``.
  The straps stay whole. The top's drop analysis feeds a block at the
  middle of each pin shape, so with one shape a strap every partition drew
  its 81 mA through the one or two top straps over its middle.

Both whole runs passed, the functional load and the shift load
(``-D load=-shift``, now a whole run, since the top counts a block's power
only from a passing run)::

    SIGNOFF PASS las_part: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    SIGNOFF PASS las_part-shift: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 07 (247 rows)
     - this run (239 rows)
   * - utilization, flow's final report
     - 49.9%
     - 53.7%
   * - placed cells
     - 17,535
     - 17,513
   * - setup slack, worst (func and bist, SS)
     - +70.0 ps
     - +45.4 ps
   * - hold slack, worst (FF)
     - +10.3 ps
     - +6.6 ps
   * - clock latency, skew, port skew (TT)
     - 232 ps, 8.4 ps, 4.3 ps
     - 241 ps, 6.5 ps, 3.6 ps
   * - static drop, functional load (56.7 mW)
     - 0.340%
     - 0.295% (2.07 mV)
   * - static drop, shift load (28.6 mW)
     - 0.132%
     - 0.123% (0.86 mV)
   * - router's markers
     - 0
     - 0

The smaller core cost 25 ps of setup slack and 3.7 ps of hold slack. The
hold margin is near the 4 to 6 ps by which hold inside a block can read
worse in flat timing than alone, so the flat timing check on these layouts
decides whether it holds. Power and drop rest on the banks' typical-only
model and are estimates. The mutant that survives in control logic is the
same as in run 07 (``rtl/las_part_read.sv``, ``!conflict`` stuck at 1).
