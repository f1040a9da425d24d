# Local attribute store

The local attribute store (LAS) keeps the outputs of one shader stage of a
GPU shader core in SRAM until the next stage on the same core reads them:
a 16-lane, 1,024-bit write port, a 1,024-bit vertex-pair read port, a
handle allocator and a launch scoreboard over four partitions of eight
256x64 banks (64 KB). It is built in ASAP7 for 1.06 GHz as two levels, the
partition `las_part` (placed four times) and the top `las_top`, with full
scan shifted on four staggered phases and March C- memory test of all 34
macros from an IEEE 1149.1 port. The specification is `doc/plan.rst`, the
port and register manual `doc/interface.rst`, the review table
`doc/design_review.rst` and the notes for chip integration
`doc/integration.rst`.

![routed top of release 1.4, partitions drawn as their abstracts](doc/layout.png)

The picture is the routed top of runs 27 and 28
(`runs/27_las_top_placement_guide.rst`, layouts of commit `ea377cc`),
which the release run 29 rebuilt byte for byte from commit `07c2c75`.
Revision 2 leaves it as it is at this scale; its 32 rerouted nets lie in
the centre of the spine (picture drawn by `make
build/las_top_rev2/final/las_top_eco.png` on the layout of run 30):

![the nets that revision 2 reroutes (yellow), over the cells of the centre of the spine, x = 152 to 200 um](doc/layout_rev2_eco.png)

**Status: release 1.5, commit `26334e4`, signed off by the release run 32.**
Release 1.5 is revision 2 of the top, a metal-only change of release 1.4
(interface manual, *Revisions*; specification, *Revision 2*). `ERRORS` is
cleared by field (data bit 0 clears the dropped-write count, bit 16 the
zero-read count), `ID` reads `0x4C415302` and `IDCODE` is `0x24C41001`.
The change is a patch on a copy of the RTL and the bench (`eco/`), and a
scripted stage on release 1.4's routed top: 11 spare cells of three
clusters take the new logic, one pin of an AND5 moves, and the 32 nets
whose pins change are routed again on M2 to M4 with every other net held.
No cell is added, removed, moved or resized. The partition is release
1.4's. The revision has its own sign-off configuration
(`signoff/las_top_rev2.toml`), with release 1.4's limits, a frozen table
from release 1.4's final DEF and its own goals. The release run (run 32,
`runs/32_release.rst`) built release 1.4 from a clean checkout, signed
off the partition under the three loads and release 1.4's top, then built
and signed off the revision, with every own check on both tops. Release
1.4 (`07c2c75`, run 29) stays rebuildable byte for byte by `make`, and is
the start of the revision. Release 1.3 is `6f5e5c1` (run 24), 1.2
`35124d7` (run 19), 1.1 `e703965` (run 17) and 1.0 `f4a72b7` (run 16). See
"Closed and open".

| figure | release 1.4 (run 28) | release 1.5, revision 2 (run 31) |
|---|---|---|
| `ID`, `IDCODE` | `0x4C415301`, `0x14C41001` | `0x4C415302`, `0x24C41001` |
| `ERRORS` write | clears both fields | data bit 0 clears [15:0], bit 16 clears [31:16] |
| masks changed against release 1.4 | | M2 to M5 and V1 to V4; M1 in data only (new via pads inside the cells' pins); M6 to M9, V5 to V9 and every base layer unchanged |
| spares used | none of 323 | 11: cluster 4 two NAND2x1, NOR2x1, INVx1, AND2x2, OR2x2; cluster 5 OR2x2, NOR2x1, INVx1, AND2x2; cluster 8 AO22x1 |
| spares left | 323 in 17 clusters | 312: 13 of 19 in cluster 4, 15 in cluster 5, 18 in cluster 8, 19 in the other 14 |
| nets rerouted | | 32 (21 of release 1.4, 11 new), 455 um; wire length +291 um, vias +313 |
| cells, cell area | 41,852, 5,045.2 um2 | unchanged |
| top setup at SS (func and memory test, shift and capture) | +34.4 ps, +438.5 ps | +35.2 ps, +438.5 ps |
| top hold at FF (func and memory test, shift and capture) | +14.9 ps, +13.1 ps | +14.9 ps, +13.0 ps |
| worst new path (core reset into the zero-read counter, SS) | +143.3 ps | +79.3 ps |
| flat timing, setup at SS, hold at FF | +33.7 ps, +10.3 ps | +35.1 ps, +10.4 ps |
| power, functional, shift, memory-test load (estimates) | 267.11, 121.92, 238.49 mW | 267.11, 121.92, 238.49 mW |
| drop VDD, functional, shift, memory-test load (estimates) | 1.87%, 0.795%, 1.80% | 1.87%, 0.795%, 1.80% |
| drop VSS, same loads (estimates) | 1.23%, 0.388%, 0.81% | 1.23%, 0.388%, 0.81% |

## Targets and results

Figures name the run (a record in `runs/`) and the commit. Figures that
involve the banks or the spine macros rest on their typical-only SRAM
models and are estimates. The layouts of release 1.4 are those of run 27
(commit `ea377cc`), signed off in the working build by run 28 (commit
`07c2c75`) and rebuilt from a clean checkout by the release runs 29 and
32. The top of release 1.5 (revision 2) is that of run 30, signed off by
run 31 (commit `26334e4`) and rebuilt by run 32; where its figure differs
from release 1.4's, the row gives both.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | partition +36.5 ps; top +34.4 ps, revision 2 +35.2 ps | 28, 31 | met |
| hold at FF, 8 ps uncertainty, every mode | slack >= 0 | partition +15.0 ps; top +13.1 ps, revision 2 +13.0 ps | 28, 31 | met |
| shift and capture on the four phases, 300 ps uncertainty | slack >= 0 | top +438.5 ps setup | 28 | met |
| port budgets: write 425 ps, read 613 ps, register 2.0 ns, JTAG and scan 4 ns | as stated, from the mean clock arrival at the level's own registers | held by the sign-off `sdc` and `clocks` checks at both levels | 28 | met |
| read latency, wave write, wave read, pair | 8, 64, 64, 128 cycles | 8, 64, 64, 81 | bench `workload`, 28 | met |
| flat timing across both levels, every mode at SS and FF | slack >= 0 | setup +33.7 ps (func, SS), hold +10.3 ps (shift and capture, FF); revision 2 +35.1 and +10.4 ps | own check `flat-timing`, 28, 31 | met |
| revision 2, metal only | no cell added, removed, moved or resized; ports, pins, outline, placement, base layers, clock tree and the layers from V5 up as in release 1.4 | 0 of each; 32 nets rerouted (goal at most 32); frozen 16 of 16 | sign-off `frozen` and `goals`, 31 | met |
| revision 2 against release 1.4, DEF and GDS | only the touched nets' wires differ | the 32 touched nets alone; shapes changed on M2 to M5 and V1 to V4, M1 in data only | own check `check-changes-las_top_rev2`, 31 | met |
| revision 2 function | `ERRORS` by field, `ID` and `IDCODE` of revision 2, every other register and port as in release 1.4 | bench with the revision's tests on RTL, synthesized and final netlists; final netlist proved equal to the patched RTL; release 1.4's clearing rule planted and caught | sign-off `bench`, `gatesim`, `equiv`, `rtl`, `faults`, 31 | met |
| spares used by revision 2 | only those the ECO map names, wired as it says; the rest tied off | 11 used (clusters 4, 5, 8), 312 left | floorplan check with the map, 31 | met |
| partition timing views against flat timing | | at most 8.0 ps more slack and 16.6 ps less, at 2,232 pins | own check `views-vs-flat`, 28 | met |
| spare cells for metal-only fixes | a few gates and one or two flops within reach of every control register | partition 90 in 6 clusters, top 323 in 17; every control register within 24 um (farthest 20.38 and 21.01 um) | floorplan check, own check `metrics`, 27, 28 | met |
| SLVT share | at most 25% of cells | partition 0.8%, top 17.7%, 7.1% in all | own check `metrics`, 28 | met |
| partition utilization after routing, spares counted | 54% | 54.4% | own check `metrics`, 28 | met |
| top die area | at most 68,850 um2 (locked limit); at most 64,000 um2 (the top's own goal, release 1.3) | 63,641 um2 (330.12 x 192.78 um) | sign-off `goals`, 28 | met |
| top channel between partitions | at most 12 um | 10.008 um | own check `metrics`, 28 | met |
| hold buffers, spares not counted | under 8% of cell area | partition 1.07%, top 5.11%, 2.43% in all | own check `metrics`, 28 | met |
| static drop, functional load (estimate, pessimistic in the bank load) | 0.4% partition, 2.0% top | partition 0.305%; top 1.87% VDD, 1.23% VSS (267.1 mW) | 28 | met |
| static drop, shift load (estimate) | 0.4% partition, 2.0% top | partition 0.122%; top 0.795% (121.9 mW) | 28 | met |
| static drop, memory-test load, all 34 macros at once (estimate) | 0.4% partition, 2.0% top | partition 0.327% (55.4 mW); top 1.80% VDD, 0.81% VSS (238.5 mW) | 28 | met |
| scan chains | at most 250 flops, balanced | partition 12 of 194 to 195; top 20 of 227 to 228; spare flops on no chain | floorplan check; own check `scan-shift`, 28 | met |
| scan shift of all 68 chains on four phases, final netlist | every bit, no macro enabled, every clock gate's test enable high, outputs 0 with scan_mode low | 68 of 68 chains, 484 shift cycles, 80 of 80 clock gates; 18 spare flops a partition and 51 at the top outside the chains by design | own check `scan-shift`, 28 | met |
| scan shift of the partition alone, from its own build | as above | 12 of 12 chains, 451 shift cycles, 8 of 8 clock gates | own check `scan-shift-part`, 28 | met |
| memory test on the final netlist | every macro passes, planted faults found | passes, planted fault in macro 21 found | own check `mbist-netlist`, 28 | met |
| four-state reset, jtag_tck stopped | no unknown control output | passes on RTL and final netlist, three seeds | own check `reset-xprop`, 28 | met |
| faults of this design | each caught | partition 4 of 4 (bank enabled in shift, ungated scan output, scan clock blocked at the clock mux, open test enable); top 4 of 4 (bank enabled in shift, ungated scan output, wrong phase, open test enable) | sign-off `faults`, 28 | met |
| pins on the routing tracks | every signal pin on a track of its layer | 2,347 of 2,347 top pins, 597 of 597 partition pins; only R0 keeps them on the chip's tracks | own check `pin-tracks`, 28 | met in R0 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 at both levels and on revision 2's RTL | 28, 31 | met |
| coverage | 90% of lines and branches | 100% | 28 | met |
| cells | about 113,000 placed | partition 17,668 (15,266 synthesized), top 41,852; 112,524 in all | 27, 28 | near plan; the specification now plans the measured size |


## Closed and open

Closed:

* Release 1.5 is revision 2 of the top, made in metal and vias alone on
  release 1.4's routed top, which `make` rebuilds byte for byte and which
  stays signed off in the same run. The change's gates, spares, reach,
  input wires, timing at SS and FF, masks and nets are in the
  specification (*Revision 2*); the integration notes say what it changes
  for the chip (*Revision 2*), and the interface manual gives both
  revisions where they differ.
* The mapped netlist is proved equal to the patched RTL by sign-off's
  `equiv` and by the equivalence checker, which also found release 1.4's
  netlist different from it. The revision's bench adds tests of each field
  cleared alone, both, neither, an event in the clearing cycle of each
  field, a clear right after a core reset and both identification values,
  and runs on the RTL and on the synthesized and final netlists; release
  1.4's clearing rule planted in the revision is caught (fault
  `rev2_clear_both`). CI applies the patches and runs the revision's
  bench, coverage and mutants.
* The revision's own checks: scan shift, memory test, four-state reset,
  flat timing, views against flat timing, metrics and pin tracks pass on
  its netlist and layout as on release 1.4's. The floorplan check takes
  the ECO map, holds the used spares to it and every other spare tied off,
  and lists what remains in each cluster; the change list checks that
  only the touched nets' wires differ from release 1.4. Both were seen to
  fail on bad inputs. `make handoff` writes the revision's views beside
  release 1.4's with the change list (spares used, nets rerouted, masks by
  layer).
* A review of the plan (design review, RV1 to RV7) found no logic fault.
  It moved the worst new path to its true cause (the core reset into the
  zero-read counter, +79.3 ps), added the input wires' growth, made the
  change list a check for what the frozen table does not hold, and moved
  the comparison by class to sign-off's own endpoint slacks.
* Release 1.4: both levels carry spare cells in their base layers, 90 in
  each partition and 323 at the top, in clusters placed by the flow after
  global placement, with tied inputs, open outputs and no chain or tree
  (specification, *Floorplan*, *Spare cells*). The mix follows the cells
  of the control logic, and the clusters' reach of 24 um follows from one
  extra gate level in a tenth of the cycle. The RTL and the testbench are
  unchanged.
* The project's own checks know the spares. The floorplan check holds
  their count, spread, names, tied inputs, open outputs and reach, and
  was seen to fail on a removed cluster and on an untied input. `metrics`
  states their share and keeps them out of the hold buffers, and the scan
  shift check lists the spare flops as outside the chains. Sign-off needed
  no entry for them.
* Both levels pass every whole sign-off run under the functional, shift
  and memory-test loads on the layouts with spares (run 28), with every
  own check, at the outlines and die-area goals of release 1.3.
* The top's global placement is kept out of the spine between the write
  port and the page-table macro. Without that, the partition's new views
  tipped it into placing the allocator's registers west of the macro, and
  the macro's column overflowed by 3,369 (runs 25 to 27).
* Hand-off: `make handoff` adds each level's spare list and the top's
  timing views of the shift and capture modes, each mode and corner in a
  session of its own, checked to time every scan port against its own
  chain's phase. Memory test keeps the functional views, since its
  constraints are the functional ones. The integration notes give the ECO
  provision (inventory, reach, and the layers a metal-only fix may change
  at each level).
* A clean checkout of release 1.3 (`6f5e5c1`) on this machine rebuilt
  both of its layouts byte for byte (DEFs `064ea9be` and `193d2285`,
  picture `ae9416b7`, run 29's record).

Open:

* Revision 2 changes M5 and V4 only because the routing session routes
  each touched net whole: `net26404` loses its one M5 segment (1.7 um),
  although its trunk ends 5 um from the spares. Keeping the trunks would
  leave seven masks to change instead of nine (review RV3). The session
  has no partial route yet.
* Revision 2's inputs come from farther than the clusters' reach model
  allows: the write data bits' complements grow from 7.2 and 2.3 um to
  44.3 and 48.4 um, and the TAP's decode nets to about 28 um. Those paths
  keep +97.7 ps and more at SS (specification, *Revision 2*). The worst new
  path, the core reset into the zero-read counter, keeps +79.3 ps against
  +143.3 ps in release 1.4.
* Weaknesses of revision 2's tests. No run tests the counters'
  saturation at 0xFFFF (a variant without it passes every run, as in
  release 1.4; it needs about 65,000 events). An event in the clearing
  cycle is told apart from a clear one cycle later only by comparing a
  read and a clear at the same offsets, which rests on reads and writes
  reaching the registers in the same cycle; the interface manual does not
  state that. The earliest clear after a core reset lands in the second
  core cycle, the first that the register port allows. The change list
  takes each spare's logic from a table checked against the kit's
  Liberty, not from the Liberty files.
* Sign-off's frozen table holds no wire of an untouched net below V5 and
  no clock-tree wire; the project's change-list check covers them, not
  sign-off. The revision's views were built but not compared with flat
  timing, as for release 1.4's test-mode views.

* The partition's setup margin fell from +76.5 to +36.5 ps. The worst
  path runs from `wr_slot[2]` into the staging buffer's pending bits,
  whose leaf of the tree now arrives 31 ps before the mean arrival from
  which the port budget counts (run 25). The tree changed with the
  placement around the spares, but no partition was built without spares
  to isolate the cause, and the margin was not worked further.
* The partition's utilization is 54.4% with the spares, about 5 um2 short
  of 54.5%, so any added cell area there needs the height derived again.
* The top's global routing still starts with 968 overflows in the
  page-table macro's column, against 82 in release 1.3, because repair
  adds about 2,000 more buffers after the tree. It ends with one edge
  over capacity and routes clean (run 27). Flat timing's hold margin is
  +10.3 ps (shift and capture at FF), against +12.6 ps in release 1.3.
* The sites of the spare clusters come from the level's own global
  placement. A change ahead of it (new partition views at the top, for
  example) moves the control registers, and the sites must then be
  generated again (`scripts/spare_sites.py`). The floorplan check fails
  until they are.
* A review of this release found limits of the spares, none of them
  changed in release 1.4. The mix has no three-input gate, so the AO32,
  five-input and OA332 forms of the control logic take two or three spare
  levels. One spare `NAND2x1` at 20 um costs a path about 89 ps at SS and
  an `AO22x1` about 103 ps, so an AO22 fix reaches only 17 um in a tenth
  of the cycle (specification, *Spare cells*). The clusters follow the
  area, not the register count: one partition cluster serves 241 of the
  292 control registers, and the four bank-channel clusters serve the 8
  bank clock gates. Each tie-low cell drives its whole cluster (31 and 38
  pins), which the router warns of (`tools/README.rst`). The clusters are
  packed solid, and some of the top's centre clusters sit where M4 and M6
  are 60 to 76% used.
* In the flow, a cluster that finds no room widens without an error (the
  spread check allows twice the width), the tie cells carry no dont_touch
  of their own, and the soft blockage binds the main global placement but
  not the first one, which orders the scan chains.
* Weaknesses of the new checks. dont_touch is not in the DEF, so no check
  sees it. The spare tie check does not notice other cells on a spare tie
  net, and a cluster moved by less than its width passes the spread
  check. The test-mode view check repeats the chain layout of the shift
  constraints, and the two must change together. The test-mode views were
  not compared with flat timing.
* Only R0 keeps every pin on the chip's tracks. The west and east pins
  lie on M4 and M6 and the south pins on M5 and M7, and no
  mirror axis maps both pitches' tracks onto themselves, so MX, MY and
  R180 leave one layer's pins at least 8 nm off track (own check
  `pin-tracks`, integration notes, *Outline and placement*).
* The memory-test drop covers all macros at once only, not the default
  schedule (integration notes, *Known limitations*).
* The channel between the partitions stays 10.008 um; at about 7.3 um its
  227 south pins would still fit, for about 500 um2 more, with no spare
  track (specification, *Floorplan*). Not tried.

RTL freeze: declared at `f4130f5`. Later RTL changes need a reason from a report, a review or a failing test.

## Use

Tools needed: the `signoff` command (the project's sign-off), the OpenROAD
flow scripts with the ASAP7 platform (`FLOW_HOME`), Verilator, Python 3
with pytest, and the tools named in `tools/README.rst`, which also says
which tool runs each step (synthesis, placement and routing, simulation,
equivalence). `rumur` is needed for `make model` only.

| command | what it does |
|---|---|
| `make test` | the checks run on every landing (`.ci/run` calls it) |
| `make bench` | the testbench's twelve runs on the RTL |
| `make place-las_part`, `make place-las_top` | synthesis, floorplan, scan and placement of a level |
| `make final-las_part`, `make final-las_top` | a level to routed DEF and GDS, with its ECO stage |
| `make final-las_top_rev2` | revision 2 of the top: the ECO map on release 1.4's routed top, the routing session, final DEF, netlist and GDS (`build/las_top_rev2/final`) |
| `make signoff` | both levels to GDS, every sign-off run (functional, shift and memory-test loads) and the project's own checks, then revision 2 of the top and its checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_WHOLE_FLAGS=--release` runs the release bars |
| `make handoff` | GDS, netlists, the abstracts and timing models of both levels (the top's in the functional, shift and capture modes), SPEF, constraints, pin order, pin tracks by orientation, scan chain lists, spare-cell lists and drop maps in `build/handoff`, and revision 2's views (`las_top_rev2*`) with its change list |
| `make model` | the protocol models (outside CI) |

`build/` holds every result and is not committed; it may be a link to a
cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, macro models and cell models for simulation |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | floorplan, power grid, pins, scan, clock tree, routing and ECO scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits, open items (`signoff/pending`) |
| `scripts/` | the project's own checks and hand-off scripts |
| `tests/` | unit benches, test inputs (`tests/cases/`), planted faults (`tests/faults/`) |
| `eco/` | revision 2's patches to the RTL, the bench and the reference model, applied to copies in the build folder |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs (`runs/table.rst`) and a record of each run that decided something |
