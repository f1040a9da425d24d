Top: a 60.48 um spine, the pins' minimum
========================================

The pins of the read port need 224 rows at two tracks apart on M4 and M6
(specification, *Floorplan*). This run tried that height: commit
``d5757a5`` with a spine of 224 rows (60.48 um) and a die of
330.12 x 191.70 um (63,284 um2), the page-table macro in the west half as
in run 21. It went to global routing at 4 threads.

The placement's estimate was 1,630 gcells over capacity, against 63 in run
21. The first global route ended with a total overflow of 3,631 (1,937 on
M6, 876 on M2 and 807 on M4), and 1,597 gcells were over capacity after
the repairs, nearly all in the column of the page-table macro, not at the
port ends:

.. image:: 22_las_top_congestion.png

Beside the macro the spine keeps two bands of 8.2 um, 709 tracks on M2 and
M4, and with M6 1,519 tracks for about 1,130 nets (74%). At 228 rows the
bands are 8.8 um and the same column had 67 gcells over capacity.

The worst setup path after global routing was +13.5 ps (``scan_en`` into a
partition), and the hold repair stopped at its buffer limit once
(RSZ-0508) before the last pass reached +10.1 ps. The placed design's drop
estimate was 0.77% on VDD and 0.98% on VSS, like run 21's.

Decision: stopped before detailed routing. The bands beside the page-table
macro set the last four rows, so the spine stays at 228 rows (run 21). The
saving given up is 357 um2 (0.6%).
