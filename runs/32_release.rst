Run 32: release 1.5 from a clean checkout
=========================================

Commit ``26334e4`` carries revision 2 of the top (the patches, the ECO
map, the routing session and splice, the revision's sign-off configuration
and checks) and run 31's record. It was cloned into an empty folder with
an empty build folder and built with ``make signoff
SIGNOFF_WHOLE_FLAGS=--release``: release 1.4 first (synthesis, both
layouts, whole sign-off runs of the partition under all three loads and
of the top under the functional load, the top's power and drop under the
shift and memory-test loads, and the own checks), then the revision on
release 1.4's routed top, its whole sign-off run, its power and drop under
the other two loads and its own checks. It passed in 154 minutes 23
seconds of wall time on 15 cores, the first 40 minutes beside a CI run at
low priority::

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
    SIGNOFF PASS las_top_rev2: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PARTIAL las_top_rev2-shift (not signed off): 2 passed; ...  (power and drop only)
    SIGNOFF PARTIAL las_top_rev2-bist (not signed off): 2 passed; ...  (power and drop only)
    SCAN SHIFT PASS 68 chains, 484 shift cycles
    METRICS PASS 16 of 16 rows met
    PIN TRACKS PASS 597 pins on their tracks
    PIN TRACKS PASS 2347 pins on their tracks
    PASS spare use: 11 spares that eco_map.tcl uses, in clusters 4, 5, 8, ...
    ECO CHANGES PASS: only the touched nets' wires differ

Every whole run passed the release bars with nothing open, its faults
caught and its goals met: the die-area goals, and the revision's
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
at 0 and ``nets_rerouted`` at 32. The revision's run passed ``record``
against run 31 (25 of 25 figures). The memory test, the four-state reset,
flat timing and the views against flat timing passed on both tops.
Release 1.4's layouts came out byte for byte as in runs 27 to 29
(partition DEF ``7d3337a4...``, top DEF ``aecd36e0...``, top picture
``4f694529...``), and the revision's DEF (``41d3f6c2...``) and its
picture of the rerouted nets (``6e8dc595...``) as in runs 30 and 31, so
every figure equals those runs'. The GDS files differ from the working
build's in their time stamps and were not compared further.

``make handoff`` then passed on the same checkout in 3 minutes 3 seconds
and wrote 75 files: release 1.4's 54 and 21 of the revision
(``las_top_rev2.gds``, ``.v``, ``.lef``, the Liberty views of the
functional, shift and capture modes at SS and FF, the SPEF of each corner,
the spare list, the drop maps of the functional load and the change list
in four files).
