Top: clock tree, macros on the tree and hold at the ports
=========================================================

The top's core clock enters on the south edge at the channel, passes the
clock mux and feeds about 4,500 registers of the spine, the clock pins of
the four partitions and the two spine macros. The tree builder balances
the partitions' pins against the top's registers by the insertion delay
in the partitions' views (``max_clock_tree_path``), so the top's registers
wait for the partitions' trees.

First runs, on the abstract of the placed partition and an RVT tree:

* The placed partition's views have no insertion delay. The tree put the
  partitions' pins and the top's registers at the same latency (360 to
  375 ps), which left the partitions' registers late, and the repair after
  the tree added 3,462 hold buffers.
* Hanging the spine macros on the nearest leaf of any tree picked leaves of
  the jtag_tck tree. ``flow/las_top/macro_clocks.tcl`` now keeps to leaves
  whose root is the net the macro was taken from.

With the routed partition's views the partitions' pins came 200 ps ahead
of the top's registers (208 to 412 ps in the tree builder's report), as
intended, and the repair after the tree added 4,445 hold buffers, nearly
all in front of the write port register at the west end. Port budgets
count from the registers' mean clock arrival, and with 5% derates early
and late a port path must cover a tenth of the clock latency besides the
hold time and uncertainty: about 60 ps at the estimated 420 ps.

Three changes followed:

* Hold is repaired on the global routes only (``flow/common/post_cts.tcl``
  repairs setup), because the placement estimate of the tree was about
  40% slower than extraction found on the partition.
* The estimates price clock wires at M5's resistance
  (``flow/common/wire_rc.tcl``) rather than the platform's 51 ohm/um.
* The trees of both levels are built from LVT buffers (``CTS_BUF_LIST``).

.. list-table::
   :header-rows: 1

   * - run
     - top register latency (tree builder)
     - hold buffers, clock tree / global route
   * - placed-partition abstract, RVT
     - 360 to 375 ps
     - 3,462 / not run
   * - routed views, RVT, hold after the tree
     - up to 412 ps
     - 4,445 / not run
   * - routed views, RVT, hold at global route
     - up to 394 ps
     - 11 / 4,579
   * - routed views, LVT (scratch build)
     - up to 345 ps
     - 2 / 3,875
   * - final layout (run 05)
     - up to 320 ps
     - 5 / 3,503

The count moves by several hundred between layouts of the same settings;
the LVT tree took about a fifth off the latency in each pair that was
compared. In the final layout 3,631 hold buffers (those of the ECO
included) take 348 um2, 6.9% of the top's cell area against the 8% limit;
the partition's 292 take 1.0% of its own.

The spine macros hang on leaves 10 and 39 um from their clock pins. The
page-table macro is then clocked about 45 ps after the registers around
it (tree builder's estimate), which its read paths absorb: setup at
sign-off is met by 4.9 ps in the worst mode and corner. A leaf nearer to
its pin was not tried.
