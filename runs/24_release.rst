Run 24: release 1.3 from a clean checkout
=========================================

Commit ``6f5e5c1`` carries the top's new outline (runs 20 to 23): a spine
of 61.56 um, a die of 330.12 x 192.78 um (63,641 um2, 7.0% below release
1.2) and the page-table macro in the spine's west half, with the die-area
goal of 64,000 um2 in the top's configuration and the record of run 23.
It was cloned into an empty folder with an empty build folder and built
with ``make signoff SIGNOFF_WHOLE_FLAGS=--release``: synthesis, both
layouts, whole sign-off runs of the partition under all three loads and of
the top under the functional load, the top's power and drop under the
shift and memory-test loads, and the project's own checks. It passed in
77 minutes 33 seconds of wall time on 15 cores::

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
at each level) caught, its goals met (the top's die area among them) and
its figures within the record. The partition's layout came out byte for
byte as in releases 1.0 to 1.2 (DEF ``064ea9be...``), and the top's as in
runs 21 and 23 (DEF ``193d2285...``, picture ``ae9416b7...``), so every
figure equals run 23's: top setup +35.6 ps and hold +12.6 ps, partition
+76.5 and +14.5 ps; flat timing +30.8 ps setup at SS and +12.6 ps hold at
FF; the views within +7.4 and -15.1 ps of flat timing.

.. list-table:: Static drop (estimates, typical-only SRAM models)
   :header-rows: 1

   * - load
     - las_part
     - las_top
   * - functional
     - 0.323% at 56.6 mW
     - 1.90% VDD, 1.25% VSS at 265.3 mW
   * - shift
     - 0.122% at 28.6 mW
     - 0.802% VDD, 0.388% VSS at 121.8 mW
   * - memory test, all at once
     - 0.331% VDD, 0.348% VSS at 55.4 mW
     - 1.82% VDD, 0.81% VSS at 238.1 mW

Memory test on the netlist and the four-state reset passed as in run 23.
``make handoff`` then passed on the same checkout, with 48 files in
``build/handoff``.

Release 1.2 stays buildable from its own commit: a clean checkout of
``35124d7`` with an empty build folder ran ``make final-las_part
views-las_part final-las_top`` in 8 minutes 47 seconds and gave both
layouts byte for byte as in run 19 (partition DEF ``064ea9be...``, top DEF
``faea9c84...``). Its sign-off runs were not repeated.
