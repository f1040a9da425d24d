Run 14: make signoff from a clean checkout
==========================================

Commit ``5f36d08`` was cloned into an empty folder with an empty build
folder and built with ``make signoff SIGNOFF_FLAGS=--record``: both levels
from synthesis to GDS, the four sign-off runs and the project's own
checks. It took 70 minutes of wall time on 15 cores. The partition's DEF
and the top's DEF came out byte for byte as those of run 13
(``b04c1253...`` and ``719a585f...``), so the layouts of run 13 are the
ones signed off here::

    SIGNOFF PASS las_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS las_part-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS las_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL las_top-shift (not signed off): 2 passed (power and ir)

The project's own checks passed but one: scan shift through all 68
chains, memory test with planted faults, four-state reset on the RTL and
the final netlist, and flat timing in every mode and corner. The metrics
missed one row::

    utilization                        las_part  53.4%      54%        FAIL
    hold buffer area                   las_top   4.03% (2622 cells, 198.1 um2)  < 8%  pass
    METRICS FAIL 12 of 13 rows met

The partition's outline was set from the routed cell area of its first full
pass (2,515 um2, 239 rows, 53.7% in run 12). The SLVT tree and the ECO's
trimming took the cell area to 2,461 um2, and 239 rows then hold 53.4%,
which rounds away from the specification's 54%. Run 15 takes one row out.

.. list-table::
   :header-rows: 1

   * - figure
     - las_part
     - las_top
   * - setup slack, worst (SS)
     - +51.0 ps
     - +26.0 ps
   * - hold slack, worst (FF)
     - +8.5 ps
     - +13.7 ps
   * - static drop, functional load (estimate, pessimistic in the bank load)
     - 0.315% (56.6 mW), limit 0.4%
     - 1.915% (264.5 mW), limit 2.0%
   * - static drop, shift load (estimate)
     - 0.122% (28.6 mW)
     - 0.820% (121.5 mW)
   * - cells, placed
     - 17,474
     - 40,732
   * - flat timing, functional setup (SS) and hold (FF)
     - +25.9 ps, +13.9 ps
     -

The faults of the configurations (commit ``afa7108``) and the views'
check against flat timing (``188853c``) came after this commit and were not
part of this run.
