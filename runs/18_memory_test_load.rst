Run 18: memory-test load
========================

The drop analysis covered the functional and the shift load only. Memory
test is the other mode in which every bank works at once, so it gets a load
of its own: the testbench's ``mbist`` run now prints ``bist_from_ns`` and
``bist_to_ns``, a window of 1,984 core cycles from 64 cycles after the
all-at-once start, in which every macro runs March C- (the run fails if
the memory test ends too early for the window). ``-D load=-bist`` selects
it in both configurations, with mode ``bist`` and the same limits as the
other loads.

On the layouts of runs 15 and 17 (partition DEF ``064ea9be...``, top DEF
``faea9c84...``), in the working build at commit ``d3b302a``, which adds the load,
the partition's whole run with ``--record`` and the top's power and drop
run gave::

    SIGNOFF PASS las_part-bist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    las_part-bist  drop/VDD 0.331 % (at most 0.4), 2.32 mV at clkbuf_0__02852_ (20.952, 65.07)
                   drop/VSS 0.34757 % (at most 0.4), 2.43 mV at clkbuf_0__02852_ (20.952, 65.34)
    las_top-bist   drop/VDD 1.8459 % (at most 2), 12.9 mV at u_alloc.u_descriptor.u_ram (165.06, 70.752)
                   drop/VSS 0.966 % (at most 2), 6.76 mV at u_alloc.u_descriptor.u_ram (165.06, 70.368)

.. list-table:: Static drop by load (estimates, typical-only SRAM models)
   :header-rows: 1

   * - load
     - las_part power
     - las_part drop
     - las_top power
     - las_top drop
   * - functional (run 15)
     - 56.6 mW
     - 0.323%
     - 265.3 mW
     - 1.90%
   * - shift (run 15)
     - 28.6 mW
     - 0.122%
     - 121.8 mW
     - 0.816%
   * - memory test, all at once
     - 55.4 mW
     - 0.348%
     - 238.3 mW
     - 1.85%

Memory test draws less than the functional load at both levels. In the
partition its drop is nonetheless higher, at the same worst point, and
47.9 of its 55.4 mW are in the banks. Both figures stay within their
limits. The default schedule (at most 18 macros together) was not analysed.

The two new bench figures are not in the earlier record, so the record
check failed on them at first (``2 figures are not in runs/signoff.csv``).
The bench figures of the partition, its shift load and the top were then
renewed with ``--only bench --record``. The other recorded figures still
stand from run 15 on the same layouts.
