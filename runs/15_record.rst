Run 15: whole runs recorded on the 238-row layouts
==================================================

The partition lost one row (238 rows, 160.056 x 65.61 um, top 330.12 x
207.36 um) to hold 54% utilization at the cell area of run 14, and its ECO
repairs the scan_mode net, which the layout's constraints hold at 0 and so
no repair saw: the shorter partition had left its 17 loads at 343 ps of
slew against the library's 320 ps. Both levels were rebuilt from commit
``1a0b922`` and ran whole with ``--record`` (``make signoff-las_top
SIGNOFF_FLAGS=--record``), with the four faults of the configurations and
the views' check against flat timing now part of the runs::

    SIGNOFF PASS las_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS las_part-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS las_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The partition's setup slack rose from +51.0 to +76.5 ps with the denser
placement.

.. list-table::
   :header-rows: 1

   * - figure
     - las_part
     - las_top
   * - setup slack, worst (SS)
     - +76.5 ps
     - +28.3 ps
   * - hold slack, worst (FF)
     - +14.5 ps
     - +11.6 ps
   * - static drop, functional load (estimate, pessimistic in the bank load)
     - 0.323% (56.6 mW), limit 0.4%
     - 1.90% (265.3 mW), limit 2.0%
   * - static drop, shift load (estimate)
     - 0.122% (28.6 mW)
     - 0.816% (121.8 mW)
   * - utilization, cells placed
     - 54.0%, 17,520
     - 39,502
   * - die area
     - 10,501 um2 (goal at most 10,600)
     - 68,453 um2 (goal at most 68,850)

The project's own checks on the same layouts:

* metrics: 13 of 13 rows met, partition utilization 54.0%, SLVT share
  7.4% of 109,582 cells, hold buffers 2.02% of cell area (``make -f
  scripts/checks.mk metrics`` on the recorded reports);
* flat timing, every mode at SS and FF: setup +28.7 ps (functional, SS),
  hold +11.9 ps (shift and capture, FF); the views against flat timing at
  most 7.6 ps more slack and 15.2 ps less (read on the layouts before the
  partition's scan_mode repair, whose one buffer moves no clocked path);
* scan shift, memory test and four-state reset passed on the netlists
  before that repair. The clean checkout of run 16 runs every own check
  on the final netlists.
