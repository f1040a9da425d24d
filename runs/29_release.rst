Run 29: release 1.4 from a clean checkout
=========================================

Commit ``07c2c75`` carries the spare cells of both levels, the soft
blockage west of the page-table macro, the top's timing views of the shift
and capture modes, the spare checks and run 28's record. It was cloned
into an empty folder with an empty build folder and built with
``make signoff SIGNOFF_WHOLE_FLAGS=--release``: synthesis, both layouts,
whole sign-off runs of the partition under all three loads and of the top
under the functional load, the top's power and drop under the shift and
memory-test loads, and the project's own checks. It passed in
108 minutes 10 seconds of wall time on 15 cores (release 1.3 took 78),
its first minutes beside the end of run 28::

    SIGNOFF PASS las_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS las_part-shift: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS las_part-bist: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS las_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PARTIAL las_top-shift (not signed off): 2 passed; ...  (power and drop only)
    SIGNOFF PARTIAL las_top-bist (not signed off): 2 passed; ...  (power and drop only)
    SCAN SHIFT PASS 68 chains, 484 shift cycles
    SCAN SHIFT PASS 12 chains, 451 shift cycles
    METRICS PASS 16 of 16 rows met
    PIN TRACKS PASS 597 pins on their tracks
    PIN TRACKS PASS 2347 pins on their tracks

Every whole run passed the release bars with nothing open, its faults
(four at each level) caught, its goals met (the top's die area among
them) and its figures within run 28's record. Both layouts came out byte
for byte as in runs 27 and 28 (partition DEF ``7d3337a4...``, top DEF
``aecd36e0...``, top picture ``4f694529...``), so every figure equals run
28's. ``make handoff`` then passed on the same checkout and wrote
54 files in 1 minute 41 seconds, among them ``las_part_spares.csv`` (90
spares), ``las_top_spares.csv`` (323) and the four test-mode views, each
of which loaded and timed its 136 scan ports against their own phases.

Release 1.3 was rebuilt from a clean checkout of ``6f5e5c1`` on the same
machine (``make final-las_part final-las_top``, 8 threads, 10 minutes):
the partition's DEF ``064ea9be...``, the top's DEF ``193d2285...`` and the
top's picture ``ae9416b7...`` are byte for byte those of run 24. Its
sign-off runs were not repeated, and its GDS files were not compared.
