Local attribute store: specification
====================================

The local attribute store (LAS) keeps the outputs of one shader stage in
SRAM until the next stage on the same core reads them. Each of the 48
shader cores holds one copy. The block is built in ASAP7 for 1.06 GHz
(943 ps at SS, 0.63 V, 100 C) as two levels: the partition ``las_part``,
hardened once and placed four times, and the top ``las_top``, whose spine
between the partitions holds the shared logic. What is seen at the ports
and registers is specified in the interface manual (``doc/interface.rst``);
this page gives the structure, pipelines, floorplan, clocking, power and
budgets behind it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - level
     - unit
     - contents
   * - las_top
     - write port
     - west-end port register with the owner-table lookup on the pins, lane steering, credit counters
   * - las_top
     - read port
     - request register, page from the owner table, descriptor and page-table macro reads, four-way combine, combine and output registers at the east end
   * - las_top
     - handle allocator
     - descriptor macro (64x28), page-table macro (256x32), owner table and descriptor-valid flags in flip-flops, free-page list, command engine
   * - las_top
     - launch scoreboard
     - completion bits per handle, 16 pending consumer waves, release arbiter
   * - las_top
     - register port
     - ``reg_clk`` side and the request and acknowledge crossing to the core clock, core-side registers
   * - las_top
     - test
     - IEEE 1149.1 TAP, memory-test scheduler, March C- engines for the two top macros, clock muxes, reset synchronizers
   * - las_part
     - write path
     - input registers, staging buffer (``STAGING_DEPTH`` entries of 256 bits), write rotator, per-bank arbitration, completion and credit return
   * - las_part
     - banks
     - eight ``fakeram_256x64`` macros, each behind a wrapper with its memory-test multiplexer and clock gate
   * - las_part
     - read path
     - read command register, bank addressing, read unrotator, output register
   * - las_part
     - memory test
     - March C- engine with a comparator and a sticky fail flag per bank

Every macro, clock gate, clock multiplexer and synchronizer is instantiated
through a wrapper (``las_*_ram``, ``las_clock_gate``, ``las_clock_mux``,
``las_sync``, ``las_reset_sync``).

Size
----

The plan's first estimate was 24,000 cells per partition and 17,000 at the
top. The partition synthesizes to 15,266 cells at the largest accepted
staging depth of 7, and the top grows from about 17,000 synthesized cells to
about 41,000 placed, so the planned size is now the measured one: about
15,300 cells synthesized and 17,500 placed per partition, about 17,000
synthesized and 41,000 placed at the top, and about 110,700 placed in all
with the 34 macros. No unit is padded or cut to meet a count.

The counts below are from the synthesized and final netlists of run 13
(``scripts/cell_counts.py``). A synthesized gate is counted with the unit
of the first register or macro that it drives, so the multiplexers in
front of the banks' ports count with the banks.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - level
     - unit
     - planned
     - synthesized
     - in the final netlist
   * - las_part
     - write path
     -
     - 6,404
     - 6,320
   * - las_part
     - banks
     -
     - 6,156
     - 6,127
   * - las_part
     - read path
     -
     - 2,045
     - 2,028
   * - las_part
     - memory test, clock and reset control
     -
     - 661
     - 624
   * - las_part
     - all, with the cells that the layout adds
     - 24,000
     - 15,266
     - 17,474
   * - las_top
     - write port
     -
     - 1,495
     - 1,491
   * - las_top
     - read port
     -
     - 6,547
     - 6,543
   * - las_top
     - handle allocator
     -
     - 1,515
     - 1,514
   * - las_top
     - launch scoreboard
     -
     - 5,966
     - 5,966
   * - las_top
     - register port
     -
     - 1,087
     - 1,086
   * - las_top
     - test
     -
     - 428
     - 407
   * - las_top
     - all, with the cells that the layout adds
     - 17,000
     - 17,038
     - 40,732

The layout adds 2,375 cells to a partition and removes 167 synthesized
ones (14% net), and adds 23,725 to the top and removes 31 (139% net). Most
of the top's growth is buffering on the spine. About 1,100 write bits run
from the west-end registers to the four partitions and as many read bits
from the partitions to the east-end registers, each up to 330 um long, and
each needs repeaters. The write port's inputs also need hold padding,
because the port budgets count from the mean clock arrival with no credit
for the shared part of the tree (see *Clocks*).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - cells added by the layout (run 13)
     - las_part
     - las_top
   * - timing repair buffers (slew, capacitance, long wires, setup)
     - 1,209
     - 18,671
   * - hold buffers and delay cells
     - 321
     - 2,622
   * - port buffers
     - 579
     - 1,846
   * - scan enable tree, chain-end gates, lockup latches
     - 170
     - 349
   * - clock tree
     - 96
     - 221
   * - other (tie cells for the partitions' copy numbers, a copy of a clock inverter)
     - 0
     - 16
   * - synthesized cells removed by repair
     - 167
     - 31

Write pipeline
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 18 66

   * - stage
     - edge
     - where
     - action
   * - W1
     - 1
     - spine, west end
     - port register with the page and hit found in the owner table; lane steering (4:1 per partition word)
   * - W2
     - 2
     - partition
     - beat written into a free staging entry, with its bank start and rows precomputed
   * - W3
     - 3
     - partition
     - each bank takes its oldest pending word, unless a read uses it; entries whose words are all written are freed
   * - W4
     - 4
     - spine, west end
     - freed entries return as credit to the top's counters

The owner table (valid, handle, wave for each of the eight pages) is
compared with ``wr_handle`` and ``wr_wave`` in the accepting cycle, so the
write path never reads a macro and the first beat of a wave is as fast as
the others. Partition ``p`` receives lanes ``r, r+4, r+8, r+12`` of a beat
for word ``w``, with ``r = (p - w) mod 4``; its lane ``j`` is vertex
``16 vg + r + 4 j`` and goes to bank ``(w div 4 + 4 vg + j + 4 ((p - w) mod 2)) mod 8``.

Credits. A beat takes one entry in every partition at edge 1 and the entry
can return at edge 4 at the earliest, so three beats are in flight per
returned credit and four entries sustain one beat per cycle with no reads.
The staging depth therefore only sets how many bank collisions with reads
are absorbed. Entries drain oldest first per bank, so two writes of a word
land in order. An entry that holds a last beat is kept until every older
entry is gone, and its release raises the page's completion report, so a
report covers every earlier beat of the wave.

Staging depth. The plan allows 4 to 7 entries. The depth was chosen from
the first synthesis to bring the partition nearest the first estimate of
24,000 cells, which no accepted depth reaches, so it is 7; the choice and
the counts are recorded in ``runs/``.

Read pipeline
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 18 66

   * - stage
     - edge
     - where
     - action
   * - R1
     - 1
     - spine, east end
     - request register; descriptor-valid flag and owner check, whose matching entry gives the page; the conflict flag, computed from the pins, drops ``rd_ready`` for the next cycle
   * - R2
     - 2
     - spine, centre
     - descriptor macro address (the handle); the page is registered with the request
   * - R3
     - 3
     - spine, west half, at the page-table macro
     - page-table macro address (descriptor base plus wave); the page is registered again
   * - R4
     - 4
     - partition
     - read command register, with the page from R3
   * - R5
     - 5
     - partition
     - four banks read (two for a conflicting pair, the other two at edge 6)
   * - R6
     - 6
     - partition
     - unrotated 256-bit output register (edge 7 for a conflicting pair)
   * - R7
     - 7
     - spine, east end
     - combine register: each output word is a 4:1 select of the partitions
   * - R8
     - 8
     - spine, east end
     - output register driving ``rd_resp_*``

A read's page is that of the owner entry that holds the read's handle and
wave. At most one entry matches, because ``OPEN`` refuses a wave that is
already open, so the handles' page-table ranges (base plus wave, modulo
256) may overlap and each wave still reads its own page. The descriptor and
page-table macros are read at R2 and R3, but their words do not decide the
page. The page-table macro is written by ``OPEN`` and tested by memory
test, and no read uses its word.

Output word ``i`` of vertex ``A`` comes from partition ``(i + A) mod 4``:
its low word for ``i < 4`` and its high word otherwise. The response's time
and its zero flag travel in the top's own pipeline; a conflicting pair
takes one more cycle from R5 onwards. The command engine takes the
descriptor and page-table macros for one cycle each by holding ``rd_ready``
low for one cycle. Outside memory test a bank is read only for the words of
a read command: the four banks of a pair at edge 5, or of a conflicting pair
only A's two at edge 5 and B's two at edge 6; a request answered with zeros
may leave its banks unread. In the cycles after shift mode ends, before the
core reset reaches the partitions, the shifted register state may read and
write the banks, so their contents after a scan session are undefined.

Read priority and starvation. A bank read has priority over a staged write.
Reads that keep hitting the same banks (vertices 0 and 1 of group 0 every
cycle use banks 0, 1, 4 and 5 in every partition, and every beat needs four
consecutive banks) would starve the write port. When a partition has held
staged beats for 8 cycles in a row without returning a credit, the read
port holds ``rd_ready`` low for one cycle; the bubble reaches the banks four
cycles later and every bank then takes its oldest staged word, so the
oldest entry drains and returns its credit. The count does not depend on
the write port being stalled, so a last beat drains even when no further
beat is offered, and a retire's drain is bounded too. A bubble that falls
in the cycle after a conflicting pair moves to the next cycle, because that
pair's second bank cycle takes the banks. The protocol model checks the
bound at its reduced size; its run record is kept with the runs.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 18 22 40

   * - clock
     - period
     - modes
     - reaches
   * - ``core_clk``
     - 943 ps
     - func, bist
     - every functional register and macro
   * - ``reg_clk``
     - 5 ns, asynchronous
     - func, bist
     - register-port side of the crossing
   * - ``jtag_tck``
     - 10 ns, asynchronous
     - func, shift, bist
     - TAP and its registers
   * - ``scan_clk_phase0`` to ``3``
     - 10 ns, edges 0, 2.5, 5.0, 7.5 ns
     - shift
     - phase 0: the top and partition 0; phase ``k``: partition ``k``

In shift mode a clock multiplexer in front of each tree root selects the
phase: one in each partition (``scan_clk``, which the top connects to
``scan_clk_phase<k>``) and two in the top (its core and register domains,
both on phase 0). Staggering the four partitions by 2.5 ns spreads the
shift current, the method of the reference survey *Low-power techniques for
BIST and design for testability*, section 1. The TAP is not scanned,
because it holds the test mode while the chains shift.

The core clock enters on the south edge at the channel between partitions 2
and 3 and rises to the spine centre, where a balanced trunk feeds the four
partitions' clock pins at their inner ends and the register banks at the
west and east ends. The port registers at each end hang on one subtree each,
so that they stay within 47 ps (5% of the period) of their mean arrival.
The two top macros are clocked from the register tree.

The top's registers are balanced against the partitions' registers, not
against their clock pins, because the buses between the levels are
registered at both ends. The partition's own tree takes about 175 ps at SS
behind its pin, so the top's registers sit about 300 ps behind the core
clock port. Port budgets count from the mean of that latency with no
credit for the path that the reference register and a port register
share, so the 5% derates fall on the whole insertion of every port path,
and hold padding at FF costs about twice its delay in setup at SS. Both
levels' trees are therefore built from SLVT buffers, which took the
partition's insertion from about 205 to 175 ps and the mean arrival at the
top's registers from 342 to 297 ps (runs 12 and 13, at SS).

In shift and capture the top's registers take phase 0 through the two
clock muxes of the top, and partition 0 takes it at its own pin. The tree
builder counts the partition's insertion at that pin but not the tree
behind a mux, so it put nine and fourteen buffers ahead of the muxes'
phase inputs, and the top's registers came 114 ps after partition 0's.
After the tree, each mux's phase input is driven instead by a buffer of
its own from the branch that feeds partition 0's pin, and the muxes are
placed at the spine's centre, where the core clock arrives. In shift the
top's registers then arrive at 310 ps and partition 0's at 308 ps (run 13,
at SS).

Hold repair at global route pads the port registers' inputs against an
estimate of the wires that gives about 13 ps less hold slack than
extraction, in steps of whole delay cells. On the extracted layout the ECO
stage therefore takes out the delay cells on paths with less than 40 ps of
setup slack wherever hold keeps its margin of 10 ps in every mode and
corner, and repairs setup down to a margin of 25 ps.

Resets
------

``core_rst_n`` and ``reg_rst_n`` pass a two-flop synchronizer in their own
domain and then act synchronously, because ASAP7 scan flip-flops have no
asynchronous reset. The partitions receive a registered copy of the core
reset. The TAP and its registers are built from DFFASRHQNx1 and reset
asynchronously by ``jtag_trst_n``, so a power-up with ``jtag_tck`` stopped
still leaves memory test deselected. Test-Logic-Reset entered through
``jtag_tms`` clears ``MBIST_CONTROL`` and returns every other TAP register
to its reset value on the rising edge of ``jtag_tck`` that enters the state.
Leaving memory test applies the core reset, and leaving shift applies the
core and register-port resets, so the logic starts from a known state
whatever the test left in it. The effects of each reset alone are listed in
the interface manual.

Test
----

Scan. Full scan with scan flip-flops (``SDFHx1``) swapped in after the
floorplan and chains stitched by location after a first global placement.
Each partition has 12 chains and the top 20, each of at most 250
flip-flops, balanced within a level. A chain stays within one clock tree
and phase; where one must cross, a DLLx1 lockup latch is placed at the
crossing. The partition's chains have their own ports, wired straight to
top ports, and scan outputs are gated with ``scan_mode``. SRAM chip enables
are held off while ``scan_mode`` is 1, so shifting neither writes the macros
nor draws their power. Every clock gate's test enable is ``scan_en``.

Memory test. Each partition has a March C- engine for its eight banks and
the top has two for its macros. The TAP's ``MBIST_CONTROL`` selects the mode
and starts the scheduler, which by default runs partitions 0 and 1, then 2
and 3 with the top macros, so at most 18 macros run together
(``MBIST_STATUS`` gives a sticky fail bit per macro and a done bit). This
is the scheduled memory test of the reference survey, section 1. Select,
run and all-at-once reach the core clock through separate synchronizer
flops, so one update of the control can arrive over two edges. A run
therefore starts on the first core edge that sees select and run both set,
and the schedule is taken at the end of the run's 64-cycle guard, when
all-at-once has arrived. A rise of run during a run is ignored.

Clock gates stand at bank level (each bank's macro clock) and at wave-slot
level (the per-page owner entries and reports and the scoreboard entries).

Floorplan
---------

The top is a rectangle with the partitions 2 x 2 around a horizontal spine
that spans the die. Partition 0 is the north-west copy in R0, partition 1
north-east in MY, partition 2 south-west in MX and partition 3 south-east in
R180, so every partition's pins face the spine and its inner end faces the
centre, where the descriptor macro, the allocator and the clock muxes sit.
The descriptor macro stands against the spine's south edge at the centre.
The page-table macro stands upright, halfway up the spine, in the west half
of the spine, with its pins facing the centre (see Spine below). The write
port's pins are on the west end of the spine and the read port's on the
east end, on M4 and M6. The register, test, clock and reset pins lie on the
south edge at the channel between partitions 2 and 3.

Partition. The eight banks stand in one row along the edge away from the
spine as four mirrored pairs (MY and R0) whose pin edges face a channel of
about 5 um for pin access and hold buffers. Four pairs of 16.72 um banks
with 5 um channels and keep-outs need about 154 um, so the partition is
about 160 um wide. The staging buffer, rotator and arbitration fill the band
between the banks and the port edge; all pins are on M5 along that edge.
Utilization (standard cells, taps, buffers and clock cells over the core
area less the macros) is 54% after routing. The height follows from the
routed cell area. The first full pass (2,515 um2) gave 239 rows, and at
the smaller cell area of run 14 (2,461 um2, after the SLVT tree and the
ECO's trimming) these held 53.4%, so the partition has 238 rows and is
160.056 x 65.61 um. With the spine below, the top is 330.12 x 192.78 um
(63,641 um2).

Spine. The spine is 61.56 um (228 rows of 0.27 um) high, and every limit on
its height is taken in turn below. Through release 1.2 it was 76.14 um,
because the page-table macro stood at the centre; the figures of the
through traffic are from the routed top of release 1.2 (run 19), counted
as the nets that cross a vertical cut through the spine.

- Port edges. The read port has 1,062 pins on the east end and the write
  port 1,058 on the west end, on M4 (pitch 0.048 um) and M6 (0.064 um),
  1 um in from the spine's edges. With the pins at least two tracks apart
  on both layers, an edge takes 1 / 0.096 + 1 / 0.128 = 18.23 pins per um,
  so 1,062 pins need 58.26 um and the spine at least 60.26 um: 224 rows
  (60.48 um). This is the limit that binds. Each layer takes a share of an
  edge's pins in proportion to its tracks there (607 on M4 and 455 on M6 at
  the east end), so that both stand equally far apart, and with 228 rows
  the pins are 2 to 3 tracks apart. About one M6 pin in seven lies in line
  with one of the spine's M6 straps (68 of 453 at the west end). The core
  and its straps begin 1.08 to 1.32 um inside the die edge, and the router
  moves those wires to a free track in that gap.
- Horizontal tracks. The top routes horizontally only in the spine, on
  M2, M4 and M6. Per um of height M2 has 22.2 tracks (seven in each row of
  0.27 um, one of them on the rail), M4 20.8, and M6 15.6, less the 14%
  under the spine's straps (13.4): 1,368, 1,282 and 825 tracks, 3,475 over
  the spine. The through traffic is 512 write bits to the east partitions,
  512 read bits from the west ones and control: in run 19, 1,083 to 1,240
  nets cross the spine anywhere between x = 5 and 135 um and between 230
  and 325 um, 31 to 36% of the new spine's tracks, and up to 1,800 between
  150 and 210 um, where the partitions' control pins, the allocator, the
  scoreboard, the register port and the clock muxes add local wiring.
- Macros at the centre. The page-table macro (8.36 x 42 um) blocks M1 to
  M4 over 44 um of height with its keep-outs, and the descriptor macro
  (14.63 x 6 um, 2 um off the south edge for the pin access under its ends)
  over 9 um. Both at the centre, as through release 1.2, would leave M2 and
  M4 over only 9.5 um: 410 tracks there and 825 on M6, 1,235 for 1,500 to
  1,800 nets. That placement set the old height; in a spine of 61.56 um it
  overflows (run 20).
- Page-table macro in the west half. It stands upright with its centre at
  x = 125 um (``LAS_PAGE_TABLE_X``), halfway up the spine, mirrored (MY)
  so that its pins face the centre. There 1,083 to 1,129 nets pass: over
  the macro on M6 (825 tracks) and in the two bands of rows beside it,
  8.75 and 8.81 um high, on M2 and M4 (756 tracks), 1,581 tracks in all,
  71% used. No partition pin lies over it, since it touches neither edge,
  and the page-table's own wires run east to the centre. At the centre,
  with only the descriptor macro, M2 and M4 remain over 52.5 um, 3,088
  tracks for up to 1,800 nets (58%).
- Page-table column. The bands beside the page-table macro are the second
  limit, and about as tight as the pins. At 224 rows, the pins' minimum,
  the bands are 8.2 um each (709 tracks on M2 and M4, 1,519 with M6, 74%
  used), and global routing's first pass ended with a total overflow of
  3,631, nearly all in the macro's column (run 22). At 228 rows it ended
  with 82, and the detailed route was clean (run 21).
- Placement beside the page-table macro. Global placement sees the
  macro's pins but not that it blocks M1 to M4 over 42 um of height. On
  the partition views of release 1.4 it put the 64 descriptor-valid flags
  and the page-table's test engine west of the macro, though the macro's
  pins face the centre, and their wires to the allocator crossed the
  column: global routing overflowed by 3,369 there (3,451 without the
  spare cells, runs 25 and 26). A soft placement blockage over the
  spine's height from x = 60 um to the macro's keep-out
  (``LAS_WEST_GUIDE_X``) keeps global placement out of that stretch,
  where only repeaters of the through traffic belong, and repair still
  places them there. With it the same logic lands at the centre, global
  routing starts with 968 overflows and ends with one edge over capacity,
  and setup repair at global route adds 96 buffers instead of 3,088
  (runs 25 and 27).
- Read path. The descriptor macro stays at the centre, so R2 keeps its
  place, and R3, the page-table macro's address, moves with the macro. The
  path from the descriptor's output through the base-plus-wave adder to
  that address grows from about 55 to 72 um. The page-table macro's data
  feeds only its test engine, since a read's page comes from the owner
  table and reaches the partitions' ``rd_page`` pins from the R3 register.
  In run 19 every path through either macro had more than 100 ps of slack
  at SS (flat timing, no path of their classes within 100 ps of failing).
  The partition's budgets stay as signed off, and the top's sign-off and
  flat timing time these paths.
- Supply drop. The grid keeps its layers and pitches. The die keeps 7 bump
  columns and 4 bump rows, centred at y = 96.39 um, so the rows stand at
  y = 21.39, 71.39, 121.39 and 171.39 um: the outer rows 21.4 um in from
  the outer edges, over the middle of the 42 um banks (28.7 um in
  before), and both inner rows over the spine. The placed design's
  estimate (``make ir-las_top``, before the clock tree) fell from 0.77% on
  VDD and 1.12% on VSS to 0.77% and 1.00%, away from the clock roots
  (runs 19 and 21), and sign-off gave 1.90% on VDD and 1.25% on VSS
  under the functional load, the worst point still at the descriptor
  macro (run 23).
- Channel. The channel between the west and east partitions stays
  10.008 um (at most 12). Its 227 south pins take 69% of the 329 M5 and M7
  tracks between 0.5 um margins. At about 7.3 um they would take every
  track, with none spare at the edge, for a saving of about 500 um2, and
  that is not taken.

The spine's height is thus 228 rows, four more than the pins need, for
the wires that pass the page-table macro. The die is 330.12 x 192.78 um,
63,641 um2, 7.0% below release 1.2's 68,454 um2.

Spare cells
~~~~~~~~~~~

Each level carries spare cells in its base layers, so that a late fix of a
few gates and one or two flip-flops in the control logic can be made by
changing metal and vias alone. The block is placed 48 times on the chip,
and a new placement would need a new set of base masks.

Control logic is every register and clock gate outside the wide datapath
registers (the staging buffer's data and the read response in the
partition, the write beat, read response and combine registers at the
top): the per-bank arbitration, the staging buffer's control and the bank
clock gates in the partition, and the handle allocator, launch scoreboard,
register bank, read and write port control, TAP and memory-test
controller at the top. The partition has 292 such registers and the top
1,593 (run 27).

Mix. The spares are taken from the cells that the control logic uses
(``scripts/cell_counts.py --mix`` counts its synthesized cells by family:
1,923 in the partition and 6,411 at the top). Synthesis builds it from
scan flip-flops, inverters (a quarter of the control cells), AND-OR gates
used as multiplexers (AO32 and AO22), wide AND and OR gates and AO21 and
OA21 forms, with XOR and XNOR gates in the top's counters and
comparators. Two-input NAND and NOR gates, inverters and AOI21 and OAI21
gates rebuild the two-input forms in one or two levels, and the AO32,
five-input and OA332 forms in two or three, since the mix has no
three-input gate. All spares are RVT, the
Vt of the synthesized control logic, since a metal-only fix cannot change
a cell's Vt.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - cell
     - las_part
     - las_top
     - reason
   * - ``SDFHx1``
     - 2
     - 2
     - the scan flip-flop of every control register, for one or two new registers that can join a chain by metal
   * - ``DFFHQNx1``
     - 1
     -
     - the flip-flop that synthesis maps to, for a register outside the chains
   * - ``DFFASRHQNx1``
     -
     - 1
     - the TAP's flip-flop, reset by ``jtag_trst_n``
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 2 each
     - any small function, in the smallest cells
   * - ``INVx1``
     - 2
     - 2
     - polarity, and with ``AO22x1`` a 2:1 multiplexer
   * - ``AO22x1``
     - 1
     - 1
     - a 2:1 multiplexer with an inverter, and AO32, the form that synthesis prefers for selects and enables, with one input tied high
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 1 each
     - the AO21 and OA21 forms of the control logic
   * - ``AND2x2``, ``OR2x2``, ``XNOR2x1``
     -
     - 1 each
     - the top's decode, counters and comparators (134 XOR and XNOR gates)
   * - ``BUFx2``
     - 1
     - 1
     - a repeater or a hold delay on a rerouted net
   * - ``BUFx4f``
     -
     - 1
     - a repeater for the spine's longer wires
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 1 each
     - the tie-low cell ties the cluster's inputs, the tie-high cell the TAP flip-flop's set and reset (a spare constant in the partition)
   * - cells, area of one cluster
     - 15, 1.98 um2
     - 19, 2.54 um2
     -

Reach. A fix routes from the logic beside a register to a cluster and
back, and may take a tenth of the cycle, 94 ps, from the path that it
changes. At SS a signal wire has 0.173 fF/um and an x1 gate drives about
6.5 ps/fF, so the driver of the rerouted net loses about 1.1 ps per um
of distance, and the spare gate sees the slower slew of that wire and
drives the same length again. From the SS Liberty tables, with the
driver a ``NAND2x1`` and the 5% late derate, one spare ``NAND2x1`` or
``INVx1`` costs 54 and 48 ps at 10 um, 89 and 83 ps at 20 um, and 103 and
97 ps at 24 um, and an ``AO22x1`` 70, 103 and 116 ps. The 94 ps thus
reach 21 um with the two-input gates and inverters and 17 um with the
``AO22x1``. The clusters are set at 20 um (19 um at the top) from every
control register (below), and the floorplan check holds each register
within 24 um (``LAS_SPARE_REACH``), which leaves 4 um (5 um) for
legalization and repair. A
fix farther out, or with the ``AO22x1`` beyond 17 um, needs that much more
slack on its path or a repeater from the cluster.

Clusters. The sites are a greedy cover of the control registers in the
global placement to which the spares are added, at a radius of 20 um in
the partition and 19 um at the top, where 20 um put two sites 1.08 um
apart, so that legalization and repair can move a register 4 or 5 um
before the reach is lost (``scripts/spare_sites.py``, which writes ``LAS_SPARE_SITES`` into
the level's configuration). The spares come after global placement, so
that placement is the one the sites were derived from. A change ahead of
it, such as new partition views at the top, moves the control registers,
and the sites must be generated again. The floorplan check fails on the
reach until they are (run 25). A cluster takes four rows within a width
of 2.16 um in the partition, where it must fit the bank channels, and
2.70 um at the top, of which its cells fill 1.84 and 2.43 um.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - level
     - clusters
     - places
   * - las_part
     - 6
     - four in the bank channels 15 to 21 um below the bank clock gates, which stand at the channels' far ends, and two in the band of logic at x = 113 and 150 um, where the arbitration and staging control sit
   * - las_top
     - 20
     - four in the west half (write port control), twelve at the centre between x = 132 and 221 um (allocator, scoreboard, register port, TAP, clock and memory-test control) and four towards the east end (read port control)

Area. The partition's spares take 6 x 1.98 = 11.9 um2, 0.47% of its cell
area, and the top's 20 x 2.54 = 50.7 um2, 0.99%. Utilization counts the
spares as placed cells. The partition held 54.03% in release 1.3 (run 24),
so the spares add 0.26 points, and with 4.6 um2 more from repair and the
tree it came out at 54.38% (run 25). That is still 54%, so the
partition's outline, the top's outline and both die-area goals are
unchanged. The margin to 54.5% is about 5 um2, so a later change that adds
cells to the partition must derive its height again.

Placement. Each cluster is fixed before legalization, its inputs are tied to its
tie-low cell (the set and reset of the TAP flip-flop to its tie-high cell)
and its outputs are left open. The gates and the tie nets are kept from
repair with dont_touch, and every spare is fixed in place. The flip-flops
are left without dont_touch, since the clock tree builder is known to stop
on a dont_touch flip-flop (not tried here), but their clock pins are tied
low, so no tree and no timing path reaches them. The chains are stitched before
the spares exist, so no spare joins a chain, and the scan shift check
lists the spare flip-flops as outside the chains by design.

Revision 2
~~~~~~~~~~

The top's register functions are those that release 1.5 shipped as
revision 2 of the top (interface manual, section "Register port"):
``ERRORS`` is cleared by field (write one to clear, data bit 0 for
``[15:0]`` and bit 16 for ``[31:16]``), ``ID`` reads ``0x4C415302`` and
``IDCODE`` is ``0x24C41001``. In release 1.5 that revision was a
metal-only change of release 1.4's routed top, made with the spare cells.
Release 1.6 lays out the top anew from the RTL on the same floorplan, with
its spare cells placed and tied off as *Spare cells* describes, and the
partition is unchanged. The patches and scripts of the
metal-only change are kept in ``eco/las_top_rev2/`` and are not part of
the build.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - level
     - layers
     - plan
   * - las_part
     - M1, M2 rails; M5, M6 straps
     - M6 straps are the block's supply pins, each cut into pin shapes of about 10 um so that the top's analysis feeds the block along its whole width; banks joined on M4 and M5
   * - las_top
     - M1, M2 rails and M5, M6 straps in the spine; M7, M8, M9 mesh
     - M7 straps land on the partitions' M6 pins; M8 and M9 carry power only

Bumps stand at a 50 um pitch over the whole die in columns that alternate
VDD and VSS, centred on the die. Each bump is a pad of about 16 um, fed to
the analysis as source points on the M9 straps of its rail beneath the pad.
The limit is 3% at 1.25 times the heaviest load, and the drop is computed at
the workload's own power, so the limit at the workload is 3% / 1.25 = 2.4%.
Because the drops of the levels add, it is shared as 0.4% in the partition
and 2.0% at the top. Banks count 3.0 mW each and the top macros 1.5 mW each.

Sign-off adds these figures to the macros' own internal power from their
Liberty models, which for a bank is about 2.9 mW at the workload's
activity, so a bank draws about 5.9 mW in the drop analysis, about twice
the 3.0 mW that this specification takes for one access a cycle. The
partition's functional load is therefore 56.7 mW where about 33.6 mW would
follow from this specification, and the top's 265.7 mW where about
173 mW would (run 12). In shift the banks are disabled but still count
3.0 mW each (28.6 mW for a partition). Static drop is linear in the load
currents, so every drop figure and map of either level is pessimistic, by
about 40% over a partition and up to about half at a bank. The limit stays
as locked.

The heaviest functional load is both streams saturated with random data;
the shift load is all four phases running with random fill. The
memory-test load is all 34 macros under March C- at once, the heaviest
schedule, in a window of 1,984 core cycles that opens 64 cycles after the
start (``bist_from_ns`` and ``bist_to_ns`` of the testbench's ``mbist``
run). The same limits apply to all three loads.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 40 20

   * - interface
     - ports
     - budget (in and out)
     - modes
   * - write port
     - ``wr_*``
     - 425 ps against ``core_clk``
     - func, bist
   * - read port
     - ``rd_*``
     - 613 ps against ``core_clk``
     - func, bist
   * - register port
     - ``reg_*``
     - 2.0 ns against ``reg_clk``
     - func, bist
   * - JTAG
     - ``jtag_*``
     - 4 ns against ``jtag_tck``
     - every mode
   * - scan
     - ``scan_*`` and every other port
     - 4 ns against the chain's phase (phase 0 for the top)
     - shift

Setup uncertainty is 28 ps on ``core_clk`` and ``reg_clk`` and 300 ps on
the shift phases and ``jtag_tck``; hold uncertainty is 8 ps. OCV derates
are 5% early and late on cells and nets, and 10% on the SRAMs, which have a
typical view only. The read port leaves 943 - 613 = 330 ps inside the block
on each side and the write port 518 ps, so every port path is registered
next to its pins, but one: while memory test is selected, ``reg_ready``
falls in the cycle in which a write to ``COMMAND`` is offered, a path from
``reg_valid``, ``reg_write`` and ``reg_addr`` within the register port's
2.0 ns input and output budgets. Port drivers are BUFx2_ASAP7_75t_R and loads 10 fF.

The partition's port budgets are derived from the top's paths in the
constraints (``constraints/las_part_func.sdc``).

Clock reference. A budget counts from the mean clock arrival at the
registers of the level whose ports it covers: the cycle of the interface
manual is that of the registers that hold the ports. At the top every port
but ``reg_ready`` (above) is registered next to its pins by the top's own
registers, and no register of a partition sees a top port, so the top's
budgets count from the mean over the top's registers alone. The top's own
timing takes that mean, since the partitions are timing views without
registers there; flat timing loads the partitions' registers too and takes
the same mean over the top's registers only (``port_clock`` in the top's
constraints). Taken over both levels' registers, the mean lay 49 ps before
the top's in shift mode at FF, and flat timing reported a hold miss at
``rd_vertex_a[4]`` that the top does not have.

Scan ports outside shift mode. In the functional and memory-test modes the
scan ports carry nothing that is captured: ``scan_en`` is 0, so no flop
selects its scan input, and ``scan_mode`` gates every chain's end to 0.
They keep the scan budget of 4 ns as a bound from each scan input to its
chain's first flop and from each chain's last flop to its scan output,
without clock latency and without a hold check. The partition's
constraints, the top's, the top's timing views and flat timing use the same
bound, so that a bound that the top's own timing ends at a partition's pin
also holds through the partition to the flop. (A one-period bound, which the
top's constraints carried before, was met at the partitions' pins and
missed by up to 88 ps at seven chains' first flops.)

Verification
------------

The reference model (``model/las_model.py``) and this specification come
before the RTL. The ordering protocol (producer beats, staging drain, wave
completion, release, consumer reads, retire and page reuse) is model-checked
in Murphi (``model/protocol/``, ``make model``). The self-checking testbench
(``tb/las_tb.sv``) is written from this specification; its workload run
saturates both streams with random data, prints ``wave_write_cycles``,
``wave_read_cycles``, ``wave_pair_cycles`` and ``read_latency_cycles`` and
gives the activity for power. The project's own scripts cover what the
sign-off command does not measure: the scan shift simulation, the
four-state reset simulation, flat timing across the hierarchy,
utilization, channel width, SLVT share, hold-buffer area and the placed
design against this floorplan.

The scan shift simulation runs every chain of the top on all four phases,
and the partition's own chains on its scan clock from the partition's
netlist alone. While shifting, every macro's chip enable must stay low and
every clock gate's test enable high, and with ``scan_mode`` low every scan
output must be 0.
