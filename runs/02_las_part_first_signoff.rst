Partition: first sign-off runs
==============================

The first routed partition (soft blockages over the bank channels, RVT
clock tree, M6 straps 4.32 um apart) went through the timing and
electrical checks alone (``--only slack,electrical``). Every setup and
hold item passed in the three modes at the three corners, and one
electrical item failed::

    FAIL  electrical   18 of 19 items passed, 211 s
            fail port_buffers: 12 ports meet logic with no buffer or pad between:
            scan_out[0], scan_out[10], scan_out[11], scan_out[1], scan_out[2] and 7 more

The scan stitch drives each scan output from the AND gate with
``scan_mode``. The flow's port buffering passes over those nets, because
case analysis holds them at 0 in the layout's constraints. The stitch now
puts a BUFx2 of its own between the gate and the port, kept from the
repairs. The layout was built again from the stitch on.

The whole run on that layout then passed every check but one::

    SIGNOFF FAIL las_part (not signed off): 27 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

``record`` failed because ``runs/signoff.csv`` had no row for the
partition yet; the row is written by a whole run with ``--record`` once the
layout is final. The figures of that run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, SS)
     - +43.9 ps
   * - hold slack (func and bist at FF, the worst)
     - +5.4 ps
   * - hold slack (shift, FF)
     - +5.9 ps
   * - clock latency, skew, port skew
     - 269 ps, 5.6 ps, 2.8 ps
   * - static drop at the workload
     - 0.198% (1.39 mV), limit 0.4%
   * - power at the workload
     - 44.5 mW, of which 37.3 mW in the banks (an estimate on the typical-only bank model)
   * - cell area (signoff's count: no fill, decap or tap)
     - 2,483 um2
   * - router violations, DRC markers judged
     - 0, 0

Not checked here: antennas (the kit has no rules), flat timing with the
top, and the bank macros' inside (black boxes by their LEF). The drc deck
ran on 36 of the die's 119 windows. Two mutants of the partition RTL
survived the bench, as the run notes; they are the bench's to answer.
