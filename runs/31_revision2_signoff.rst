Run 31: sign-off of revision 2, recorded
========================================

The revision's layout of run 30 (commit ``3ba5260`` for the bench and
model patches, with the layout rules of ``9e3e1ca``) went through a whole
sign-off run with ``--record`` in the working build, then its power and
drop under the shift and memory-test loads, and the project's own checks
with ``REVISION=las_top_rev2``. Release 1.4's runs of run 28 are the
partition's and the start's. The run added the revision's rows to
``runs/signoff.csv``.

::

    PASS  frozen       16 of 16 items passed, 369 s
    PASS  bench        21 of 21 items passed, 397 s
    PASS  equiv        6 of 6 items passed, 417 s
    PASS  gatesim      24 of 24 items passed, 467 s
    PASS  rtl          6 of 6 items passed, 469 s
    PASS  mutants      2 of 2 items passed, 670 s
    PASS  lvs          7 of 7 items passed, 934 s
    PASS  drc          3 of 3 items passed, 1776 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       5 of 5 items passed, 160 s
    SIGNOFF PASS las_top_rev2: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PARTIAL las_top_rev2-shift (not signed off): 2 passed  (power and drop only)
    SIGNOFF PARTIAL las_top_rev2-bist (not signed off): 2 passed  (power and drop only)

The goals include ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and ``nets_rerouted`` at 32, their bound. The five
faults are release 1.4's four, planted in the revision's netlist and
caught by the scan shift check on it, and the revision's own: release
1.4's clearing rule planted in the RTL patch, which the bench caught in
``conflicts`` and ``alloc_retire``. The whole run took 35 minutes.

Own checks on the revision::

    SCAN SHIFT PASS 68 chains, 484 shift cycles
    pass  +test=mbist, pass  +test=mbist_fault +las_fault_macro=21
    pass  RTL and final netlist, seeds 1 to 3 (four-state reset)
    METRICS PASS 16 of 16 rows met
    PIN TRACKS PASS 597 pins on their tracks
    PIN TRACKS PASS 2347 pins on their tracks
    PASS spare use: 11 spares that eco_map.tcl uses, in clusters 4, 5, 8, ...; 0 spares used that it does not name
    ECO CHANGES PASS: only the touched nets' wires differ

Flat timing passed every mode at SS and FF (func SS setup +35.1 ps, shift
and capture FF hold +10.4 ps), and the partition's views against flat
timing stayed within +8.0 and -16.6 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 28)
     - revision 2 (this run)
   * - top setup at SS, hold at FF (every mode)
     - +34.4 ps, +13.1 ps
     - +35.2 ps, +13.0 ps
   * - shift and capture setup at SS, hold at SS
     - +438.5 ps, +41.3 ps
     - +438.5 ps, +41.3 ps
   * - flat timing, setup at SS, hold at FF
     - +33.7 ps, +10.3 ps
     - +35.1 ps, +10.4 ps
   * - power, functional and shift loads
     - 267.11 mW, 121.92 mW
     - 267.11 mW, 121.92 mW
   * - drop, functional and shift loads (estimates)
     - 1.87%, 0.795%
     - 1.87%, 0.795%
   * - wire length, vias
     - 631,399 um, 453,841
     - 631,690 um, 454,154
   * - cells, cell area
     - 41,852, 5,045.2 um2
     - 41,852, 5,045.2 um2

Worst slack by class (``make eco-paths-las_top_rev2``, from both runs'
endpoint slacks) moved one class: the core reset into the zero-read
counter, from +143.3 to +79.3 ps at SS, through the spare AND2. Every other
class within 100 ps moved by 0.8 ps or less, the port paths by the clock's
0.4 ps later arrival at the top's registers::

    func SS setup
      class                                            paths   before    after   change
      input port rd_* -> u_read_port                      24     34.4     35.2     +0.8
      u_read_port.u_combine -> output port rd_*         1024     63.0     62.2     -0.8
      u_clock_reset -> u_regs                             24    143.3     79.3    -63.9

Not run in this record: the hand-off views of the revision were built
(``make views-las_top_rev2``) but not compared with flat timing, as for
release 1.4's test-mode views.
