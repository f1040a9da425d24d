Run 13: closure across the hierarchy
====================================

Run 12 signed off both levels alone, but flat timing missed two items and
the top's setup margin rested on one layout. This run changed the
constraints, the clock trees and the ECO stage, rebuilt both levels and
read the result with sign-off's timing groups (``--only timing``) and the
project's flat timing. The whole runs of the rebuilt layouts from a clean
checkout are recorded in run 14.

Scan ports and port references
------------------------------

The top bounded the unused scan inputs to one period in the functional
mode, and its own timing ended the bound at the partitions' pins, where
flat timing carried it to the chains' first flops and missed by up to
88 ps. Both levels now give the scan ports outside shift mode the scan
budget of 4 ns without clock latency or hold check, and the top's views
and flat timing use the same file.

Flat timing took the top's port budgets from the mean clock arrival over
the registers of both levels. The budgets belong to the top's registers,
which hold every port next to its pins, so the top's constraints name their
reference through ``port_clock``, which flat timing answers with the mean
over the top's registers alone. On the run-12 layouts the shift-mode hold
at ``rd_vertex_a[4]`` then reads +4.7 ps (before, -3.1 ps), and every mode
passes::

    func SS setup worst 10.4 total 0.0 failing 0
    shift FF hold worst 4.7 total 0.0 failing 0

Where the top's setup margin was set
------------------------------------

Flat timing now writes the paths within 100 ps of failing by class and the
clock arrivals by level (``classes.rpt`` beside each session). On the
run-12 layouts every class under 30 ps of setup was an input of the read
port, and the worst held 137 ps of delay cells at SS::

    input port rd_* -> u_read_port          24  worst    10.4
    input port rd_* -> u_scoreboard          5  worst    15.8
    input port rd_* -> u_launch_buffer      26  worst    29.9
    u_write_port -> partition              188  worst    39.2

The delay cells were padding for hold at FF in shift and capture, where
the top's registers arrived 114 ps after partition 0's::

    scan_clk_phase0  top registers    4563  mean 516.9  (SS)
    scan_clk_phase0  u_part0 registers 2340  mean 402.8

The tree builder counts a partition's insertion at its clock pin but not
the tree behind a mux, so it put nine and fourteen buffers ahead of the
top's clock muxes' phase inputs. Taking those inputs off the net before the
tree (first try) left each mux a gate with one clock, which the tree
builder copied thirty times and left with floating phase inputs; that
layout was discarded. The muxes' phase inputs now stay on the net, and after
the tree each gets a buffer of its own from the branch that feeds
partition 0's pin, while the buffers that led to it alone are removed. The
muxes are placed at the spine's centre, since the placer, which does not
weigh clock nets, once put the core clock's mux at the west end. Both
levels' trees use SLVT buffers.

With the trees balanced the read port's inputs still held the same delay
cells: hold repair at global route saw about 13 ps less hold slack than
extraction and padded in steps of whole cells, and the ECO's setup repair
stopped at its 10 ps margin. ``rd_vertex_a[1]`` kept 47 ps of hold slack
at FF. The ECO now takes out delay cells on paths under 40 ps of setup
where hold keeps its margin in every mode (8 taken out, 4 input buffers
made BUFx2 again) and repairs setup down to 25 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - top registers, mean clock arrival, functional (SS)
     - 341.6 ps
     - 297.2 ps
   * - partitions' registers, functional (SS)
     - 330.4 to 362.1 ps
     - 299.0 to 300.9 ps
   * - top and partition 0 registers, shift (SS)
     - 516.9 and 402.8 ps
     - 309.7 and 307.5 ps
   * - hold cells of the top, of these on write-port inputs
     - 3,217, 2,306
     - 2,622, 1,879
   * - top setup, sign-off timing (SS)
     - +11.4 ps
     - +26.0 ps
   * - top hold, sign-off timing (FF)
     - +7.6 ps
     - +13.7 ps
   * - partition setup and hold
     - +45.4, +6.6 ps
     - +51.0, +8.5 ps
   * - flat timing, functional setup (SS)
     - +6.1 ps (both levels' reference), scan bound -88 ps
     - +25.9 ps
   * - flat timing, hold (FF), every mode
     - -3.1 ps in shift
     - +13.9 ps
   * - top cells, final
     - 41,020
     - 40,732

The worst classes of run 13 at SS::

    input port rd_* -> u_read_port          21  worst    25.9
    input port rd_* -> u_launch_buffer      26  worst    26.8
    input port rd_* -> u_scoreboard          5  worst    35.8
    input port wr_* -> u_write_port          5  worst    43.9
    u_write_port -> partition              523  worst    57.6

The worst path is the read port's conflict check, ``rd_vertex_a[2]`` to
``u_read_port.ready``, six gates behind the input buffer, which the
interface requires to be computed from the pins in the accepting cycle.

Partition
---------

With the SLVT tree the partition's scan input ``scan_in[6]`` missed hold
against ``scan_clk`` by 2 fs at FF in shift and capture, because the
layout's constraints time the scan inputs against the core clock. The
partition's ECO now repairs hold in capture beside the functional mode (100
hold buffers, 321 in all).

Not checked in this run
-----------------------

The rebuilt layouts were read only by sign-off's timing groups and the
project's timing, scan-shift, memory-test and reset checks here (all
passed: 68 chains shifted, both memory-test runs, three reset seeds). Drop,
DRC, LVS, equivalence and the rest are in the whole runs of run 14.
