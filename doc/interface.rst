Interface of the local attribute store
======================================

This manual gives what is seen at the ports and registers of ``las_top``
and of its partition ``las_part``. It is written to be verified from: the
testbench and the reference model (``model/las_model.py``) follow it, and
the RTL is held to it. Cycle numbers count core clock cycles, and a transfer
is accepted in a cycle in which its valid and ready are both high at the
rising edge that ends the cycle. That edge is the clock as the top's own
registers receive it: every port of ``las_top`` is registered next to its
pins by a register of the top, except for one path to ``reg_ready`` while
memory test is selected (below), and the port budgets of the specification
(*Timing budgets*) count from the mean arrival of the port's clock at the
top's registers, not at the partitions'.

Ports of las_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 8 44

   * - group
     - port
     - width
     - dir
     - meaning
   * - clock
     - ``core_clk``
     - 1
     - in
     - core clock, 943 ps
   * -
     - ``core_rst_n``
     - 1
     - in
     - core reset, active low, asynchronous to every clock
   * - write (west)
     - ``wr_valid``, ``wr_ready``
     - 1
     - in, out
     - beat handshake; ``wr_ready`` comes from a register
   * -
     - ``wr_handle``, ``wr_wave``
     - 6, 3
     - in
     - producer handle and wave number
   * -
     - ``wr_slot``
     - 5
     - in
     - word ``w`` of each vertex (attribute and half)
   * -
     - ``wr_vertex_group``
     - 1
     - in
     - vertices 0 to 15 (0) or 16 to 31 (1)
   * -
     - ``wr_last``
     - 1
     - in
     - last beat of the wave
   * -
     - ``wr_mask``
     - 16
     - in
     - lane enables
   * -
     - ``wr_data``
     - 1,024
     - in
     - lane ``l`` in bits ``64 l + 63 .. 64 l``
   * - read (east)
     - ``rd_valid``, ``rd_ready``
     - 1
     - in, out
     - request handshake; ``rd_ready`` comes from registers
   * -
     - ``rd_handle``, ``rd_wave``
     - 6, 3
     - in
     - consumer's handle and the producer wave read
   * -
     - ``rd_vertex_a``, ``rd_vertex_b``
     - 5, 5
     - in
     - the two vertices ``A`` and ``B``
   * -
     - ``rd_group``
     - 2
     - in
     - word group ``k``: words ``8k`` to ``8k+7``
   * -
     - ``rd_resp_valid``, ``rd_resp_data``
     - 1, 1,024
     - out
     - response, one cycle
   * -
     - ``rd_launch_valid``, ``rd_launch_ready``
     - 1
     - out, in
     - consumer wave launch handshake
   * -
     - ``rd_launch_handle``, ``rd_launch_tag``
     - 6, 6
     - out
     - launched consumer wave
   * - register (south)
     - ``reg_clk``, ``reg_rst_n``
     - 1
     - in
     - register port clock (5 ns, asynchronous) and its reset
   * -
     - ``reg_valid``, ``reg_ready``
     - 1
     - in, out
     - transaction handshake
   * -
     - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 1, 8, 32
     - in
     - write enable, byte address, write data
   * -
     - ``reg_rdata_valid``, ``reg_rdata``
     - 1, 32
     - out
     - read response, one cycle
   * - test (south)
     - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - 1
     - in
     - IEEE 1149.1 test access port
   * -
     - ``jtag_tdo``
     - 1
     - out
     - test data out
   * -
     - ``scan_mode``, ``scan_en``
     - 1
     - in
     - test mode and shift enable
   * -
     - ``scan_clk_phase0`` to ``scan_clk_phase3``
     - 1
     - in
     - shift clock phases, 10 ns, edges at 0, 2.5, 5.0 and 7.5 ns
   * -
     - ``scan_in``, ``scan_out``
     - 68
     - in, out
     - scan chains (below)

Every input is sampled by the rising edge of its own clock. The
``rd_launch_*``, ``rd_resp_*``, ``wr_ready`` and ``reg_*`` outputs change
only after a rising edge of their clock, except ``reg_ready`` while memory
test is selected, which falls within the cycle in which a write to
``COMMAND`` is offered. That path runs from ``reg_valid``, ``reg_write`` and
``reg_addr`` to ``reg_ready`` and is timed by the register port's input and
output delays of 2.0 ns each, which leave it 1.0 ns of the 5 ns ``reg_clk``
period.

Data layout
-----------

A wave has 32 vertices. Each vertex has 32 words of 64 bits (16 vec4 FP32
attributes, two words each), so a wave is 1,024 words (8 KB). The store has
eight physical pages of one wave each. Word ``w`` of vertex ``v`` of the wave
on page ``P`` is held at

* partition ``p = (w + v) mod 4``,
* bank ``b = (w div 4 + g(v)) mod 8``, with ``g(v) = (v div 4 + 4 (v mod 2)) mod 8``,
* row ``32 P + v``.

Every (partition, bank, row) holds exactly one word. The four lanes of a
write beat that one partition receives go to four consecutive banks, and the
two vertex groups of a word use complementary sets of four banks. A read
pair is served in one bank cycle unless ``(g(A) - g(B)) mod 8`` is 7, 0 or 1
(``A = B`` included). ``model/las_model.py`` checks these properties.

Write port
----------

A beat carries word ``w = wr_slot`` of the 16 vertices
``v = 16 wr_vertex_group + l``, lane ``l`` in ``wr_data[64 l +: 64]``. Lanes
whose ``wr_mask`` bit is 0 are not written and their words keep their old
contents. The beat's page is found by comparing ``wr_handle`` and
``wr_wave`` with the owner table in the cycle that accepts it.

* A beat for an open wave is written to its page. Its words are in the banks
  within a bounded time (below); a read that reaches a bank before them
  returns the old contents.
* A beat whose wave is not open is accepted and dropped, and counts in
  ``ERRORS``. It takes no staging entry. While a partition has one free
  entry left, it holds ``wr_ready`` low in the next cycle, as a written beat
  does.
* Two writes of one word land in the order they were accepted.
* The beat with ``wr_last`` ends the wave. The wave is complete once every
  partition has written that beat and every beat accepted before it.

``wr_ready`` is low while the core domain is in reset (and at least four cycles
after), while memory test is selected, while ``scan_mode`` is 1 (from the
second ``scan_clk_phase0`` edge on), during a retire (below) and when any
partition has no free staging entry counted at the top. Every beat takes one
entry in every partition, masked lanes included. The top's credit loop is
four cycles long, so from a staging depth of 4 upwards one beat per cycle is
accepted while no reads are made. With both streams busy the reads keep bank
priority, and a write waits for the banks that reads leave free.

Read port
---------

A request names vertices ``A`` and ``B`` of wave ``rd_wave`` of handle
``rd_handle`` and group ``k = rd_group``. The response carries words ``8k``
to ``8k+7`` of ``A`` in ``rd_resp_data[511:0]`` (word ``8k+i`` at
``64 i +: 64``) and the same words of ``B`` in ``rd_resp_data[1023:512]``.
The read's page is the one whose owner entry holds ``rd_handle`` and
``rd_wave``. The page-table ranges of two handles (base plus wave, modulo
256) may overlap, and each wave still reads its own page.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - request
     - response
   * - accepted in cycle ``c``, no conflict
     - ``rd_resp_valid`` in cycle ``c + 8``
   * - accepted in cycle ``c``, conflicting pair
     - ``rd_resp_valid`` in cycle ``c + 9``; ``rd_ready`` is low in cycle ``c + 1``
   * - handle not valid, or wave not open
     - all zeros, at the same latency, counted in ``ERRORS``
   * - wave open but not yet complete
     - each word as its bank holds it when read
   * - word written by a beat that is still staged
     - old or new contents (order free)

A beat of the same word accepted in the read's cycle or the next may be
seen; a later one is not.

``rd_ready`` is low while the core domain is in reset (and at least four cycles
after), while memory test is selected, while ``scan_mode`` is 1 (from the
second ``scan_clk_phase0`` edge on), in the cycle after a conflicting pair,
for one cycle for each ``ALLOC`` or ``OPEN`` command (a refused one may leave
it out), which uses the descriptor and page-table macros, and for
one cycle whenever a partition has held staged beats for 8 cycles in a row
without returning a credit. The last rule bounds how long reads can starve
writes, whether or not further beats are offered: the bubble frees every
bank four cycles later, so the oldest staged beat drains. A bubble that
falls in the cycle after a conflicting pair, whose second bank cycle takes
the banks, moves to the next cycle. Under reads that keep hitting the same
banks a beat is therefore accepted, and a staged last beat drains, within
a bounded number of cycles.

Launch port
-----------

``rd_launch_valid`` offers one released consumer wave (``rd_launch_handle``,
``rd_launch_tag``) and holds it until ``rd_launch_ready``. A launch leaves
the store through a two-entry buffer at the east end, so it appears two
cycles after its wave completes at the earliest. Among the waves
ready in a cycle the oldest enqueued is offered first. A consumer wave is
released once every producer wave in its need mask is complete, where a
wave's completion bit is set when all four partitions have written its last
beat, and cleared by ``OPEN`` and ``RETIRE`` of that wave and by ``ALLOC``
of its handle. A consumer enqueued between the retire and the reopen of a
wave number therefore waits for the new wave.

Two rules bind the software that issues commands, because the store does
not check them. A wave must not be retired while a consumer that needs it
is pending (offered on the launch port included) or still reading it; the
store launches such a consumer against the new contents of the wave number.
Software must also keep a free page for every wave that a pending consumer
needs and that is not yet open; when open waves hold every page and their
consumers wait for unopened waves, nothing completes.

Register port
-------------

One transaction is open at a time. ``reg_ready`` is low from acceptance
until the transaction has completed in the core domain: a write completes
without a response, a read with ``reg_rdata_valid`` and ``reg_rdata`` for one
cycle. While memory test is selected, a write to ``COMMAND`` is not accepted
(``reg_ready`` is low while it is offered); other transactions proceed.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 62

   * - addr
     - name
     - access
     - contents
   * - 0x00
     - ``ID``
     - RO
     - ``0x4C415302`` (section Identification)
   * - 0x04
     - ``COMMAND``
     - WO
     - a write executes one command (below); reads as 0
   * - 0x08
     - ``STATUS``
     - RO
     - last command: [2:0] result, [8:3] handle (the new handle for ``ALLOC``, 0 for ``NO_HANDLE``, else the command's), [11:9] page (for a successful ``OPEN``, otherwise undefined), [15:12] opcode; 0 after reset
   * - 0x0C
     - ``ERRORS``
     - RO, W1C by field
     - [15:0] write beats dropped, [31:16] reads answered with zeros; each saturates at 0xFFFF. A write with data bit 0 set clears [15:0] and one with bit 16 set clears [31:16]; other bits are ignored
   * - 0x10
     - ``PAGES``
     - RO
     - [7:0] free-page flags, [15:8] owner-entry valid flags, bit ``p`` for page ``p``
   * - 0x14
     - ``HANDLES_LO``
     - RO
     - descriptor-valid flags of handles 31 to 0
   * - 0x18
     - ``HANDLES_HI``
     - RO
     - descriptor-valid flags of handles 63 to 32
   * - 0x1C
     - ``SCOREBOARD``
     - RO
     - [4:0] consumer waves enqueued and not yet launched, those in the launch buffer included
   * - 0x20
     - ``COMPLETION_SELECT``
     - RW
     - [5:0] handle shown in ``COMPLETION``
   * - 0x24
     - ``COMPLETION``
     - RO
     - [7:0] completion bits of the selected handle

Every register reads 0 after a core reset, but ``ID`` and ``PAGES``
(``0x000000FF``). Other addresses read as zero and ignore writes. An event
in the cycle that clears its ``ERRORS`` field leaves the field at 1, since
the clear and the count take effect in the same cycle. Events that arrive
between a read of a field and its clear are lost. Result codes: 0 ``OK``,
1 ``NO_HANDLE``, 2 ``NO_PAGE``, 3 ``BAD_HANDLE``, 4 ``BAD_WAVE``, 5 ``FULL``,
6 ``ILLEGAL``.

.. list-table:: Commands (``COMMAND[31:28]``)
   :header-rows: 1
   :widths: 6 12 30 52

   * - op
     - name
     - fields
     - action
   * - 1
     - ``ALLOC``
     - [7:0] page-table base, [10:8] wave count minus 1, [18:11] stage pair
     - the lowest handle without a valid descriptor gets this one; its completion bits are cleared; ``NO_HANDLE`` when all 64 are valid
   * - 2
     - ``FREE``
     - [5:0] handle
     - clears the valid flag; ``BAD_HANDLE`` if not valid, ``BAD_WAVE`` if a wave of the handle is open
   * - 3
     - ``OPEN``
     - [5:0] handle, [8:6] wave
     - the lowest free page is mapped to the wave; ``BAD_HANDLE``, ``BAD_WAVE`` (already open, or beyond the count) or ``NO_PAGE`` (checked in this order)
   * - 4
     - ``RETIRE``
     - [5:0] handle, [8:6] wave
     - unmaps the wave at once; the page is free again once all staged beats have drained and every earlier read has passed its bank read; ``BAD_HANDLE`` or ``BAD_WAVE`` (not open)
   * - 5
     - ``ENQUEUE``
     - [5:0] handle, [11:6] tag, [19:12] need mask
     - adds a pending consumer wave; ``BAD_HANDLE`` or ``FULL`` (16 pending, counted as in ``SCOREBOARD``)
   * - other
     -
     -
     - ``ILLEGAL``

Other bits are ignored.

The descriptor (macro word at the handle) holds [7:0] page-table base,
[10:8] wave count minus 1 and [18:11] stage pair. The page-table entry
(macro word at base plus wave, modulo 256) holds [2:0] the page and [3] an
open flag. The descriptor-valid flags and the owner table, which are
flip-flops, decide whether a handle or wave exists; macro words are used
only behind them, because the macros keep their contents through a reset and
memory test overwrites them.

Retire holds ``wr_ready`` low until every partition's staging buffer is
empty and at least 8 cycles have passed, and completes after that, with its
page free. The command takes effect in the core domain some cycles after the
register port accepts it: a read accepted before the register port accepted
the retire returns the old data, one accepted after the retire completed
returns zeros, and one accepted in between returns either.

Test access port
----------------

The TAP has the controller, the instruction register and the ``BYPASS``
and ``IDCODE`` registers of IEEE 1149.1, with a 4-bit instruction register
(capture value ``0101``). It is the TAP of an embedded block, so it has no
boundary-scan register and no ``SAMPLE/PRELOAD`` or ``EXTEST``; those belong
to the chip's own TAP. ``jtag_tdo`` changes on the falling edge of
``jtag_tck`` and is driven to 0 outside Shift-IR and Shift-DR, since a
block's port has no high-impedance state.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - code
     - instruction
     - length
     - data register
   * - 0001
     - ``IDCODE``
     - 32
     - ``0x24C41001`` (section Identification); selected in Test-Logic-Reset
   * - 1000
     - ``MBIST_CONTROL``
     - 3
     - [0] select, [1] run, [2] all at once; captured and updated
   * - 1001
     - ``MBIST_STATUS``
     - 36
     - [33:0] fail per macro, [34] done, [35] running; captured
   * - 1111 and others
     - ``BYPASS``
     - 1
     - captures 0

Fail bit ``8 p + b`` is bank ``b`` of partition ``p``; bit 32 is the
page-table macro and bit 33 the descriptor macro. ``MBIST_STATUS`` is
captured from the core domain through synchronizers; the fail bits are
stable once done is set.

Setting select puts the store into memory-test mode: the write and read
ports are not ready and the macros belong to the test engines. The write and
read ports drop their ready within five ``core_clk`` cycles, and writes to
``COMMAND`` are refused within four ``reg_clk`` cycles, after ``jtag_tck``
leaves Update-DR. A ``COMMAND`` accepted before then runs at most once. An
``ALLOC`` or ``OPEN`` among them that finds the macros taken by memory test
waits until memory test ends, and is then either executed or answered
without being executed. Select memory test with the ports idle. A beat or
read in flight when select takes effect may be lost or answered with
undefined data.

A run starts on the first ``core_clk`` edge that sees select and run both
set, whether one update set both or two updates set them in either order.
It runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0)
on every macro: by default partitions 0 and 1 first, then partitions 2 and 3
with the two top macros, so that at most 18 macros run together; with all
at once set, all 34 together. All at once is taken at the end of a
64-cycle guard that follows the start, so an update from 001 to 111 runs
all at once. A rising run during a run is ignored. Fail bits are sticky and
cleared when a run starts; done is set when the run ends. Clearing select
applies the core reset, after which the store is empty and ready.

Scan
----

``scan_in[i]`` and ``scan_out[i]`` are chain ``i``. Chains 0 to 19 are the
top's; chains ``20 + 12 k`` to ``31 + 12 k`` are partition ``k``'s. Each
chain holds at most 250 flip-flops. ``scan_out`` is 0 while ``scan_mode`` is
0. In shift mode (``scan_mode`` and ``scan_en`` 1) partition ``k`` shifts on
``scan_clk_phase<k>`` and the top's core and register domains on phase 0.
Chains use scan flip-flops with an inverting output, so a chain inverts the
data of every other stage; the chain list in the build gives the polarity
of each bit. The TAP is not on the chains.

Identification
--------------

``ID`` reads ``0x4C415302`` and ``IDCODE`` is ``0x24C41001``. These values
identify this design. Release 1.5's revision 2 returns the same ``ID`` and
``IDCODE``, so software and the tester tell the two apart by the chip's own
identification. Release 1.4's top returns ``0x4C415301`` and
``0x14C41001``, and any write to its ``ERRORS`` clears both fields.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - mode
     - settings
     - clocks
   * - func
     - ``scan_mode`` = 0, ``scan_en`` = 0, memory test not selected
     - ``core_clk``, ``reg_clk``, ``jtag_tck``
   * - shift
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk_phase0`` to ``3``, ``jtag_tck``
   * - bist
     - ``scan_mode`` = 0, ``scan_en`` = 0, memory test selected
     - ``core_clk``, ``reg_clk``, ``jtag_tck``

Each domain has its own reset. ``core_rst_n`` and ``reg_rst_n`` are
synchronized in their domain and act synchronously; ``jtag_trst_n`` resets
the TAP asynchronously, so it works with ``jtag_tck`` stopped.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - core alone
     - Clears the descriptor-valid flags, owner table, free-page list, completion bits, scoreboard, credits, error counters, the read pipeline and the partitions' staging. Write, read and launch ports are idle for at least four cycles after it ends. A register command in flight is executed at most once and its transaction completes: one whose request was raised before the reset is answered without being executed (a read then returns 0), one raised while the core was in reset is executed after it. If select and run are both set, a memory-test run starts again after the reset, whether or not one was in progress, and done is set a full run later.
   * - register port alone
     - Drops the transaction in flight without a response; a command that the core already executed stays done. The core domain is not disturbed. The internal reset acts within four ``reg_clk`` edges of ``reg_rst_n`` falling; a response due in that window may still appear.
   * - TAP alone
     - Selects ``IDCODE`` and clears ``MBIST_CONTROL``. The rising edge of ``jtag_tck`` that enters Test-Logic-Reset through ``jtag_tms`` does the same. If memory test was selected, that deselects it and so applies the core reset; otherwise nothing else changes.
   * - leaving shift
     - When ``scan_mode`` falls, both the core and the register-port domains are reset, and their ports stay not ready until both resets have ended.
   * - leaving memory test
     - Clearing select applies the core reset.

No port accepts a transfer while the logic behind it is in reset: ``reg_ready``
is also low while the core domain is seen in reset.

Partition interface
-------------------

``las_part`` receives the top's beats and read commands on the spine side.
Each input goes straight into a register and each output comes from one.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - width
     - dir
     - meaning
   * - ``core_clk``, ``scan_clk``
     - 1
     - in
     - core clock; this copy's shift phase
   * - ``core_rst_n``
     - 1
     - in
     - registered copy of the top's core reset
   * - ``part_id``
     - 2
     - in
     - copy number ``p``, tied at the top
   * - ``wr_valid``, ``wr_page``, ``wr_slot``, ``wr_vertex_group``, ``wr_last``
     - 1, 3, 5, 1, 1
     - in
     - beat header, shared by the four copies
   * - ``wr_mask``, ``wr_data``
     - 4, 256
     - in
     - lanes ``l = r + 4 j`` of the beat, ``r = (p - w) mod 4``, as lanes ``j`` = 0 to 3
   * - ``wr_credit``
     - 3
     - out
     - staging entries freed at the previous edge
   * - ``wr_complete``
     - 8
     - out
     - per page: the wave's last beat has drained
   * - ``rd_valid``, ``rd_page``, ``rd_vertex_a``, ``rd_vertex_b``, ``rd_group``
     - 1, 3, 5, 5, 2
     - in
     - read command
   * - ``rd_resp_valid``, ``rd_resp_data``
     - 1, 256
     - out
     - {B hi, B lo, A hi, A lo}
   * - ``bist_select``, ``bist_start``
     - 1
     - in
     - memory test
   * - ``bist_done``, ``bist_fail``
     - 1, 8
     - out
     - done, and a sticky fail bit per bank
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 1, 12, 12
     - in, in, in, out
     - scan

For vertex ``v`` the copy returns ``lo``, word ``8k + ((p - v) mod 4)`` from
bank ``(g(v) + 2k) mod 8``, and ``hi``, word ``lo + 4`` from the next bank.
A command registered at edge 4 of the read pipeline reads its banks at edge
5 and registers the response at edge 6; a conflicting pair reads ``A`` at
edge 5 and ``B`` at edge 6 and responds at edge 7.
