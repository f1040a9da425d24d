Integration notes
=================

These notes are for the chip team that places ``las_top`` in a shader
core. The ports and their behaviour are in the interface manual; the
structure and budgets in the specification.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/`` from a clean
checkout.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``las_top.gds``, ``las_part.gds``
     - layouts; the top's GDS holds the partition as a cell
   * - ``las_top.lef``
     - the top's abstract for the core's floorplan: outline, pins, obstructions, M9 supply straps
   * - ``las_top_slow.lib``, ``las_top_fast.lib``
     - the top's timing model in the functional mode, one corner each, each written in a session of its own from constraints without driving cells; the test modes are timed with the netlist and the constraints below
   * - ``las_part.lef``
     - the partition's abstract: outline, pins, obstructions, M6 supply pins in pieces of about 10 um
   * - ``las_part_slow.lib``, ``las_part_fast.lib``, ``las_part_typical.lib``
     - the partition's timing model, one corner each, each written in a session of its own from constraints without driving cells
   * - ``las_top.v``, ``las_part.v``
     - final netlists with scan
   * - ``las_top_{SS,TT,FF}.spef``, ``las_part_{SS,TT,FF}.spef``
     - parasitics extracted by the sign-off runs
   * - ``constraints/``
     - constraints by level and mode (``func``, ``shift``, ``capture``, ``bist``)
   * - ``las_top_pin_order.csv``, ``las_part_pin_order.csv``
     - each port with its edge, layer and position
   * - ``LEVEL_ir-func_NET.png``, ``LEVEL_ir-shift_NET.png``
     - static drop maps under the functional and the shift load, red at the level's limit (estimates: the SRAMs have a typical model only)

Clocks and resets
-----------------

``core_clk``, ``reg_clk`` and ``jtag_tck`` are independent. The four shift
phases must come from one 100 MHz source with rising edges 2.5 ns apart,
phase 0 first; the top shifts on phase 0. Each reset may be asserted at any
time; ``core_rst_n`` and ``reg_rst_n`` must be held for at least two cycles
of their own clock, and ``jtag_trst_n`` needs no clock. After a scan test,
leaving shift mode resets the core and register-port domains by itself;
the banks' contents are then undefined.

Test
----

``scan_in[19:0]`` and ``scan_out[19:0]`` are the top's chains and
``scan_in[20+12k+i]`` partition ``k``'s chain ``i``. The chain list with the
order and polarity of every flip-flop is written by the flow
(``build/las_top/scan_chains.txt`` and ``build/las_part/scan_chains.txt``).
Memory test is run through the TAP: select and run in ``MBIST_CONTROL``,
poll ``MBIST_STATUS`` until done, read the fail bits, then clear select.

Power
-----

The top's supply pins are the M9 straps under a 50 um bump array that
alternates VDD and VSS columns. The static drop limit is 3% at 1.25 times
the heaviest load, shared as 0.4% inside the partition and 2.0% at the top,
since the levels' drops add.
