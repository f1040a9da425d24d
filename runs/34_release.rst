Run 34: release 1.6 from a clean checkout
=========================================

Commit ``a0a4215`` carries the mended RTL, the locked testbench, the top's
new spare sites and run 33's record. It was cloned into an empty folder
with an empty build folder and built with ``make signoff
SIGNOFF_WHOLE_FLAGS=--release``: synthesis and both layouts, whole
sign-off runs of the partition under all three loads and of the top under
the functional load, the top's power and drop under the shift and
memory-test loads, and the own checks. It passed in 44 minutes 51 seconds
of wall time on 15 cores, the first 17 minutes beside a CI run of the
same commit at low priority::

    SIGNOFF PASS las_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS las_part-shift: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS las_part-bist: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS las_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PARTIAL las_top-shift (not signed off): 2 passed; ...  (power and drop only)
    SIGNOFF PARTIAL las_top-bist (not signed off): 2 passed; ...  (power and drop only)
    SCAN SHIFT PASS 68 chains, 485 shift cycles
    SCAN SHIFT PASS 12 chains, 451 shift cycles
    METRICS PASS 16 of 16 rows met
    PIN TRACKS PASS 597 pins on their tracks
    PIN TRACKS PASS 2347 pins on their tracks

Every whole run passed the release bars with nothing open, its faults
caught and its goals met, and the top's run passed ``record`` against
run 33 (25 of 25 figures). The memory test, the four-state reset on RTL
and final netlist, flat timing (+30.0 ps setup at SS, +14.4 ps hold at
FF) and the views against flat timing passed. Both layouts came out byte
for byte as in the working build (MD5 of the partition DEF
``7d3337a4...``, release 1.4's; top DEF ``3d9958e6...`` and picture
``dcbdec6c...``, run 33's), so every figure equals run 33's. The
partition's synthesis and layout ran again because a comment in its
constraints changed, and gave the same DEF.

``make handoff`` then passed on the same checkout in 38 seconds and
wrote 53 files and the constraints folder: both levels' GDS, netlists,
SPEF of each corner, the partition's LEF and Liberty views, the top's
LEF and its Liberty views of the functional, shift and capture modes at
SS and FF, pin order, pin tracks, scan chain lists, spare lists and the
drop maps of the three loads.

CI (``.ci/run`` with an empty HOME, in a fresh clone of ``a0a4215``)
passed in 17 minutes 26 seconds, the unit benches among its steps.

Not done: the GDS files were not compared with the working build's, since
they carry time stamps.
