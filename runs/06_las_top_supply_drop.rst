Top: static drop from the bumps
===============================

The first whole sign-off of the routed top, with the bump sources of
``signoff/las_top.bumps.toml`` (256 points of 64 VDD pads, 192 of 48 VSS
pads), failed the drop check by far::

    FAIL  ir           0 of 2 items passed, 1143 s
            fail drop/VDD: 7.4939 % (at most 2), 52.5 mV at u_part3 (250.092, 33.804)
            fail drop/VSS: 5.2817 % (at most 2), 37 mV at u_part3 (250.092, 34.06)

Each partition counts with the power of its own run, 56.7 mW at the
workload, four times the banks' 24 mW of the plan's estimate. With the
top's own cells and macros the die draws about 250 mW, 3.6 W/mm2, where
the plan's drop figures assumed 1.4 W/mm2.

Sign-off puts a hardened block's current into the middle of each of its
supply pin shapes. The partition's VDD straps run the block's width, so
partition 3 draws its current at x = 250 um, 35 um east of the VDD bump
column at 215 um and 65 um west of the one at 315 um. The current file
(``ir/VDD.current.csv``) shows it leaving the M6 straps into M7 within
2 um of the middle, and then crossing the 35 um to the bump column on M8,
where the segments carry up to 5.8 mA: at 0.4 ohm a square, a 2 um strap
over 35 um is 7 ohm, which accounts for most of the 52 mV. VSS is lower
because its column at 265 um is 15 um from the middle.

M8 is the only layer that carries current across between bump columns (M7
and M9 run north to south). Its straps were 2 um wide at a 6 um pitch
after the wide-metal spacing was mended (run 05), a third of the layer for
each rail. Straps under 0.5 um need only 0.04 um between them, so 0.48 um
straps at a 1.04 um pitch give each rail 46% of the layer. The next whole
runs read:

.. list-table::
   :header-rows: 1

   * - M8 straps
     - VDD
     - VSS
   * - 2 um, 6 um pitch
     - 7.49% (52.5 mV)
     - 5.28% (37.0 mV)
   * - 0.48 um, 1.04 um pitch
     - 6.62% (46.4 mV)
     - 5.04% (35.3 mV)

Passing needs a change to the plan: bumps closer than 100 um per rail
across the partitions, a lower partition power at the workload, or a wider
share of the limit at the top. The top's check stays open with this
figure.

The shift load (``-D load=-shift --only power,ir``) on the same layout read
1.97% on VDD and 1.82% on VSS, worst at the descriptor macro (13.8 mV),
at 7.1 mW. That figure is low: the partitions counted only what their
Liberty views state, because the partition's shift-load run on hand was a
partial one (power and drop alone, 28.6 mW and a passing drop), which the
top does not take as the block's own run. A whole shift-load run of the
partition, then of the top, is needed before the shift figure means
anything.

Not checked: the current density, which sign-off does not judge.
