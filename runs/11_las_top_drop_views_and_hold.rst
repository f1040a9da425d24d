Top: drop, partition views and hold padding
===========================================

The top was rebuilt on the partition of run 10 (239 rows, supply pins in
pieces), which shortened the die to 330.12 x 207.90 um. Four problems
were found and mended on the way to its whole run.

Static drop
-----------

With the partition's supply pins in 10 um pieces, the partitions' own
pins dropped at most 6.5 mV (VDD) and 9.0 mV (VSS), where one pin a strap
had put 52 mV on partition 3. The worst points then lay in the spine. The
drop map by 15 x 8 um bins showed 14 to 32 mV over the descriptor macro and
up to 17 mV at the read port's end, while M8 carried the spine's current
to the bump columns with under 1 mV of loss. The loss was in the stacks
from the spine's rails to M7, where a V4 or V5 cut has 11.8 ohm in the
sign-off deck, and in the three 0.12 um M5 straps that fed the descriptor
macro's 6 mA. The spine's M5 straps now stand at 2.7 um (5.4), M6 and M7 at
5.4 um (10.8), and the descriptor macro has a grid of its own with M5 at
1.35 um and M6 at 2.7 um (``flow/las_top/pdn.tcl``).

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - worst point
   * - run 06, one pin a strap
     - 6.62%
     - 5.04%
     - partition 3
   * - pins in pieces
     - 4.56% (31.9 mV)
     - 4.24% (29.7 mV)
     - descriptor macro
   * - denser spine straps
     - 2.05% (14.3 mV)
     - 1.50% (10.5 mV)
     - descriptor macro
   * - descriptor grid (whole run below)
     - 1.91% (13.4 mV)
     - 1.21% (8.5 mV)
     - descriptor macro (VDD), a clock leaf at the east end (VSS)

Partition views without wires
-----------------------------

Flat timing of the first layout (the project's own check, with sign-off's
parasitics of both levels) failed setup by 58 ps where the top's sign-off
had passed by 106 ps on the same path (``u_part2`` read data to the
combine register). The partition's views were written after
``extract_parasitics`` alone, which the timer does not see until the
parasitics are written and read back as SPEF, so every arc of the views
left out the partition's wires, its clock tree's included: a read data
output read about 300 ps at SS against 470 ps flat. ``flow/common/views.tcl``,
the final reports and the ECO now read the extracted SPEF back. With the
corrected views flat timing of the functional mode passes (+6.1 ps at SS)
against +11.4 ps in the top's own sign-off.

Hold padding
------------

Hold repair at the top pads about 1,100 write-port inputs. With buffers
alone it took 9.6% of the top's cell area on the new outline, against the
plan's 8%. The HB delay cells give the same delay in about half the area,
but freeing them for the whole flow also made them the input buffers and
repair buffers of setup paths, where they are slow, and the ECO that puts a
buffer at every input port then added a second one behind each. The global route's
repair now frees them for hold alone (``flow/las_top/hold_cells.tcl``).

The ECO's capture-mode hold repair ran with the capture constraints alone.
Once the ECO saw the extracted wires, its padding took 110 ps of setup from
the read port's request registers in the functional mode. The ECO now
times both modes in one session, so that the hold repair keeps the
functional setup, and repairs setup with a 10 ps margin before it
(``flow/las_top/eco_setup_repair.tcl``, ``eco_test_modes.tcl``).

.. list-table::
   :header-rows: 1

   * - layout
     - flow's setup WNS (SS)
     - hold buffers, share of cell area
   * - before this run (old views)
     - +48 ps
     - 9.6% (buffers)
   * - HB cells everywhere
     - -58 ps
     - 5.4%
   * - HB cells for hold only, capture ECO alone
     - -55 ps
     - 4.5%
   * - HB cells for hold only, ECO in both modes
     - -1.5 ps
     - 4.8%

Congestion at the spine's centre
--------------------------------

The denser M5, M6 and M7 straps take tracks from the spine. After the
global route's repairs its congestion report (``make congestion-las_top``)
lists 875 gcells over capacity, all at the spine's centre over and beside
the page-table and descriptor macros, the tightest at (157.3, 63.8) um with
106% of what detailed routing can fill. Detailed routing ended with no
marker.

.. image:: 11_las_top_congestion.png

Whole run
---------

The whole run of this layout (commit ``7431aa6``, RTL of the freeze)
passed every check but one::

    SIGNOFF FAIL las_top (not signed off): 28 passed; failed: gatesim

The gate-level simulation of the ``reset_reg`` run failed from one of its
random start states: ``partition 1 read banks 01111000 in cycle 4143, where
only 00000000 are due``, a cycle after shift mode ended. The bench's new
bank-read check (commit ``ce3b2d9``) had been written against the RTL,
where scan does not load the registers; on the netlist the shifted state
reads the banks until the core reset reaches them. The plan now states
this, and the bench leaves bank reads unchecked from leaving shift until
the ports are up (``ec879a6``); a gate-level simulation run alone then
passed 24 of 24.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func and bist, SS)
     - +11.4 ps
   * - hold slack, worst (shift and capture, FF)
     - +7.6 ps
   * - clock latency, skew, port skew (TT)
     - 517 ps, 18.5 ps, 12.6 ps
   * - static drop at the workload (265.7 mW, 235.8 mW in macros and partitions)
     - 1.91% VDD, 1.21% VSS, limit 2.0%
   * - placed cells, cell area
     - 41,020, 4,986 um2
   * - hold buffers
     - 3,217, 4.8% of the cell area

Flat timing of this layout with the partition of run 10 (own check
``flat-timing``, sign-off's parasitics of both levels) first missed the
functional mode's one-period bound on the unused scan inputs by up to
88 ps: the top's own timing ends that bound at the partitions' pins, flat
timing at their chains' first flops. With the scan ports' 4 ns bound it
passed every mode and corner but one item (run 12 says why that bound was
taken back): shift mode at FF, hold at ``u_read_port.request_conflict``
from ``rd_vertex_a[4]``, -3.1 ps. Flat timing takes the port budget from the
mean clock arrival over every phase-0 register, partition 0's included,
which lies 49 ps before this register; the top's sign-off passes the same
check against its own registers' mean. The same path has +13.5 ps of
setup in the functional mode at SS, so hold padding there would break
setup; the item stays open. The drop figures rest on the typical-only SRAM
models and are estimates.
