Run 17: release 1.1 from a clean checkout
=========================================

Commit ``e703965`` adds a scan shift check of the partition alone, which
reads only the partition's netlist and chain list, and gives the partition's
configuration four faults of its own, all caught by that check:

.. list-table::
   :header-rows: 1

   * - fault
     - planted in the partition's netlist
     - message
   * - ``bank_enabled_in_shift``
     - chip enable of bank 6 tied to 1
     - ``enabled 1804 times in shift``
   * - ``scan_output_not_gated``
     - ``scan_mode`` input of the gate on chain 3's output tied to 1
     - ``scan_out is 1 with scan_mode low``
   * - ``clock_mux_scan_clock_blocked``
     - scan-clock leg of the partition's clock mux tied to 0
     - ``257 bits mismatched`` on every chain
   * - ``clock_gate_test_enable_open``
     - test enable of bank 2's clock gate tied to 0
     - ``test enable not high 1804 times in shift``

The same commit makes the shift check watch each clock gate's test enable
while shifting. Before, an open test enable showed only where the gate's
own enable fell during the shift, which one of four gates tried at the top
did. With the watch, all four were caught (``u_alloc.g_owner[3]``,
``u_scoreboard.g_page[2]`` report gate, ``g_slot[9]`` slot gate,
``g_slot[5]`` fields gate), so the top's fault now expects the watch's
message.

The commit was cloned into an empty folder with an empty build folder and
built with ``make signoff SIGNOFF_WHOLE_FLAGS=--release``: synthesis, both
layouts, every sign-off run at both levels and loads, and the project's own
checks. It passed in 67 minutes 2 seconds of wall time on 15 cores, flows
included::

    PASS  faults       4 of 4 items passed, 20 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS las_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS las_part-shift: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS las_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PARTIAL las_top-shift (not signed off): 2 passed; ...  (power and drop only)
    SCAN SHIFT PASS 68 chains, 484 shift cycles
    SCAN SHIFT PASS 12 chains, 451 shift cycles
    METRICS PASS 13 of 13 rows met

The layouts came out byte for byte as in runs 15 and 16 (partition DEF
``064ea9be...``, top DEF ``faea9c84...``), and so did the layout picture.
The figures equal run 15's:

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - power (mW)
     - drop
   * - las_part
     - +76.5
     - +14.5
     - 56.6
     - 0.323%
   * - las_part, shift load
     - as above
     - as above
     - 28.6
     - 0.122%
   * - las_top
     - +28.3
     - +11.6
     - 265.3
     - 1.90%
   * - las_top, shift load
     - as above
     - as above
     - 121.8
     - 0.816%

Flat timing passed every mode and corner (func SS setup +28.7 ps, shift
and capture FF hold +11.9 ps), the views stayed within 7.6 ps optimistic
and 15.2 ps pessimistic of flat timing at 2,232 pins, the memory test
passed with the planted macro fault found, and the four-state reset passed
on RTL and netlist with three seeds each. ``make handoff`` then passed on
the same checkout (38 files in ``build/handoff``). Drop and power figures
rest on the typical-only SRAM models and are estimates.

Not run here: the pin tracks check, which came after this commit (it
passed in run 19).
