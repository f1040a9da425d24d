Top: sign-off of the 61.56 um spine
===================================

The layout of run 21 (commit ``d5757a5``, spine of 228 rows, die of
330.12 x 192.78 um, page-table macro in the west half), rebuilt in the
working build at 8 threads with the same result file for file (final DEF
``193d2285``), went through the top's whole sign-off run with
``--record``, the power and drop runs of the shift and memory-test loads,
and every check of the project's own. The partition is that of release
1.2, byte for byte, with its sign-off runs of run 15 and 18.

::

    SIGNOFF PASS las_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    figures: die_area_um2=63641 core_area_um2=20188 cell_area_um2=4944.8
      wire_length_um=5.9537e+05 power_mw=265.32 setup_slack_ns=0.035634
      hold_slack_ns=0.012643
    PASS  goals        6 of 6 items passed
    drop/VDD 1.8953 % (at most 2), 13.3 mV at u_alloc.u_descriptor.u_ram (165.06, 70.752)
    drop/VSS 1.249 % (at most 2), 8.74 mV at load_slew22752 (327.402, 86.4)

The ``goals`` check holds the new ``die_area_um2`` goal of 64,000 um2 in the
top's configuration beside the locked 68,850. ``record`` was written, not
compared, so ``runs/signoff.csv`` holds this run's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 19)
     - this run
   * - die
     - 330.12 x 207.36 um, 68,454 um2
     - 330.12 x 192.78 um, 63,641 um2
   * - spine
     - 76.14 um (282 rows)
     - 61.56 um (228 rows)
   * - top cells, cell area
     - 39,502, 4,851 um2
     - 41,099, 4,945 um2
   * - wire length
     - 626,507 um
     - 595,370 um
   * - setup, worst of every mode at SS
     - +28.3 ps
     - +35.6 ps
   * - hold, worst of every mode at FF
     - +11.6 ps
     - +12.6 ps
   * - shift and capture setup at SS
     - +413.7 ps
     - +224.7 ps
   * - drop, functional load (265.3 mW)
     - 1.90% VDD, 1.18% VSS
     - 1.90% VDD, 1.25% VSS
   * - drop, shift load (121.8 mW)
     - 0.816% VDD, 0.450% VSS
     - 0.802% VDD, 0.388% VSS
   * - drop, memory-test load (238.1 mW)
     - 1.85% VDD, 0.97% VSS
     - 1.82% VDD, 0.81% VSS
   * - hold buffers, top (own check ``metrics``)
     - 4.09% of cell area
     - 4.95% (3,407 cells, 244.7 um2)
   * - SLVT share, top
     - 17.9%
     - 14.2%
   * - flat timing, setup at SS and hold at FF
     - +28.7 and +11.9 ps
     - +30.8 and +12.6 ps
   * - partition views against flat timing
     - +7.6 and -15.2 ps
     - +7.4 and -15.1 ps

The own checks passed on the final netlists and layouts: ``scan-shift``
(68 chains, 484 shift cycles), ``scan-shift-part`` (12 chains),
``mbist-netlist``, ``reset-xprop`` (RTL and final netlist, three seeds),
``flat-timing`` (every mode at SS and FF), ``views-vs-flat`` (2,232 pins),
``metrics`` (13 of 13 rows) and ``pin-tracks`` (2,347 top pins and 597
partition pins on their tracks). The floorplan check passed on the new
placement, and its new page-table and spine rows failed on the placement
of release 1.2 (spine of 76.14 um, page-table macro at the centre against
the north edge), as they must. The two new guards of the floorplan
scripts were also seen to stop the flow, from commit ``0d1cfb3`` with one
setting changed each: a spine of 200 rows stopped the pin placement
(FLW-0958, 604 pins on 1,083 M4 tracks closer than two tracks), and the
page-table macro put back at the centre stopped the macro placement
(FLW-0957, it leaves the west half of the spine).

The worst drop stays at the descriptor macro at the centre, which the
move left where it was. Shift and capture setup fell to +224.7 ps: its
worst path is a recovery check from ``jtag_trst_n`` on the south edge to
the TAP's output register through nine buffers that the repairs added,
inside the 4 ns budget of the test ports. The top has 1,597 more cells, and
the hold buffers take 0.86 points more of its cell area, mostly on the
write port's inputs, whose wires from the pins are now shorter.
