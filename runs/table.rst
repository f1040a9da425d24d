Runs
====

One row for each run that decided something. Slack is sign-off's worst over
every mode and corner where the run reached sign-off, and the flow's own
estimate before that (marked *est.*). Overflow is in tracks over the global
router's derated capacity, after its repairs (the first route in brackets);
the placement rows give the estimate of ``make report-LEVEL`` in gcells.
DRC is the router's own count of markers at the end of detailed routing.
Cell area leaves out fill, decap and taps. Figures at the partitions' banks
and the spine macros rest on their typical-only models.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - placement of the first flow
     - ``a9982bf``
     - las_part
     - placement
     - +50.9 est.
     - 0 est.
     - +4.1 est.
     - 414 gcells
     - not routed
     - 2,465.5
   * - placement of the first flow
     - ``a9982bf``
     - las_top
     - placement
     - -68.3 est.
     - -1,073 est.
     - +2.4 est.
     - 252 gcells
     - not routed
     - 3,950.5
   * - 01, 02: channels blocked, RVT tree
     - ``2550bc5``
     - las_part
     - whole sign-off (all but ``record`` passed)
     - +43.9
     - 0
     - +5.4
     - 33 (384)
     - 0
     - 2,483
   * - 03: narrow M6 straps, LVT tree
     - ``81b1ec8``
     - las_part
     - whole sign-off, recorded (bench runs failed)
     - +70.0
     - 0
     - +10.3
     - 6 (17)
     - 0
     - 2,465
   * - 04, 05: first routed top
     - ``2550bc5``
     - las_top
     - detailed route
     - +2.4 est.
     - 0 est.
     - repaired est.
     - 431 (340)
     - 88
     - 5,120
   * - 05: final top, with the ECO
     - ``2b1bc7c``
     - las_top
     - whole sign-off (see run 05)
     - +4.9
     - 0
     - +5.5
     - 810 (185)
     - 0
     - 5,048
   * - 07: partition signed off
     - ``81b1ec8`` layout, ``4a98cc6`` configuration
     - las_part
     - whole sign-off, PASS, recorded
     - +70.0
     - 0
     - +10.3
     - 6 (17)
     - 0
     - 2,465
   * - 08: top, stopped
     - ``0883e04`` RTL, ``4a98cc6`` configuration
     - las_top
     - whole sign-off, stopped: the layout was rebuilt under it at 10:36
     - met (96 of 96 slack items, layout uncertain)
     - 0
     - met
     - not read
     - 0
     - 5,053
   * - 09: top on the layout of 10:36 (RTL ``0883e04``)
     - ``764d6b1`` configuration
     - las_top
     - whole sign-off, FAIL (ir 6.62%, gatesim, rtl, electrical, levels, record)
     - met (slack passed)
     - 0
     - met
     - not read
     - 0
     - not read
   * - 05: top, second whole run
     - ``c58e0d7``
     - las_top
     - whole sign-off, 24 checks passed
     - +23.8
     - 0
     - +9.6
     - 799 (494)
     - 0
     - 5,040
   * - 05: top, third whole run, recorded
     - ``e1810ae``
     - las_top
     - whole sign-off, every layout item passed; open on crossings, ir and levels
     - +33.1
     - 0
     - +8.0
     - 777 (243)
     - 0
     - 5,099
   * - 10: partition at 239 rows, supply pins in pieces
     - ``035a9b7``
     - las_part
     - whole sign-off, PASS in both loads, recorded
     - +45.4
     - 0
     - +6.6
     - 25 gcells after repairs
     - 0
     - 2,473
   * - 11: top on the partition of run 10, denser spine grid, views with wires, ECO in two modes
     - ``7431aa6``
     - las_top
     - whole sign-off, all but gatesim passed (bench mended in ``ec879a6``)
     - +11.4
     - 0
     - +7.6
     - 448 gcells after repairs
     - 0
     - 4,986
   * - 12: final whole runs, bench of ``ec879a6``
     - ``8bdc6e3`` (partition), ``e4e2ef9`` (top, repeated with the committed constraints)
     - both
     - whole sign-off, recorded: PASS at both levels (the top twice, both PASS)
     - +45.4 and +11.4
     - 0
     - +6.6 and +7.6
     - as in 10 and 11
     - 0
     - 2,473 and 4,986
   * - 13: scan ports' bound and port reference, SLVT trees, phase inputs beside partition 0's pin, ECO trims delay cells
     - ``218ce1b``
     - both
     - sign-off timing groups and the project's own timing checks
     - +51.0 and +26.0
     - 0
     - +8.5 and +13.7
     - not read
     - 0
     - 2,461 and 4,913 (as run 14)
   * - 14: make signoff from a clean checkout of ``5f36d08``, 70 minutes
     - ``5f36d08``
     - both
     - whole sign-off at both levels and loads, recorded: PASS; own checks but the partition's utilization (53.4%)
     - +51.0 and +26.0
     - 0
     - +8.5 and +13.7
     - as in 13
     - 0
     - 2,461 and 4,913
   * - 15: partition at 238 rows, scan_mode net repaired, four faults
     - ``1a0b922``
     - both
     - whole sign-off at both levels and loads, recorded: PASS; own checks pass
     - +76.5 and +28.3
     - 0
     - +14.5 and +11.6
     - not read
     - 0
     - 2,465 and 4,851
   * - 16: release run from a clean checkout of ``f4a72b7``
     - ``f4a72b7``
     - both
     - make signoff with the release bars: PASS at both levels and loads, own checks pass
     - +76.5 and +28.3
     - 0
     - +14.5 and +11.6
     - not read
     - 0
     - 2,465 and 4,851
   * - 17: release 1.1, make signoff from a clean checkout of ``e703965``, 67 minutes
     - ``e703965``
     - both
     - make signoff with the release bars from an empty build: PASS at both levels and loads, partition faults 4 of 4, own checks pass
     - +76.5 and +28.3
     - 0
     - +14.5 and +11.6
     - not read
     - 0
     - 2,465 and 4,851
   * - 18: memory-test load, all 34 macros at once, on the layouts of run 17
     - ``d3b302a``
     - both
     - partition whole run with the memory-test load: PASS (drop 0.348%); top power and drop: PASS (1.85%)
     - +76.5 and not run
     - 0
     - +14.5 and not run
     - not read
     - 0
     - 2,465 and 4,851
   * - 19: release 1.2, make signoff from a clean checkout of ``35124d7``, 83 minutes
     - ``35124d7``
     - both
     - make signoff with the release bars from an empty build, three loads: PASS at both levels, own checks pass
     - +76.5 and +28.3
     - 0
     - +14.5 and +11.6
     - not read
     - 0
     - 2,465 and 4,851
   * - 20: spine of 228 rows with both macros at the centre, as in release 1.2
     - ``d5757a5``, macros as ``35124d7``
     - las_top
     - global route, stopped with congestion (GRT-0116)
     - not timed
     - not timed
     - not timed
     - 2,570 gcells (9,888)
     - not routed
     - 4,073 (at the tree)
   * - 21: spine of 228 rows, page-table macro in the west half
     - ``d5757a5``
     - las_top
     - final layout
     - +31.5 est.
     - 0 est.
     - +15.8 est.
     - 67 gcells (82)
     - 0
     - 5,007
   * - 22: spine of 224 rows, page-table macro in the west half
     - ``d5757a5``, 224 rows
     - las_top
     - global route, stopped there
     - +6.0 est.
     - 0 est.
     - +10.1 est.
     - 1,597 gcells (3,631)
     - not routed
     - 4,994
   * - 23: sign-off of run 21's layout, top whole run recorded, shift and memory-test drop, own checks
     - ``d5757a5``
     - las_top
     - whole sign-off: PASS (die-area goal met), own checks pass
     - +35.6
     - 0
     - +12.6
     - 67 gcells (82)
     - 0
     - 4,945
   * - 24: release 1.3, make signoff from a clean checkout of ``6f5e5c1``, 78 minutes
     - ``6f5e5c1``
     - both
     - make signoff with the release bars from an empty build, three loads: PASS at both levels, die-area goal met, own checks pass
     - +76.5 and +35.6
     - 0
     - +14.5 and +12.6
     - not read
     - 0
     - 2,465 and 4,945
   * - 25: spare cells in both levels, sites from release 1.3's placements
     - ``25e7224`` without the blockage, release 1.3's sites at the top
     - both
     - final layouts, sign-off ``slack`` only; the top's spare reach failed
     - +36.5 and +11.6
     - 0
     - +15.0 and +15.2
     - partition (35); top 1,727 gcells (3,369)
     - 0
     - 2,482 and 5,335 (flow, with taps)
   * - 26: top without spares on run 25's partition
     - ``5d8ad01``, run 25's partition
     - las_top
     - global route, stopped there
     - not read
     - not read
     - not read
     - (3,451)
     - not routed
     - not read
   * - 27: top with the soft blockage west of the page-table macro, spare sites generated again
     - ``ea377cc``
     - las_top
     - final layout; sign-off ``slack`` and ``electrical``
     - +34.4
     - 0
     - +13.1
     - 900 gcells (968)
     - 0
     - 5,045
   * - 28: sign-off of the layouts with spares, recorded, three loads, own checks
     - ``07c2c75``
     - both
     - whole sign-off: PASS at both levels, own checks pass
     - +36.5 and +34.4
     - 0
     - +15.0 and +13.1
     - partition (35); top 900 gcells (968)
     - 0
     - 2,482 and 5,045
   * - 29: release 1.4, make signoff from a clean checkout of ``07c2c75``, 108 minutes
     - ``07c2c75``
     - both
     - make signoff with the release bars from an empty build, three loads: PASS at both levels, die-area goal met, own checks pass; make handoff passed
     - +36.5 and +34.4
     - 0
     - +15.0 and +13.1
     - not read
     - 0
     - 2,482 and 5,045
   * - 30: revision 2, metal-only ECO of release 1.4's top, partial sign-off
     - ``9e3e1ca`` to ``2433b04``
     - las_top_rev2
     - final layout; sign-off ``frozen``, ``equiv``, ``slack``, ``routing``, ``electrical``: PASS; own checks pass
     - +35.2
     - 0
     - +13.0
     - not routed globally (32 nets in the routing session)
     - 0
     - 5,045
   * - 31: sign-off of revision 2, recorded, three loads, own checks
     - ``26334e4``
     - las_top_rev2
     - whole sign-off: PASS (31 checks, metal-only goals met), own checks pass
     - +35.2
     - 0
     - +13.0
     - as run 30
     - 0
     - 5,045
   * - 32: release 1.5, make signoff from a clean checkout of ``26334e4``, 154 minutes
     - ``26334e4``
     - both, and revision 2 of the top
     - make signoff with the release bars from an empty build: PASS at both levels under three loads and for revision 2, goals met, own checks pass on both tops; make handoff passed
     - +36.5, +34.4 and +35.2
     - 0
     - +15.0, +13.1 and +13.0
     - not read
     - 0
     - 2,482, 5,045 and 5,045
   * - 33: top of release 1.6, mended RTL laid out anew, spare sites at 19 um, recorded, three loads, own checks
     - ``86a37ff``
     - las_top
     - whole sign-off: PASS (30 checks), own checks pass
     - +29.6
     - 0
     - +14.4
     - one gcell edge over after repair
     - 0
     - 5,067
   * - 34: release 1.6, make signoff from a clean checkout of ``a0a4215``, 45 minutes
     - ``a0a4215``
     - both
     - make signoff with the release bars from an empty build: PASS at both levels under three loads, goals met, record met, own checks pass; make handoff passed
     - +36.5 and +29.6
     - 0
     - +15.0 and +14.4
     - not read
     - 0
     - 2,482 and 5,067
