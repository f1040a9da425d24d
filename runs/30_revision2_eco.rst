Run 30: revision 2 as a metal-only ECO of release 1.4, first pass
==================================================================

Revision 2 clears ``ERRORS`` by field and gives ``ID`` and ``IDCODE`` the
revision's number (interface manual, *Revisions*). Its RTL is release
1.4's with ``eco/las_top_rev2/rtl.patch``, synthesized as ``las_top`` into
``build/las_top_rev2/synth``, and its layout is release 1.4's routed top
(DEF ``aecd36e0``) changed in metal by the ECO map, at commits ``9e3e1ca``
to ``2433b04`` in the working build.

Mapping. The four changes were traced in release 1.4's final netlist to
the nets that carry the clear's complement, the read value's ID terms and
the TAP's capture decode (specification, *Revision 2*), and mapped onto 11
spares of clusters 4, 5 and 8 and one rewired pin of an AND5. The mapped
netlist, written from the spliced DEF, was proved equal to the patched
RTL's synthesis by the equivalence checker with ``scan_en`` held at 0 in
7 s. Release 1.4's own netlist against the same RTL was not equivalent
(23 s), as it must be.

Routing. The session reads release 1.4's DEF, makes the map's 50
connections and holds the 43,960 other routed nets (922,242 shapes) as
special wiring. Its first version cut the routing layers to M4 and the
global router stopped on a partition pin above M4::

    [ERROR GRT-0029] Pin u_part3/rd_resp_valid does not have geometries below the max routing layer (M4).

It now keeps the level's range, closes M5 to M7 for the global router and
gives the detailed router M2 to M4. The 32 touched nets routed in 6 s with
no violation left after three passes, 455 um in all (145 um on M2, 222 on
M3, 87 on M4). The splice took the touched nets' entries into release 1.4's
DEF, whose components it found unchanged, and the flow's final report and
GDS steps ran on it as the variant ``rev2`` (1.5 minutes in all). A first
name of the session's script, ``eco_metal.tcl``, matched the level ECO
stage's pattern for its own scripts, so the partition's ECO stage took it
up and stopped at once, before writing anything; the script was renamed
and the stage's stamp written again, and no layout changed.

Sign-off, partial: ``signoff run signoff/las_top_rev2.toml --only
frozen,slack,equiv,routing,antenna,electrical,goals``::

    PASS  frozen       15 of 15 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  electrical   25 of 25 items passed, 578 s
    PASS  slack        96 of 96 items passed, 579 s
    PASS  routing      6 of 6 items passed, 809 s
    ERROR goals        5 of 11 items passed, 0 s
    figures: wire_length_um=6.3169e+05 period_ns=0.943 setup_slack_ns=0.035151 hold_slack_ns=0.013002

The goals that failed are the bench's and the die area's, which a run
without those checks does not measure; ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` were 0 and ``nets_rerouted`` 32.
With V9 added to the held layers, ``--only frozen`` gave 16 of 16.

Own checks on the revision, with this run's parasitics: scan shift of all
68 chains, the four-state reset on RTL and netlist, pin tracks, flat
timing in every mode at SS and FF (func SS setup +35.1 ps, shift FF hold
+10.4 ps), the partition views against flat timing (+8.0 and -16.6 ps), the
memory test on the netlist with the revision's bench (which reads
``IDCODE`` first), the floorplan check with the ECO map (11 spares used, as
the map names them) and the change list all passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 28)
     - this run
   * - top setup at SS, hold at FF
     - +34.4 ps, +13.1 ps
     - +35.2 ps, +13.0 ps
   * - worst new path (reset into ``zero_read_count[9]``), sign-off
     - +143.3 ps
     - +79.3 ps
   * - wire length
     - 631,399 um
     - 631,690 um (+291)
   * - vias
     - 453,841
     - 454,154
   * - masks that differ
     -
     - M2 to M5, V1 to V4 (M1 in data only)
   * - cells, cell area
     - 41,852, 5,045.2 um2
     - unchanged

The clock arrives 0.4 ps later at every top register (the core clock
multiplexer's output net lies beside new wires), which moved the port
budgets' reference register and every port path by 0.8 ps in sign-off. The
flow's own timer session, which read stock libraries, moved the read
response's output ports by 17.6 ps instead (review RV7), so the comparison
by class now reads sign-off's endpoint slacks.

The plan was then reviewed against these layouts (design review, RV1 to
RV7): the worst new path had been put on the wrong cause, the input wires'
growth was not stated, M5 and V4 change only because the session routes a
touched net whole (left open), and the frozen table holds no wire below V5,
which the change list now checks as an own check. Not run here: DRC, LVS,
the bench and gate simulation, coverage, mutants, faults, crossings, power
and drop; those are in the next run.
