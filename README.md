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

**Status: release 1.4, commit `07c2c75`, signed off.** Release 1.4
adds spare cells to both levels for metal-only fixes: 6 clusters of 15
cells in the partition and 17 of 19 at the top, fixed after global
placement with their inputs tied and their outputs open, every control
register within 24 um of a cluster (specification, *Floorplan*, *Spare
cells*; integration notes, *ECO provision*). The top's global placement is
kept out of the spine between the write port and the page-table macro,
because with the partition's new views it had put the allocator's
registers there and congested the macro's column (runs 25 to 27). The
outlines, pins, grid and bumps are release 1.3's. The release run (run
29, `runs/29_release.rst`) built the block from a clean checkout with an
empty build folder and passed the release bars at both levels, with
nothing open: `make signoff SIGNOFF_WHOLE_FLAGS=--release`, every sign-off
run under the functional, shift and memory-test loads and every check of
the project's own, in 108 minutes. `make handoff` passed on the same
checkout.
Release 1.3 (commit `6f5e5c1`, run 24) is the previous signed-off
design, and a clean checkout of it still rebuilds both of its layouts
byte for byte (run 29). Release 1.2 is `35124d7` (run 19), 1.1 `e703965` (run 17) and
1.0 `f4a72b7` (run 16). See "Closed and open".

| figure | release 1.3 (run 24) | release 1.4 (runs 28 and 29) |
|---|---|---|
| spare cells, partition | none | 90 in 6 clusters: 12 SDFHx1, 6 DFFHQNx1, 12 NAND2x1, 12 NOR2x1, 12 INVx1, 6 each of BUFx2, AO22x1, AOI21x1, OAI21x1, TIELOx1, TIEHIx1 |
| spare cells, top | none | 323 in 17 clusters: 34 SDFHx1, 17 DFFASRHQNx1, 34 NAND2x1, 34 NOR2x1, 34 INVx1, 17 each of AND2x2, OR2x2, XNOR2x1, BUFx2, BUFx4f, AO22x1, AOI21x1, OAI21x1, TIELOx1, TIEHIx1 |
| spare area, share of cell area | none | partition 11.9 um2 (0.47%), top 43.1 um2 (0.84%), 90.7 um2 in all (0.60%) |
| partition utilization after routing | 54.0% | 54.4% (spares counted) |
| partition cells, cell area | 17,520, 2,465 um2 | 17,668, 2,482 um2 |
| top cells, cell area | 41,099, 4,945 um2 | 41,852, 5,045 um2 |
| partition setup at SS, hold at FF | +76.5 ps, +14.5 ps | +36.5 ps, +15.0 ps |
| top setup at SS, hold at FF (every mode) | +35.6 ps, +12.6 ps | +34.4 ps, +13.1 ps |
| top shift and capture setup at SS | +224.7 ps | +438.5 ps |
| flat timing, setup at SS, hold at FF | +30.8 ps, +12.6 ps | +33.7 ps, +10.3 ps |
| partition views against flat timing | +7.4 ps, -15.1 ps | +8.0 ps, -16.6 ps |
| partition drop, functional, shift, memory-test load (estimates) | 0.323%, 0.122%, 0.348% | 0.305%, 0.122%, 0.327% |
| top drop, functional load (estimate) | 1.90% VDD, 1.25% VSS | 1.87% VDD, 1.23% VSS |
| top drop, shift load (estimate) | 0.802% VDD, 0.388% VSS | 0.795% VDD, 0.388% VSS |
| top drop, memory-test load (estimate) | 1.82% VDD, 0.81% VSS | 1.80% VDD, 0.81% VSS |
| hold buffers, share of cell area | partition 1.00%, top 4.95% (3,407 cells) | partition 1.07%, top 5.11% (3,715 cells) |
| die areas | partition 10,501 um2, top 63,641 um2 | unchanged |

## Targets and results

Figures name the run (a record in `runs/`) and the commit. Figures that
involve the banks or the spine macros rest on their typical-only SRAM
models and are estimates. The layouts of both levels are those of run 27
(commit `ea377cc`), signed off in the working build by run 28 (commit
`07c2c75`) and rebuilt from a clean checkout by the release run 29.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | partition +36.5 ps; top +34.4 ps | 28 | met |
| hold at FF, 8 ps uncertainty, every mode | slack >= 0 | partition +15.0 ps; top +13.1 ps | 28 | met |
| shift and capture on the four phases, 300 ps uncertainty | slack >= 0 | top +438.5 ps setup | 28 | met |
| port budgets: write 425 ps, read 613 ps, register 2.0 ns, JTAG and scan 4 ns | as stated, from the mean clock arrival at the level's own registers | held by the sign-off `sdc` and `clocks` checks at both levels | 28 | met |
| read latency, wave write, wave read, pair | 8, 64, 64, 128 cycles | 8, 64, 64, 81 | bench `workload`, 28 | met |
| flat timing across both levels, every mode at SS and FF | slack >= 0 | setup +33.7 ps (func, SS), hold +10.3 ps (shift and capture, FF) | own check `flat-timing`, 28 | met |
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
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 at both levels | 28 | met |
| coverage | 90% of lines and branches | 100% | 28 | met |
| cells | about 113,000 placed | partition 17,668 (15,266 synthesized), top 41,852; 112,524 in all | 27, 28 | near plan; the specification now plans the measured size |


## Closed and open

Closed:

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
  until they are. No metal-only fix has been made on these layouts yet,
  so the procedure in the integration notes is untried here.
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
| `make signoff` | both levels to GDS, every sign-off run (functional, shift and memory-test loads) and the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_WHOLE_FLAGS=--release` runs the release bars |
| `make handoff` | GDS, netlists, the abstracts and timing models of both levels (the top's in the functional, shift and capture modes), SPEF, constraints, pin order, pin tracks by orientation, scan chain lists, spare-cell lists and drop maps in `build/handoff` |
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
| `tests/` | unit benches, test inputs (`tests/cases/`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs (`runs/table.rst`) and a record of each run that decided something |
