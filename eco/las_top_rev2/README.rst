Revision 2 of the top as a metal-only change
============================================

Release 1.5 shipped revision 2 of the top as a change of release 1.4's
routed top in metal alone, made with the spare cells. The files here made
and checked that change. They run at release 1.5 (commit ``26334e4``), from
the paths in the table, through ``make signoff`` and ``make handoff`` of
that commit. They are not part of the build or of CI since release 1.6,
whose top is a full layout of the RTL, and they are kept as the pattern for
the next metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - file
     - path at release 1.5
     - role
   * - ``rtl.patch``, ``tb.patch``, ``model.patch``
     - ``eco/las_top_rev2/``
     - the revision's RTL, bench and reference model, applied to copies in the build folder
   * - ``las_top_rev2.json``
     - ``designs/``
     - design file of the patched copies
   * - ``las_top_rev2.toml``
     - ``signoff/``
     - sign-off configuration, with the frozen table and the goals of a metal-only change
   * - ``rev2_clear_both.patch``
     - ``tests/faults/``
     - sign-off fault: release 1.4's clearing rule in the patched RTL
   * - ``eco_map.tcl``
     - ``flow/las_top_rev2/``
     - every connection of the change, by instance, pin and net
   * - ``metal_eco.tcl``
     - ``flow/common/``
     - routing session of the touched nets on M2 to M4, every other net held
   * - ``def_splice.py``
     - ``scripts/``
     - splices the session's routes into release 1.4's DEF
   * - ``read_def.tcl``
     - ``flow/common/``
     - reads the spliced DEF for the flow's final report and GDS steps
   * - ``eco_changes.py``, ``eco_changes_held_net_moved.sed``
     - ``scripts/``, ``tests/cases/``
     - change list against release 1.4, and its bad case
   * - ``floorplan_rev2_spare_*.sed``
     - ``tests/cases/``
     - bad cases of the floorplan check with the ECO map
   * - ``slack_classes.py``, ``report_eco.tcl``
     - ``scripts/``, ``flow/common/``
     - slack by endpoint class before and after, and the paths through each used spare
   * - ``picture_eco.tcl``
     - ``flow/common/``
     - picture of the changed area
   * - ``layout_rev2_eco.png``
     - ``doc/``
     - that picture, from run 30: the 32 rerouted nets over the centre of the spine
