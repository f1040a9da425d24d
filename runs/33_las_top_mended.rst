Run 33: top of release 1.6, laid out anew with the mended RTL
=============================================================

Release 1.5's top RTL had three faults. A read took its page from the
page-table word at base plus wave, which ``OPEN`` of another handle with
an overlapping range could overwrite, so a read returned the other
handle's data. Test-Logic-Reset reached through TMS did not clear
``MBIST_CONTROL``, so a tester's usual TMS reset left memory test selected
and the ports dead. The scheduler took run's edge and the schedule from
separately synchronized bits in the first cycle that one of them changed,
so a one-edge skew could spend the run or pick the default schedule in
place of all at once. The RTL now carries the owner table's page down the
read pipeline, clears the TAP's registers on the edge that enters
Test-Logic-Reset, and starts a run on select and run seen together with
the schedule taken after the guard (commit ``4d01bdf``, which also makes
revision 2's function the RTL's own).

The other crossings whose bits are used together were read for the same
fault and left as they are: the register port's acknowledge and busy are
used only as "both clear" for ready, so a skew delays ready by a cycle;
its core-up and select bits are used apart; and the TAP's running and done
are only captured, with the fail bits gated by done, which is held until
the engines start after the 64-cycle guard. This was reasoning, not a
test.

Tests that failed before the mend and pass after it:

.. list-table::
   :header-rows: 1

   * - test
     - release 1.5's RTL with revision 2's patch
     - mended RTL
   * - locked bench ``alloc_retire`` (overlapping page-table ranges)
     - FAIL, partition 0 bank 0 read row 128 in cycle 19932, expected 0
     - PASS
   * - locked bench ``reset_tap`` (TMS reset with memory test selected)
     - FAIL, write and read ports not ready after reset
     - PASS
   * - unit bench ``sched_skew``, run one edge before select (000 to 011)
     - FAIL, running never rose, 0 starts
     - PASS
   * - unit bench ``sched_skew``, all at once one edge after run (001 to 111)
     - FAIL, starts 0011 then 1100 (default schedule)
     - PASS
   * - reference model, overlapping ranges
     - FAIL
     - PASS

The top was then laid out from synthesis on (8 threads, commit
``86a37ff``). The first pass kept release 1.4's spare sites, and the
floorplan check failed on reach: 29 control registers beyond 24 um, the
farthest 35.18 um, because the registers had moved. The sites were
generated again from the new global placement. At a radius of 20 um two
of 15 sites fell 1.08 um apart, so the radius is 19 um: 20 clusters, 380
spares, farthest control register 19.68 um on the placed layout. Global
routing ended with one gcell edge over capacity, as in release 1.4, and
the detailed route was clean (0 violations).

Sign-off in the working build, with ``--record`` (release 1.4's partition
runs, whose layout is unchanged)::

    PASS  equiv        6 of 6 items passed, 131 s
    PASS  slack        96 of 96 items passed, 154 s
    PASS  bench        21 of 21 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  gatesim      24 of 24 items passed, 266 s
    PASS  lvs          7 of 7 items passed, 421 s
    PASS  ir           2 of 2 items passed, 475 s
    PASS  mutants      2 of 2 items passed, 613 s
    PASS  drc          3 of 3 items passed, 866 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 37 s
    SIGNOFF PASS las_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The run renewed the top's rows of ``runs/signoff.csv``; the rows of
revision 2 (``las_top_rev2``), which is no longer signed off, were taken
out. The shift and memory-test loads' power and drop passed, and every own
check passed on the new top: scan shift (68 chains, 485 shift cycles),
memory test with the planted fault, four-state reset on RTL and netlist,
flat timing, views against flat timing, metrics (16 of 16) and pin tracks.

.. list-table::
   :header-rows: 1

   * - las_top
     - release 1.4 and 1.5 (run 28)
     - release 1.6 (this run)
   * - setup at SS, functional and memory test
     - +34.4 ps
     - +29.6 ps
   * - setup at SS, shift and capture
     - +438.5 ps
     - +403.6 ps
   * - hold at FF
     - +13.1 ps
     - +14.4 ps
   * - flat timing, setup at SS and hold at FF
     - +33.7 and +10.3 ps
     - +30.0 and +14.4 ps
   * - views against flat timing, most optimistic and most pessimistic
     - +8.0 and -16.6 ps
     - +8.2 and -16.5 ps
   * - synthesized, placed cells
     - 17,038, 41,852
     - 17,104, 41,698
   * - cell area
     - 5,045.2 um2
     - 5,067.5 um2
   * - SLVT share, hold buffer area
     - 17.7%, 5.11%
     - 12.9%, 4.10%
   * - spares
     - 323 in 17 clusters
     - 380 in 20 clusters
   * - wire length
     - 631,399 um
     - 602,015 um
   * - power, functional and shift loads (estimates)
     - 267.11, 121.92 mW
     - 266.13, 121.82 mW
   * - drop VDD and VSS, functional load (estimates)
     - 1.87%, 1.23%
     - 1.89%, 1.25%
   * - drop VDD and VSS, shift load (estimates)
     - 0.795%, 0.388%
     - 0.802%, 0.388%
   * - power, drop VDD and VSS, memory-test load (estimates)
     - 238.49 mW, 1.80%, 0.81%
     - 238.56 mW, 1.82%, 0.81%

The setup margin at SS fell by 4.8 ps and was not worked further; every
mode and corner meets its limit. The partition was not laid out again:
its RTL did not change, and its final DEF is release 1.4's byte for byte
(``7d3337a4...``). The new top DEF is ``3d9958e6...`` and its picture
``dcbdec6c...`` (MD5), now ``doc/layout.png``.

Not done in this run: no ECO on the routed top was needed, and the
setup loss against release 1.4 was not traced path by path.
