Integration notes
=================

``las_top`` is a hard block, placed once in each of the chip's 48 shader
cores. It contains four copies of the partition ``las_part`` around a
spine that holds the shared logic, and it is handed off as a layout with
its abstract, timing views and constraints. The ports and registers are
described in the interface manual (``doc/interface.rst``), and the
structure and budgets in the specification (``doc/plan.rst``). Figures on
this page name the run that made them (the records are in ``runs/``).
Figures that rest on the SRAM models are estimates, because the models
have a typical view only.

The layouts described here are those of release 1.6. Its top is a new
layout of the RTL on release 1.4's floorplan, with the spare cells for
metal-only fixes (*ECO provision*) and the top's global placement kept out
of the spine between the write port and the page-table macro, and its
partition is that of release 1.4. The outlines, pins, grid and bumps are
those of release 1.3. Figures on this page are from the partition's
layout of run 27 and its sign-off runs (run 28), and from the top's layout
and sign-off runs of run 33, unless a run is named.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff/`` from the
final layouts and the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``las_top.gds``, ``las_part.gds``
     - layouts (the top's GDS holds the partition as a cell)
   * - ``las_top.lef``
     - the top's abstract for the core's floorplan, with the outline, signal pins, obstructions and supply pins (the grid's shapes up to the M9 straps)
   * - ``las_top_slow.lib``, ``las_top_fast.lib``
     - the top's timing model in the functional mode, one corner each, each written in a separate session from ``las_top_views.sdc`` without driving cells
   * - ``las_top_MODE_slow.lib``, ``las_top_MODE_fast.lib``
     - the top's timing model in the test mode ``shift`` or ``capture``, one corner each, each written in a separate session from ``las_top_views_MODE.sdc`` without driving cells. Memory test has no views of its own, because its constraints are the functional ones and the functional views time it
   * - ``las_part.lef``
     - the partition's abstract, with M6 supply pins in pieces of about 10 um
   * - ``las_part_slow.lib``, ``las_part_fast.lib``, ``las_part_typical.lib``
     - the partition's timing model, one corner each, with the arcs of all modes. Checked against flat timing at each partition pin (own check ``views-vs-flat``): on the layouts of run 24 the views give at most 7.4 ps more slack and 15.1 ps less than flat, at SS and FF, over the 2,232 pins with clocked paths
   * - ``las_top.v``, ``las_part.v``
     - final netlists with scan
   * - ``las_top_{SS,TT,FF}.spef``, ``las_part_{SS,TT,FF}.spef``
     - parasitics extracted by the sign-off runs (the three files of a level are identical, one set of RC rules)
   * - ``constraints/``
     - constraints by level and mode (``func``, ``shift``, ``capture``, ``bist``), with those of the views and of the layout
   * - ``las_top_pin_order.csv``, ``las_part_pin_order.csv``
     - each port with its edge, order along the edge, layer and position
   * - ``las_top_spares.csv``, ``las_part_spares.csv``
     - every spare cell with its cell, place, orientation and cluster (see *ECO provision*)
   * - ``LEVEL_ir-func_NET.png``, ``LEVEL_ir-shift_NET.png``, ``LEVEL_ir-bist_NET.png``
     - static drop maps under the functional, the shift and the memory-test load, red at the level's limit (estimates, pessimistic in the bank load)
   * - ``LEVEL_ir-func_NET_worst.csv``, ``LEVEL_ir-shift_NET_worst.csv``, ``LEVEL_ir-bist_NET_worst.csv``
     - the 20 worst points of each map, one for each 10 um square (estimates, as the maps)

The constraints source the sign-off command's SDC helper, which defines
``at_mean_arrival`` and is not part of the hand-off. A chip session that
reads them must supply that procedure, which gives the port delays'
reference register (``port_clock`` in ``constraints/las_top/port_clock.sdc``).
The scan chain lists, with the order and polarity of every flip-flop, are
``las_top_scan_chains.txt`` and ``las_part_scan_chains.txt``.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - 330.12 x 192.78 um (63,641 um2), origin at the lower-left corner in R0
   * - core area
     - 1.08 um inside the outline on each side
   * - signal routing
     - M2 to M7 (M1 inside the standard cells)
   * - supply grid
     - M1 and M2 rails, M5 and M6 straps in the spine, M7, M8 and M9 over the whole die (M8 and M9 carry supply only)
   * - top supply layer
     - M9, whose straps are the supply pins
   * - obstructions
     - M1 to M9 over the whole outline
   * - halo
     - none in the abstract
   * - orientation
     - R0, with the origin on a multiple of 0.192 um in x and y

The abstract obstructs all metal layers over the whole outline, so the
chip's wires go around the block and not over it. The partitions reach the
outline, and their rows come within 0.108 um of the west and east edges
and within 0.27 um of the north and south edges. The chip must therefore
keep its cells back from the outline by whatever its spacing rules
require.

Every signal pin is centred on a track of its layer: the west and east
pins lie on M4 (pitch 0.048 um, offset 0.012 um) and M6 (pitch 0.064 um,
offset 0.016 um), and the south pins on M5 and M7 with the same pitches
and offsets. With the chip's tracks at the kit's offsets from
the chip's origin, R0 keeps every pin on a track when the block's origin
lies on a multiple of 0.192 um in x and in y. No mirrored placement does.
Mirroring across a vertical axis maps the M5 tracks onto themselves only
about axes at 0.012 um modulo 0.024 um, and the M7 tracks only about axes
at 0.016 um modulo 0.032 um, and no axis meets both. MY therefore leaves the M7
or the M5 pins at least 8 nm off the chip's tracks, MX does the same to
the M6 or M4 pins, and R180 to both. ``las_top_pin_tracks.txt`` in the
hand-off (``scripts/pin_tracks.py``, from the final DEF) gives the
condition for each orientation. A chip that needs mirrored copies must
either route to off-track pins or take a variant of the block with its
pins moved, which this project does not build.

The 90 degree rotations are not allowed either, because the rows and the
pins would then run against the preferred directions of the kit's layers
(M4 and M6 horizontal, M5 and M7 vertical). The bump pattern is symmetric
about both centre lines of the die.

Pins
----

All pins lie on the outline. The table summarizes them by interface, and
``las_top_pin_order.csv`` in the hand-off (written by
``scripts/pin_order.py`` from the final DEF) lists each port with its
edge, layer and position.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 8 12 26

   * - interface
     - ports
     - pins
     - edge
     - layers
     - position (R0)
   * - write port
     - ``wr_*``
     - 1,058
     - west
     - M4, M6
     - y = 66.6 to 126.2 um. From the south: lanes 15 to 8, the handshake and beat fields, lanes 7 to 0, each lane's mask bit ahead of its data
   * - read port
     - ``rd_*``, ``rd_resp_*``, ``rd_launch_*``
     - 1,062
     - east
     - M4, M6
     - y = 66.6 to 126.2 um. From the south: ``rd_resp_data[1023:512]`` (vertex B), the request, response-valid and launch fields (y = 95.4 to 97.4 um), ``rd_resp_data[511:0]`` (vertex A)
   * - register port
     - ``reg_*`` except ``reg_clk`` and ``reg_rst_n``
     - 76
     - south
     - M5, M7
     - x = 160.6 to 163.5 um
   * - clocks and resets
     - ``reg_rst_n``, ``reg_clk``, ``core_rst_n``, ``core_clk``, ``scan_clk_phase0`` to ``3``
     - 8
     - south
     - M5, M7
     - x = 163.6 to 163.9 um
   * - TAP
     - ``jtag_*``
     - 5
     - south
     - M5, M7
     - x = 163.9 to 164.1 um
   * - scan
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 138
     - south
     - ``scan_in`` on M7, ``scan_out`` on M5
     - x = 164.1 to 169.5 um, each ``scan_in[i]`` beside its ``scan_out[i]``

The west and east pins take M4 and M6 in proportion to the layers'
tracks (605 and 453 at the west end, 607 and 455 at the east end), in one
order from south to north over both layers, at least two tracks apart on
each. The south pins alternate between M5 and M7 from pin to pin and stand
in the channel between partitions 2 and 3 (x = 160.06 to 170.06 um).

Supply and bumps
----------------

The supply pins are the M9 straps. Under each bump column stand four
straps of the column's rail, 1.6 um wide, with their centres 2 um and
6 um to either side of the column's centre line. The drop analysis feeds
them from an array of 16 um pads at a 50 um pitch, centred on the die, in
columns that alternate VDD and VSS from the west
(``signoff/las_top.bumps.toml``, written by ``scripts/power_sources.py``).

.. list-table::
   :header-rows: 1
   :widths: 10 40 36 14

   * - rail
     - column centres, x (R0)
     - row centres, y (R0)
     - pads
   * - VDD
     - 15.06, 115.06, 215.06, 315.06 um
     - 21.39, 71.39, 121.39, 171.39 um
     - 16
   * - VSS
     - 65.06, 165.06, 265.06 um
     - 21.39, 71.39, 121.39, 171.39 um
     - 12

Each pad is fed at 16 points, four on each strap beneath it, at 2 um and
6 um to either side of the pad's centre. The chip's bumps must stand over
these positions with the same rail, or the chip's grid must feed the
straps there at least as well. The drop figures below hold for this feed
only.

The specification's limit is 3% at 1.25 times the heaviest load, which is
2.4% at the workload, shared as 0.4% in the partition and 2.0% at the top
(specification, section "Power grid and IR drop"). The analysis takes the
bumps as ideal sources. The drop in the bumps, the package and the chip's
grid is not in these figures and has no share of the 2.4%.

.. list-table:: Static drop, runs 28 (partition) and 33 (top), estimates
   :header-rows: 1
   :widths: 30 35 35

   * - load
     - las_part, limit 0.4%
     - las_top, limit 2.0%
   * - functional (both streams saturated, random data)
     - 0.290% VDD, 0.305% VSS at 56.7 mW
     - 1.89% VDD, 1.25% VSS at 266.1 mW
   * - shift (four phases, random fill)
     - 0.122% at 28.6 mW
     - 0.802% VDD, 0.388% VSS at 121.8 mW
   * - memory test (all 34 macros under March C- at once)
     - 0.309% VDD, 0.327% VSS at 55.4 mW
     - 1.82% VDD, 0.81% VSS at 238.6 mW

The power is per partition and per copy of the top. Every load counts the
banks twice (see "Timing and power models"), so these figures are
pessimistic. Memory test draws less power than the functional load at
both levels, but in the partition its drop is slightly higher (0.327%
against 0.305%, at the same worst point), with most of its 55.4 mW in the
banks. The default schedule runs at most 18 macros together, so it is
expected to draw less than all 34 at once; it was not analysed.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 34 12 14

   * - clock
     - period
     - reaches
     - modes
     - uncertainty, setup and hold
   * - ``core_clk``
     - 943 ps
     - functional registers and macros
     - func, bist
     - 28 ps, 8 ps
   * - ``reg_clk``
     - 5 ns, asynchronous
     - register-port side of the crossing
     - func, bist
     - 28 ps, 8 ps
   * - ``jtag_tck``
     - 10 ns, asynchronous
     - TAP and its registers
     - all
     - 300 ps, 8 ps
   * - ``scan_clk_phase0`` to ``3``
     - 10 ns, rising at 0, 2.5, 5.0 and 7.5 ns, high for 5 ns
     - phase 0 the top's core and register domains and partition 0, phase ``k`` partition ``k``
     - shift, capture
     - 300 ps, 8 ps

``core_clk`` enters on the south edge and rises to the centre of the
spine, where a balanced trunk feeds the four partitions and the port
registers at both ends. The Liberty views carry the insertion delay, and
the top's registers receive it about 330 ps after the port at SS.

The four phases must come from one 100 MHz source with rising edges
2.5 ns apart, phase 0 first. In shift and capture a clock multiplexer in
front of each tree root selects the phase (two in the top, one in each
partition). The constraints take the phases as ideal at the pins, so any
skew between them at the pins must fit in the 300 ps uncertainty and the
capture margin of the paths between the top and the partitions. The top's
worst shift and capture setup slack is +403.6 ps at SS.

The clock multiplexers are plain AND-OR gates and are not glitch-free.
``scan_mode`` should therefore change only while ``core_clk``, ``reg_clk``
and the phases are low or stopped.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 44 28

   * - reset
     - clock
     - action
     - timing at the pin
   * - ``core_rst_n``
     - ``core_clk``
     - two-flop synchronizer, then synchronous. The internal reset lasts at least four cycles after the request ends, and the partitions receive a registered copy
     - bounded to 943 ps, no hold check
   * - ``reg_rst_n``
     - ``reg_clk``
     - two-flop synchronizer, then synchronous
     - timed as a register-port input, 2.0 ns against ``reg_clk``
   * - ``jtag_trst_n``
     - none
     - resets the TAP and ``MBIST_CONTROL`` asynchronously, also with ``jtag_tck`` stopped
     - release timed against ``jtag_tck``, 4 ns

The chip must:

#. Assert ``jtag_trst_n`` at power-up. This clears ``MBIST_CONTROL``
   whether or not ``jtag_tck`` runs, so memory test cannot hold the ports
   or overwrite the macros. A copy whose TAP is not used can keep
   ``jtag_trst_n`` low. Test-Logic-Reset entered through ``jtag_tms``
   clears ``MBIST_CONTROL`` as well, on the rising edge of ``jtag_tck``
   that enters the state, but it needs ``jtag_tck`` running.
#. Hold ``core_rst_n`` and ``reg_rst_n`` low for at least two cycles of
   their clock, with the clock running, because the synchronizers sample
   the reset as data. The two may be asserted at any time and in any
   order. The effect of each alone is given in the interface manual,
   section "Clocks, modes and resets".
#. Wait for ``wr_ready``, ``rd_ready`` and ``reg_ready`` after the release
   rather than count cycles. From the RTL, the write and read ports come
   up about 14 core cycles after ``core_rst_n`` rises. ``reg_ready`` also
   stays low while the core domain is in reset.

The test modes reset the logic on the way out. When ``scan_mode`` falls,
the core and register-port domains are both reset, and clearing the
memory-test select resets the core domain. Both need ``core_clk`` and
``reg_clk`` running. The banks' contents are undefined after a scan
session.

Port timing
-----------

A budget is the part of the period that the chip may use outside the block.
For an input it runs from the clock edge to the pin, and for an output from
the pin to the capturing edge. The block takes the remainder of the period.
Each budget counts from the mean arrival of the port's clock at the top's
registers, which hold each port next to its pins (but for the path to
``reg_ready`` below), and not from the clock pin. No register of a
partition sees a top port. The Liberty views include the delay from the
clock pin to that mean arrival, so the chip's timing with the views sees
it. The minimum delay is 0 at all ports. Inputs are modelled as driven by
BUFx2_ASAP7_75t_R and outputs as loaded with 10 fF, so the chip should
drive each input from a cell at least that strong and keep each output's
load within 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 26 16 12 12 14

   * - interface
     - ports
     - clock
     - chip's share
     - block's share
     - modes
   * - write port
     - ``wr_*``
     - ``core_clk``
     - 425 ps
     - 518 ps
     - func, bist
   * - read port
     - ``rd_*``
     - ``core_clk``
     - 613 ps
     - 330 ps
     - func, bist
   * - register port
     - ``reg_*``, with ``reg_rst_n``
     - ``reg_clk``
     - 2.0 ns, and 4.0 ns on the path to ``reg_ready`` below
     - 3.0 ns, and 1.0 ns on the path to ``reg_ready``
     - func, bist
   * - JTAG
     - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``, ``jtag_tdo``
     - ``jtag_tck``
     - 4 ns
     - 6 ns
     - all
   * - scan chains
     - ``scan_in[i]``, ``scan_out[i]``
     - the chain's phase
     - 4 ns
     - 6 ns
     - shift, capture
   * - other ports in shift and capture
     - all but the clocks, ``jtag_*``, ``scan_mode`` and ``scan_en``
     - phase 0
     - 4 ns
     - 6 ns
     - shift, capture

While memory test is selected, ``reg_ready`` falls in the cycle in which a
write to ``COMMAND`` is offered, through a combinational path from
``reg_valid``, ``reg_write`` and ``reg_addr`` to ``reg_ready``. The chip
launches those inputs and captures ``reg_ready`` in one ``reg_clk`` cycle,
so its share of that path is the register port's input and output budgets
together. The constraints time the path with those same delays.

Some ports are not timed against a clock:

* ``core_rst_n`` is bounded to 943 ps from the pin to its synchronizer,
  without a hold check.
* ``scan_mode`` and ``scan_en`` are held by case analysis in the sign-off
  modes and are not timed.
* Outside shift and capture, the scan ports carry nothing that is
  captured. They are bounded to 4 ns from each ``scan_in`` to its chain's
  first flop and from each chain's last flop to its ``scan_out``, without
  clock latency and without a hold check (specification, section "Timing
  budgets"). The chip should hold them steady in functional operation.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 24 38

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - memory-test select
     - clocks
   * - func
     - 0
     - 0
     - 0
     - ``core_clk``, ``reg_clk``, ``jtag_tck``
   * - bist
     - 0
     - 0
     - 1
     - ``core_clk``, ``reg_clk``, ``jtag_tck``
   * - shift
     - 1
     - 1
     - either
     - phases, ``jtag_tck``
   * - capture
     - 1
     - 0
     - either
     - phases, ``jtag_tck``

Scan
~~~~

The block has full scan with SDFHx1 flip-flops, in 20 chains at the top
and 12 in each partition. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. The partitions' chains are wired straight to top ports.
Each ``scan_out`` is the last flop's output ANDed with ``scan_mode``, so it
is 0 outside the test modes. The SRAM chip enables are held off while
``scan_mode`` is 1, so scan neither reads nor writes the macros and does
not test them. Memory test covers them. The test enable of each clock gate
is ``scan_en``. The TAP is not on the chains and keeps its state through a
scan session.

A tester uses the block as follows:

#. With the phases stopped, set ``scan_mode`` and ``scan_en`` to 1.
#. Shift on the four phases. Each chain's ``scan_in`` is driven and its
   ``scan_out`` sampled against the chain's phase. Loading the longest
   chain takes 229 shift cycles.
#. For a capture, stop the phases, set ``scan_en`` to 0 with ``scan_mode``
   held at 1, pulse each phase once in the same order and spacing as in
   shift, stop the phases again and set ``scan_en`` back to 1. Because
   ``scan_en`` is not timed in the test modes, the layout constraints
   assume that it is steady for several shift periods around each
   capture.
#. To leave, stop the phases, set ``scan_en`` and ``scan_mode`` to 0 and
   run ``core_clk`` and ``reg_clk``. Both domains then reset themselves.

SDFHx1 has an inverting output only, and each flop's scan input is driven
from the previous flop's QN. A bit from ``scan_in`` therefore reaches the
flop at position ``n`` inverted ``n - 1`` times, and a chain with an odd
number of flops inverts from ``scan_in`` to ``scan_out``. Lockup latches do
not invert. The chain lists give the position, instance and clock tree of
each flop.

.. list-table:: Scan chains (lengths from the chain lists of runs 27 and 33)
   :header-rows: 1
   :widths: 16 12 8 30 10 24

   * - chains
     - level
     - phase
     - length
     - inverts
     - ports
   * - 0 to 2
     - las_top
     - 0
     - 229 flops
     - yes
     - ``scan_in[2:0]``, ``scan_out[2:0]``
   * - 3 to 18
     - las_top
     - 0
     - 228 flops
     - no
     - ``scan_in[18:3]``, ``scan_out[18:3]``
   * - 19
     - las_top
     - 0
     - 228 flops: 141 of the core domain, a DLLx1 lockup latch, then 87 of the register-port domain
     - no
     - ``scan_in[19]``, ``scan_out[19]``
   * - 20 to 23
     - partition 0
     - 0
     - 195 flops
     - yes
     - ``scan_in[23:20]``, ``scan_out[23:20]``
   * - 24 to 31
     - partition 0
     - 0
     - 194 flops
     - no
     - ``scan_in[31:24]``, ``scan_out[31:24]``
   * - 32 to 35
     - partition 1
     - 1
     - 195 flops
     - yes
     - ``scan_in[35:32]``, ``scan_out[35:32]``
   * - 36 to 43
     - partition 1
     - 1
     - 194 flops
     - no
     - ``scan_in[43:36]``, ``scan_out[43:36]``
   * - 44 to 47
     - partition 2
     - 2
     - 195 flops
     - yes
     - ``scan_in[47:44]``, ``scan_out[47:44]``
   * - 48 to 55
     - partition 2
     - 2
     - 194 flops
     - no
     - ``scan_in[55:48]``, ``scan_out[55:48]``
   * - 56 to 59
     - partition 3
     - 3
     - 195 flops
     - yes
     - ``scan_in[59:56]``, ``scan_out[59:56]``
   * - 60 to 67
     - partition 3
     - 3
     - 194 flops
     - no
     - ``scan_in[67:60]``, ``scan_out[67:60]``

Partition ``k``'s chain ``i`` is top chain ``20 + 12 k + i``. In run 33 the
project's scan shift check passed 485 shift cycles of random data through
all 68 chains of the final netlist on four phases.

TAP and memory test
~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture
value ``0101``). It has no boundary-scan register and only the
instructions below. ``jtag_tdo`` changes on the falling edge of
``jtag_tck``. Outside Shift-IR and Shift-DR it is driven to 0, not left at
high impedance, so the copies' TAPs can be chained from TDO to TDI but not
wired to a common TDO. All copies return the same IDCODE, which does not
tell this layout from release 1.5's revision 2 (see *Revision 2*).

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - code
     - instruction
     - length
     - data register
   * - 0001
     - ``IDCODE``
     - 32
     - ``0x24C41001``, selected after reset
   * - 1000
     - ``MBIST_CONTROL``
     - 3
     - [0] select, [1] run, [2] all at once, captured and updated
   * - 1001
     - ``MBIST_STATUS``
     - 36
     - result bits below, captured
   * - 1111 and others
     - ``BYPASS``
     - 1
     - captures 0

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 16 84

   * - bits
     - meaning
   * - ``8 p + b``
     - fail, bank ``b`` of partition ``p`` (bits 0 to 31)
   * - 32
     - fail, page-table macro
   * - 33
     - fail, descriptor macro
   * - 34
     - done
   * - 35
     - running

Memory test is run through the TAP:

#. With ``core_clk`` and ``reg_clk`` running, write 001 to
   ``MBIST_CONTROL``. The write and read ports drop their ready, writes to
   ``COMMAND`` are held off and the macros belong to the test engines.
#. Write 011 to start the default schedule, or 111 to test all 34 macros
   at once. A run starts on the first core edge that sees select and run
   both set and takes the schedule at the end of its guard, so steps 1 and
   2 may also be one write. A rise of run during a run is ignored, and run
   must be cleared (write 001) before the next run.
#. Select ``MBIST_STATUS`` and shift it out until done (bit 34) is 1.
#. Read the fail bits. A 1 marks a failing macro. The bits read 0 until
   done is set and do not change after it.
#. Write 000. Clearing select applies the core reset, after which the
   store is empty and ready.

The default schedule runs partitions 0 and 1 first, then partitions 2 and
3 with the two top macros, so at most 18 macros run together. March C-
takes 10 operations on each word, which is 2,560 cycles for the 256-word
banks and the page-table macro and 640 for the 64-word descriptor macro.
Each run begins with a 64-cycle guard. Counted from the RTL, done follows
run, as the core domain sees it, after about 2,630 core cycles all at once
and about 5,200 with the default schedule. At 943 ps that is 2.5 us and
4.9 us, or about 250 and 490 periods of a 10 ns ``jtag_tck``. The TAP's
write, the synchronizers in each direction and the polling come on top.
Run 12's bench saw done within 3,150 core cycles all at once (7 polls of
``MBIST_STATUS``) and within 5,758 with the default schedule (13 polls).

ECO provision
-------------

Both levels carry spare cells in their base layers for a fix of a few
gates and one or two flip-flops in the control logic by a change of metal
and vias alone. The spares stand in clusters, placed and fixed right after
global placement, with every input tied to the cluster's tie-low cell (the
set and reset of the top's DFFASRHQNx1 to its tie-high cell) and every
output open. They are on no scan chain and no clock tree, because their
clock pins are tied low. The mix and the derivation of the clusters'
spacing are in the specification, *Floorplan*, *Spare cells*.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 52

   * - level
     - clusters
     - cells each
     - cells, area
     - cells of one cluster
   * - las_part
     - 6
     - 15
     - 90, 11.9 um2
     - 2 SDFHx1, DFFHQNx1, 2 NAND2x1, 2 NOR2x1, 2 INVx1, BUFx2, AO22x1, AOI21x1, OAI21x1, TIELOx1, TIEHIx1
   * - las_top
     - 20
     - 19
     - 380, 50.7 um2
     - 2 SDFHx1, DFFASRHQNx1, 2 NAND2x1, 2 NOR2x1, AND2x2, OR2x2, XNOR2x1, 2 INVx1, BUFx2, BUFx4f, AO22x1, AOI21x1, OAI21x1, TIELOx1, TIEHIx1

All spares are RVT. A spare is named ``spare_c<cluster>_<cell>_<index>``
(``spare_c03_nand2x1_1``), and its cluster's tie nets
``spare_c<cluster>_tielo`` and ``spare_c<cluster>_tiehi``. The hand-off
lists every spare with its cell, place and orientation
(``las_part_spares.csv``, ``las_top_spares.csv``). Every register and
clock gate of the control logic lies within 19.68 um (Manhattan) of a
cluster's centre on the top's final layout (run 33; 20.38 um in the
partition, run 27), and the floorplan check holds them within 24 um. At SS one
spare ``NAND2x1`` or ``INVx1`` at 20 um costs a path about 89 ps with the
derate, and an ``AO22x1`` about 103 ps (specification, *Spare cells*).

A metal-only fix is made on the level's routed layout by routing alone.
The spare's pins are taken off the tie net and joined to the changed nets,
the touched nets are routed again in a session that holds every other net
as it is, and their routes are spliced into the level's final DEF, from
which the GDS is written anew. The scripts of release 1.5's revision 2
(``eco/las_top_rev2/``) follow this procedure and are kept as its pattern,
outside the build. The flow's own ECO stage is not such a
procedure, because it legalizes the placement again and adds hold
buffers. In the partition a fix may change the signal wires on M2 to M6
and the vias V1 to V5. It must leave M1, which holds the cells' pins,
every supply shape on every layer (the M1 and M2 rails, the M5 and M6
straps and the grid's via stacks) and the block's pins as they are, so
that the abstract and the top's layout stay valid. A fix of the partition
changes all four copies, since the top places one layout four times, and
needs new partition views and a new top timing run. At the top a fix may
change the signal wires on M2 to M7 and the vias V1 to V6, with the same
supply shapes, the M7 to M9 grid and the pins unchanged. A fix should be
checked to leave the placement as it was (the DEF's components) and the
layers up to M1 of the GDS unchanged.

A spare flip-flop takes its clock from a leaf of the tree near its
cluster. That moves the arrival of the leaf's other registers, from whose
mean the port budgets count, so sign-off must time the level again. The
bank channels' clusters lie next to gated bank clocks, which suit only a
register of that bank. The release's final layouts are the base for such
a fix.

Revision 2
----------

The block's registers behave as revision 2 of the top in release 1.5
(interface manual, section "Register port"): ``ERRORS`` is cleared by
field, ``ID`` reads ``0x4C415302`` and ``IDCODE`` is ``0x24C41001``.
Release 1.5's revision 2 was a metal-only change of release 1.4, made with
the spare cells. Release 1.6 is a new layout of the top, so the chip takes
new base and metal masks for it, and the hand-off holds its views in place
of those of release 1.5's two tops.

The block's identification cannot tell release 1.6 from release 1.5's
revision 2, because both return these values. A chip that must tell them
apart does so by its own identification (the chip's own ID or revision
register). Release 1.4's top returns ``0x4C415301`` and ``0x14C41001``,
and any write to its ``ERRORS`` clears both fields.

Timing and power models
-----------------------

* The top has Liberty views of the functional, shift and capture modes
  at SS and FF, and the functional views also time memory test. In the shift
  and capture views each scan port is timed against its chain's phase and
  every other port but the JTAG ports against phase 0, as in "Port
  timing". The views of the test modes were not compared with flat
  timing. A Liberty view carries no waveform, so the chip's constraints
  must define the four phases as in "Clocks" (``scan_clocks.sdc`` in
  ``constraints/las_top/``). The partition's views carry the arcs of all
  modes.
* The banks and the two top macros have a typical Liberty view only. It
  is used at SS and FF with a 10% derate, twice that of the cells. Timing
  through the macros and all power and drop figures are estimates.
* The drop analysis counts the banks twice. Sign-off adds the locked
  3.0 mW of each bank to the internal power of the bank's Liberty view, so
  a bank counts about 5.9 mW where the specification takes 3.0 mW. In
  run 15 the partition's functional load was 56.6 mW, of which 47.1 mW was
  in the banks, and in run 28 it was 56.7 mW. The shift load was 28.6 mW, although the banks' chip enables
  are off in shift, because the 3.0 mW per bank is still added. The drop
  figures are therefore pessimistic.

Known limitations
-----------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - limitation
   * - SRAM models
     - Typical view only, so figures that involve the macros are estimates.
   * - drop figures
     - Pessimistic, because the banks count about 5.9 mW each instead of 3.0 mW (runs 12 and 15).
   * - flat timing of the scan ports
     - The timing views end the scan inputs' 4 ns bound at the partitions' pins and read the partition's clock insertion into the memory-test fail outputs' bound as data delay (up to 198 ps pessimistic at SS, run 15). Only flat timing times these paths through the partitions.
   * - TAP
     - The TAP of an embedded block: ``BYPASS``, ``IDCODE`` and the memory-test registers, no boundary-scan register, and ``jtag_tdo`` driven to 0 outside the shift states.
   * - memory test load
     - Analysed with all 34 macros at once only (run 18). The default schedule runs at most 18 macros together and was not analysed.
   * - timing views
     - The top's views do not carry the shift phases' waveforms, which the chip's constraints must define. ``make views-las_top`` writes the views of the three modes from each mode's constraints without the driving cell (``las_top_views.sdc`` for the functional mode and memory test, ``las_top_views_MODE.sdc`` for shift and capture), in one session for each mode and corner. It checks that each test-mode view loads in the timer and has arcs against the mode's clocks only, with each scan port against its own chain's phase only.
   * - parasitics
     - The SS, TT and FF SPEF files of a level are identical, one extraction under three names, because the kit has one set of RC rules (runs 12 and 15).
   * - antennas
     - Not checked, because the kit has no antenna rules (sign-off reports them as not applicable in runs 12 and 15).
   * - placement other than R0
     - MX, MY and R180 put the pins of one of the two layers on each edge at least 8 nm off the chip's tracks (``pin-tracks`` check, outline and placement above).
