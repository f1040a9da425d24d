The layouts of runs 10 (partition) and 11 (top) were signed off again with
the final testbench (commit ``ec879a6``: the bank-read check, the memory
test with one partition held back, and the bank check paused after
leaving shift). The RTL is that of the freeze (``f4130f5``). Each ran whole
with ``--record``, the partition first::

    SIGNOFF PASS las_part: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The top's first final run had the functional-mode bound on the unused scan
ports raised from one period to the scan ports' 4 ns (``c4fe9fe``), to
meet flat timing's reading of it, and passed::

    SIGNOFF PASS las_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

That constraint file is also synthesis's, and the new bound changed the
top's netlist: a rebuild from the committed files then gave another layout,
whose ECO ended 8 ps short of setup with 1,000 hold buffers. The bound was
taken back (``e4e2ef9``); the rebuild from the committed files then gave
the DEF and netlist of run 11 byte for byte, and the top's whole run was
repeated on them with the committed constraints::

    SIGNOFF PASS las_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The shift load was run on the same layouts as configuration variants: the
partition's whole (run 10, before the bench change, which its power does
not depend on) and the top's for power and drop alone, with each partition
counted at the 28.6 mW of its own passing run.

.. list-table::
   :header-rows: 1

   * - figure
     - las_part
     - las_top
   * - setup slack, worst (SS)
     - +45.4 ps
     - +11.4 ps
   * - hold slack, worst (FF)
     - +6.6 ps
     - +7.6 ps
   * - static drop, functional load
     - 0.295% (56.7 mW), limit 0.4%
     - 1.91% VDD, 1.21% VSS (265.7 mW), limit 2.0%
   * - static drop, shift load
     - 0.123% (28.6 mW)
     - 0.820% (121.6 mW)
   * - mutants caught, all and in control logic
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage of lines and branches
     - 100%
     - 100%
   * - gate-level runs
     - 24 of 24
     - 24 of 24

The project's own checks on the same layouts: scan shift through all 68
chains on four phases (484 shift cycles), memory test on the final
netlists with planted faults in macros 21 and 33, the four-state reset on
RTL and netlist with three seeds, and the metrics (utilization 53.7%, hold
buffers 0.68% and 4.82% of cell area, SLVT 6.1% of all cells, channels
10.008 um) passed. Flat timing with the committed
constraints misses two items, which ``signoff/pending`` lists: the scan
inputs' one-period bound in the functional mode, by up to 88 ps at seven
chains' first flops inside the partitions (with the 4 ns bound these
passed), and hold in shift mode at FF at ``u_read_port.request_conflict``
(-3.1 ps), which run 11 explains. The drop figures rest
on the typical-only SRAM models and are estimates.
