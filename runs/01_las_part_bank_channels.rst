Partition: overflow at the middle bank pin channels
==================================================

The placed partition of commit ``a9982bf`` showed an overflow estimate of
414 gcells (430 tracks), horizontal, along the pin channels of bank pairs
2/3 and 4/5. The overflowing gcells lay over banks 3 and 4 next to those
channels, where M6 is the only free horizontal layer. The nets through
them were bank nets of other pairs: global placement had filled the
channels, which have rows, with logic up to the top edge of the core, and
the repairs had put buffers there too. One such buffer in channel 6/7
(``rebuffer1150`` at 140.0, 66.7 um) drove an address pin of bank 1 at
22.6 um, so its net ran 118 um across the bank row on M6.

The channels are for the banks' own wiring and the hold buffers of their
inputs. ``flow/las_part/banks.tcl`` now lays a soft placement blockage
over each channel, inside the keep-outs. Global placement stays out, and
the repairs may still put cells there. The estimate of the placed
partition (``make report-las_part``, a global route of the placement)
fell to 15 gcells. After the clock tree and the repairs at global route,
33 tracks on 32 gcell edges stayed over the router's derated capacity,
all in the band below banks 3 to 5 (``make congestion-las_part``). The
router reported free tracks on each of them, and detailed routing ended
with no violation after eight passes.

Two other changes were tried on a scratch build and judged at global
route, and both were dropped:

* Data pins in bit order (bit j of the four words side by side) instead of
  word order, so that each rotator and unrotator multiplexer would draw on
  one spot of the edge: 56 tracks over capacity after the repairs. The
  overflowing nets were bank outputs on their way to the unrotator and the
  memory-test comparators in the middle of the block, which no pin order
  moves.
* The blockage over the inputs' part of each channel only, leaving the
  part beside the read outputs open: 76 tracks.

.. list-table::
   :header-rows: 1

   * - run
     - overflow estimate of the placement
     - over capacity after global route and repair
     - router violations
   * - ``a9982bf``, channels open
     - 414 gcells, 430 tracks
     - not routed
     - not routed
   * - soft blockages over the channels
     - 15 gcells, 15 tracks
     - 32 edges, 33 tracks
     - 0
   * - bit-order data pins
     - not run
     - 56 edges, 56 tracks
     - not routed
   * - blockages over the input part only
     - not run
     - 75 edges, 76 tracks
     - not routed

The last 33 tracks are taken up in the run on the partition's grid and
clock tree.
