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
   * - run 05, layout of the first whole run
     - up to 320 ps
     - 5 / 3,503
   * - run 05, layout of the second whole run
     - up to 330 ps
     - not kept / 5,391
   * - run 05, layout of the third whole run
     - up to 333 ps
     - 1 / 4,532

The count moves by hundreds to two thousand between layouts of the same
settings; the LVT tree took about a fifth off the latency in each pair
that was compared. In the layout of run 05's third whole run, 4,536 hold
buffers take 421 um2, 8.25% of the top's cell area, over the 8% limit
(6.9% in the layout before it); the partition's 292 take 1.0% of its own.
Nearly all stand at the west end, in front of the write port register. A
scratch build of that layout with a hold margin of 5 ps instead of 10 ps
added 4,779 at global route, so the margin is not what sets the count.
Clocking the write port register earlier than the mean, within the 47 ps
port-skew bound, would shorten those paths' hold need; it was not tried.

The spine macros first hung on the nearest register leaf itself. The wire
to the page-table macro's pin, 38 um from the leaf buffer, then loaded a
leaf of 52 registers, and three of them broke the clock slew limit at the
typical corner (63.8 ps against 60 ps, ``clocks`` item ``slew/func/TT``).
Each macro now gets a buffer of its own beside its pin, of the leaf
buffer's size and fed from the leaf buffer's input, so it sits at the
leaves' depth without loading one; the next whole run passed all 38 clock
items.
