Run 19: release 1.2 from a clean checkout
=========================================

Commit ``35124d7`` adds the memory-test load of run 18 and the pin tracks
check to release 1.1. It was cloned into an empty folder with an empty
build folder and built with ``make signoff SIGNOFF_WHOLE_FLAGS=--release``:
synthesis, both layouts, whole sign-off runs of the partition under all
three loads and of the top under the functional load, the top's power and
drop under the shift and memory-test loads, and the project's own checks.
It passed in 83 minutes 8 seconds of wall time on 15 cores::

    SIGNOFF PASS las_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS las_part-shift: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS las_part-bist: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS las_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PARTIAL las_top-shift (not signed off): 2 passed; ...  (power and drop only)
    SIGNOFF PARTIAL las_top-bist (not signed off): 2 passed; ...  (power and drop only)
    SCAN SHIFT PASS 68 chains, 484 shift cycles
    SCAN SHIFT PASS 12 chains, 451 shift cycles
    METRICS PASS 13 of 13 rows met
    PIN TRACKS PASS 597 pins on their tracks
    PIN TRACKS PASS 2347 pins on their tracks

Every whole run passed the release bars with nothing open, its faults (four
at each level) caught and its figures within the record. The layouts and
the layout picture came out byte for byte as in runs 15 to 18 (partition
DEF ``064ea9be...``, top DEF ``faea9c84...``), so every figure equals the
earlier runs':

.. list-table:: Static drop (estimates, typical-only SRAM models)
   :header-rows: 1

   * - load
     - las_part
     - las_top
   * - functional
     - 0.323% at 56.6 mW
     - 1.90% VDD, 1.18% VSS at 265.3 mW
   * - shift
     - 0.122% at 28.6 mW
     - 0.816% VDD, 0.450% VSS at 121.8 mW
   * - memory test, all at once
     - 0.331% VDD, 0.348% VSS at 55.4 mW
     - 1.85% VDD, 0.97% VSS at 238.3 mW

Setup and hold: partition +76.5 and +14.5 ps, top +28.3 and +11.6 ps.
Flat timing, the views against flat timing, memory test on the netlist and
the four-state reset passed as in run 17. ``make handoff`` then passed on
the same checkout, with 48 files in ``build/handoff`` (the drop maps of
the memory-test load added).
