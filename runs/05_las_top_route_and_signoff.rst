Top: routing, the spine centre and the test-mode hold
=====================================================

The top was routed on the routed partition's views. The first detailed
route ended with 88 markers of the router's own check:

* 83 ``Metal Spacing`` between the VDD and VSS straps of the M8 mesh. The
  straps were 2 um wide and 0.5 um apart, where the technology LEF asks
  1 um between wires of that width. They now stand 1 um apart at a 6 um
  pitch, so the mesh keeps two thirds of M8 instead of four fifths.
* Two ``Metal Spacing`` on M4 between the descriptor macro and the edges of
  partitions 2 and 3, and three ``Short`` on M6 at the control pins of
  partition 2. The descriptor macro is wider than the channel, and
  against the spine's south edge its ends stood 24 nm above those
  partitions and over their control pins. It now stands 2 um off the edge.

The next layouts routed with no marker. The first timing sign-off of the
routed top (``--only slack,electrical``) then failed as follows::

    fail slew/func/SS: 12 pins over; worst scan_out_buffer_13/Y 0.3661 ns (at most 0.32)
    fail hold/shift/SS: -0.17292 ns (at least 0), scan_in[35] to u_part1/scan_in[3]; 50 of 10506 endpoints miss
    fail hold/capture/FF: -0.10165 ns (at least 0), scan_in[32] to u_part1/scan_in[0]; 55 of 10506 endpoints miss

The misses in shift and capture were of three kinds:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst (SS)
     - cause
   * - scan inputs of partitions 1 to 3 (12, 4 and 1 chains)
     - -173 ps
     - each phase reaches its partition's clock pin from the south pins with no timing in the layout's constraints, which held the phases at 0
   * - ``u_regport.req_addr``, ``req_wdata``, ``req_write`` and their neighbours (38)
     - -56 ps
     - register-port crossings, bounded without a hold check in the functional modes, become hold paths when both domains run from phase 0, and the register tree is about 90 ps shorter than the core tree
   * - ``u_regport.reg_rdata`` scan inputs
     - -5 ps
     - the same two trees, on the chain

The slew misses were the scan outputs' port buffers: the layout's
constraints hold those nets at 0, so no repair sees their length from the
chain ends to the south pins.

Fixes: the layout's constraints now keep the shift phases live and time
each partition's chain ports against its own phase, as in shift mode, so
the global-route repair pads them; ``flow/las_top/scan.tcl`` gives the top's
scan outputs BUFx12f port buffers; and the ECO stage runs
``flow/las_top/eco_test_modes.tcl``, which reads the capture mode's
constraints on the routed and extracted top and repairs its hold. Capture
and shift missed at the same endpoints, so capture alone is repaired. The
ECO found 88 endpoints, added 123 hold buffers and resized 28 cells;
248 nets were routed again, with no marker after five passes.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - electrical items
     - 21 of 25
     - 25 of 25
   * - slack items (func, shift, bist, capture at SS, TT, FF)
     - 90 of 96
     - 96 of 96
   * - setup slack, worst
     - not read
     - +4.9 ps
   * - hold slack, worst
     - -173 ps
     - +5.5 ps
   * - router violations
     - 0
     - 0

Whole runs
----------

The first whole run of that layout (``2b1bc7c``) passed 21 checks and
failed nine. Those that were the layout's:

* ``clocks``: three registers over the 60 ps clock slew limit at the
  typical corner (63.8 ps at ``u_clock_reset.part_rst_n``), on the leaf
  that also drove the page-table macro's clock pin 38 um away. Each spine
  macro now has a clock buffer of its own (run 04).
* ``structure``: the stitch's lockup latch was not listed; it is now, under
  ``[[allow]]`` in ``signoff/las_top.toml``.
* ``constrained``: 48 partition scan outputs had no output delay in the
  functional modes, because the routed partition's views carry their arcs
  from both clocks. The functional constraints now bound them like the
  scan inputs.
* ``ir``: run 06.

The others (the bench's mutants and a gate-level run after shift, unlisted
crossings, unread command bits, the partition's report) were in the RTL,
the bench and the configuration, and were mended there.

The second whole run (``c58e0d7``, with ``--out``) passed 24 checks. The
electrical check failed on 17 scan-enable pins of the write port register
(336 ps of slew against 320 ps, behind BUFx4 leaves of the enable tree at
the crowded west end) and on ``rd_valid``, whose port buffer the setup
repair had taken away. The top's enable leaves are now BUFx8, and the ECO
stage (``flow/las_top/eco_port_buffers.tcl``) gives any input that reaches
a cell other than a buffer a buffer of its own. The ``rtl`` check failed
too, from the synthesized netlist on (``--only rtl`` on the DEF of each step
from ``1_synth`` to ``3_5_place_dp`` showed the same 379 to 442 registers),
while ``equiv`` passed; the RTL change that followed cleared it.

The third whole run (``e1810ae`` layout, ``--record``) passed 23 checks,
and every item that the layout answers for: electrical 26 of 26, slack 96
of 96, clocks 38 of 38, routing, drc and lvs. It ended ``SIGNOFF FAIL`` on
four stale rows of ``signoff/pending`` (electrical, rtl, gatesim and
record now pass) and stayed open on ``crossings`` (logic between the two
stages of ``u_regport.u_status_sync``), ``ir`` (run 06) and ``levels`` (the
partition's passing run predates an RTL file that its bench reads).

.. list-table::
   :header-rows: 1

   * - figure
     - third whole run
   * - setup slack, worst mode and corner
     - +33.1 ps
   * - hold slack, worst mode and corner
     - +8.0 ps
   * - clock latency, skew, port skew (bound 47 ps)
     - 337 ps, 26.2 ps, 25.1 ps
   * - worst clock slew
     - 29.1 ps
   * - placed cells, cell area (no fill, decap or tap)
     - 41,949, 5,099 um2
   * - hold buffers
     - 4,536, 421 um2, 8.25% of the cell area (the limit is 8%)
   * - power at the workload, static drop
     - 265.8 mW, 6.62% (VDD)
   * - router violations, wire length
     - 0, 604 mm

Spine centre (DR4)
------------------

The first global route of the layout of the third whole run left 243
tracks over the router's derated capacity, and 777 after the repairs'
incremental routes, all in the column between the partitions' inner ends:
over the page-table macro, where M6 is the only horizontal layer, and
between the two macros (``make congestion-las_top`` draws them). The router
reported free tracks on every such edge, and detailed routing ended with
no marker. With the spine's M6 straps at 5.4 um instead of 10.8 um the
first route of an earlier layout left 340 tracks over; across the layouts
of this record the count after repair ranged from 431 to 1,197. The
spine's height and the macros' places are the plan's and were not
changed here.

.. figure:: 05_las_top_congestion.png

   Gcells over the derated capacity after the repairs (red), over the
   partitions and spine macros (blue), in the layout of the third whole
   run. Drawn by ``make congestion-las_top`` (``scripts/congestion_map.py``)
   from ``build/las_top/steps/5_1_grt.def`` and the router's report.
