Partition: signed off
=====================

The routed partition of run 03 (layout at commit ``81b1ec8``) was taken
through two whole sign-off runs after the testbench's starvation and
mutant checks were brought to the per-partition starvation rule (bench at
``9f6705a``, sign-off configuration at ``4a98cc6``). The first failed only
``record``, since the bench's shift window had moved by 96 ns::

    fail bench_shift_from_ns: 1408, recorded as 1312 (within 26.2)
    fail bench_shift_to_ns: 3898, recorded as 3802 (within 76)

The second ran with ``--record`` and passed::

    SIGNOFF PASS las_part: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func and bist, SS)
     - +70.0 ps
   * - hold slack, worst (FF)
     - +10.3 ps
   * - shift and capture setup, worst (SS)
     - +5.29 ns
   * - clock latency, skew, port skew, clock slew (TT)
     - 232 ps, 8.4 ps, 4.3 ps, 31.1 ps
   * - static drop, functional load
     - 0.340% (2.38 mV), limit 0.4%
   * - static drop, shift load (``-D load=-shift``, power and ir only)
     - 0.132% (0.92 mV), limit 0.4%
   * - power at the functional load
     - 56.7 mW, 47.1 mW of it in the banks
   * - mutants caught
     - 30 of 30, and 19 of 20 in control logic
   * - coverage
     - 100% of lines and branches
   * - placed cells, cell area
     - 17,535, 2,465 um2

The power and drop figures rest on the banks' typical-only model and are
estimates. The banks count with the locked 3.0 mW each on top of what their
Liberty states, so their 47.1 mW is about twice the requirements' 24 mW;
the drop still passes. Not judged here: antennas (the kit has no rules),
flat timing with the top (the project's own check), and the utilization
target, which the project's own metric holds: 50.2% of the core less the
macros against 54%.
