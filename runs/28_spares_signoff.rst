Run 28: sign-off of the layouts with spare cells, recorded
==========================================================

The layouts of run 27 (commit ``ea377cc`` and its configuration comments,
which rebuilt both placements byte for byte) went through
``make signoff SIGNOFF_FLAGS=--record`` in the working build at 8 threads:
whole sign-off runs of the partition under the functional, shift and
memory-test loads and of the top under the functional load, the top's
power and drop under the shift and memory-test loads, and every check of
the project's own. The run renewed ``runs/signoff.csv`` (commit
``07c2c75``).

::

    SIGNOFF PASS las_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS las_part-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS las_part-bist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS las_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PARTIAL las_top-shift (not signed off): 2 passed  (power and drop only)
    SIGNOFF PARTIAL las_top-bist (not signed off): 2 passed  (power and drop only)
    spare flops outside the chains by design: 18 (las_part, per copy) and 51 (las_top)
    SCAN SHIFT PASS 68 chains, 484 shift cycles
    SCAN SHIFT PASS 12 chains, 451 shift cycles
    METRICS PASS 16 of 16 rows met
    PIN TRACKS PASS 597 pins on their tracks
    PIN TRACKS PASS 2347 pins on their tracks

The memory-test and four-state reset checks passed on the final
netlists, flat timing passed every mode at SS and FF, and ``metrics``
states the spares: 90 cells and 11.9 um2 in the partition (0.47% of its
cell area), 323 and 43.1 um2 at the top (0.84%), 0.60% in all, with the
partition's utilization at 54.4%. ``record`` is not applicable in a run
that writes the record. The whole run took 93 minutes. No check of
sign-off needed an entry for the spares: equivalence, the RTL match, the
structure check (no constant output or badly driven net beyond those
listed before) and the electrical checks passed with the tied inputs and
open outputs as they are.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 24)
     - this run
   * - partition setup at SS, hold at FF
     - +76.5 ps, +14.5 ps
     - +36.5 ps, +15.0 ps
   * - top setup at SS, hold at FF
     - +35.6 ps, +12.6 ps
     - +34.4 ps, +13.1 ps
   * - top shift and capture setup at SS
     - +224.7 ps
     - +438.5 ps
   * - flat timing, setup at SS, hold at FF
     - +30.8 ps, +12.6 ps
     - +33.7 ps, +10.3 ps (shift and capture)
   * - views against flat timing
     - +7.4 ps, -15.1 ps
     - +8.0 ps, -16.6 ps
   * - partition cell area (sign-off), power
     - 2,465.3 um2, 56.6 mW
     - 2,481.8 um2, 56.7 mW
   * - top cell area (sign-off), power
     - 4,944.8 um2, 265.3 mW
     - 5,045.2 um2, 267.1 mW

.. list-table:: Static drop (estimates, typical-only SRAM models)
   :header-rows: 1

   * - load
     - las_part, limit 0.4%
     - las_top, limit 2.0%
   * - functional
     - 0.290% VDD, 0.305% VSS
     - 1.87% VDD, 1.23% VSS
   * - shift
     - 0.122% VDD, 0.121% VSS
     - 0.795% VDD, 0.388% VSS
   * - memory test, all 34 macros at once
     - 0.309% VDD, 0.327% VSS
     - 1.80% VDD, 0.81% VSS

The partition's setup margin is 40 ps below release 1.3's, on the port
path from ``wr_slot[2]`` into the staging buffer's pending bits (run 25).
The top's shift and capture margin rose to +438.5 ps. The recovery path
from ``jtag_trst_n`` that bound release 1.3 through nine repair buffers
now passes four (+466.5 ps into ``u_tap.jtag_tdo``).
