Design review
=============

Each row is a fault in the plan, shown by a concrete case, with the fix that
the plan or the specification took and the test or run that covers it. Rows
DR1 to DR10 come from the review of the plan before design work, SR1 to SR5
from a second review of the plan, M1 to M4 from the protocol models
(``make model``), whose runs and counterexamples are recorded in the run
record *Protocol models*, CR1 to CR5 from reading the landed design at
closure (run records 12 and 13), and FR1 to FR7 from the review of the
revised floorplan of release 1.3 (a spine of 61.56 um with the page-table
macro in its west half), given only the requirements and the revised
specification, SP1 to SP8 from a review of the spare cells of release
1.4 against its final layouts, and RV1 to RV7 from a review of the plan of
revision 2 (specification, *Revision 2*), given the interface change, the
plan, the ECO map and the frozen table, against the netlists and layouts of
release 1.4 and of the revision (run 30). Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - serious
     - The write port kept only its last translation, so the first beat of
       every wave waited for the descriptor and page-table reads and reached
       the partitions at edge 4 instead of 2. A wave took 65 to 69 cycles
       instead of 64, and two more when an open arrived in mid-wave.
     - Writes find their page in the owner table, eight flip-flop entries
       compared with ``wr_handle`` and ``wr_wave`` in the accepting cycle. The
       write path reads no macro.
     - ``+test=single_stream`` (first wave after reset, open in mid-wave)
       and ``+test=workload``, ``wave_write_cycles`` of 64
   * - DR2
     - serious
     - ``wr_ready`` and ``rd_ready`` are flip-flops, but a write miss and a
       read bank conflict were found one stage after acceptance. The next
       transfer was already taken, so a beat was lost or doubled and two
       responses fell in one cycle.
     - Both conditions are computed from the pins in the accepting cycle and
       loaded into the ready flip-flops. A pair conflicts when
       ``(g(A) - g(B)) mod 8`` is 7, 0 or 1.
     - ``+test=conflicts`` (back-to-back conflicting pairs, and beats of
       unopened waves followed at once by valid beats)
   * - DR3
     - minor
     - A conflicting pair reads its halves at edges 5 and 6, so its response
       came at edge 9, and page reuse after a retire waited only for the
       first bank read.
     - Nine cycles for a conflicting pair in the interface. Page reuse waits
       for the last bank read of every earlier read.
     - ``+test=conflicts`` (latency), ``+test=alloc_retire`` (retire with
       conflicting reads in flight), staging model fault run
       ``fault_short_retire_wait``
   * - DR4
     - serious
     - The page-table macro at the spine centre blocked M1 to M4 over 42 of
       64 um, which left about 990 horizontal tracks for about 1,100 wires.
     - Spine about 76 um high, page-table macro upright against its north
       edge, descriptor macro against its south edge, R7 beside R8 at the
       east end.
     - Top placement and global route, overflow and congestion map at the
       spine centre (``runs/``)
   * - DR5
     - serious
     - 99 mW of macro power on 0.069 mm2 with one source point per bump gave
       about 2.4% drop at the top against its share of 1.8%.
     - Limit at the workload 2.4%, shared 0.4% in the partition and 2.0% at
       the top. Bumps are 16 um pads fed as source points on the M9 straps
       beneath them, array centred, wide M9, dense wide M8, IR run on the
       floorplanned top.
     - Floorplan IR run and the sign-off IR check at both levels, functional
       and shift loads
   * - DR6
     - minor
     - Four bank pairs with 5 um pin channels need 153.8 um of a 155 um
       partition, leaving no room for keep-outs.
     - Partition about 160 um wide.
     - Floorplan check in CI (keep-outs, orientation, pin sides)
   * - DR7
     - serious
     - With ``jtag_trst_n`` synchronized by ``jtag_tck``, a power-up with the
       clock stopped left the TAP and ``MBIST_CONTROL`` random, and a random
       select held both ports or ran March C- over live data.
     - TAP and its registers on DFFASRHQNx1, reset asynchronously by
       ``jtag_trst_n``. The select enters ``core_clk`` through a synchronizer
       cleared by the core reset.
     - Four-state reset simulation with ``jtag_tck`` stopped, and
       ``+test=reset_tap``
   * - DR8
     - serious
     - A core reset alone cleared the free-page list but not the page-table
       macro, so an old and a new wave shared a page. After memory test both
       top macros held March C- data behind flip-flops that still looked
       valid.
     - Descriptor-valid flags and the owner table are flip-flops, cleared by
       the core reset, and macro words are used only behind them. Leaving
       memory test or shift applies the core reset with the ports not ready.
     - ``+test=reset_core`` (reset in mid-wave, open and write right after),
       ``+test=bist_traffic``
   * - DR9
     - serious
     - During memory test only the data ports were held. An ``OPEN`` was
       either acknowledged and lost, or wrote the page table between March
       operations and failed a good macro.
     - While memory test is selected the register port accepts no command
       (``reg_ready`` low while it is offered).
     - ``+test=bist_traffic`` (commands offered during the test, per-macro
       result and command outcome checked)
   * - DR10
     - serious
     - With the first bank mapping every beat used all even or all odd
       banks, so it always met two banks of a read, and both vertex groups of
       a word used the same banks. Writes ran at half rate during reads.
     - Bank ``(w div 4 + v div 4 + 4 (v mod 2)) mod 8``: a beat uses four
       consecutive banks and the two vertex groups of a word use
       complementary sets.
     - ``+test=workload`` (``wave_pair_cycles`` at the chosen depth)
   * - SR1
     - serious
     - Scan capture (``scan_mode`` 1, ``scan_en`` 0) was in no mode, so no
       functional path was timed on the shift phases. With partition 0's
       clock 150 ps ahead of the top's and an 80 ps credit path at FF, the
       top captures the new value. Leaving shift mode for capture also reset
       the loaded pattern.
     - A capture mode at both levels and in flat timing, setup and hold at
       SS and FF, with hold closed between the top and partition 0.
     - Timing in capture mode at both levels and flat timing across the
       hierarchy
   * - SR2
     - serious
     - The top's limits carry only the two spine macros, so the 32 banks
       (96 mW, about 152 mA at 0.63 V) never loaded the top grid.
     - The top's floorplan IR run loads each partition with the power of
       the partition's own IR run, and the top's sign-off takes each
       partition at the power of the partition's own sign-off run (44.5 mW
       at the workload, 37.3 mW of it in the banks: an estimate on the
       typical-only bank model).
     - Top floorplan IR run and the top's sign-off IR check, both loads
   * - SR3
     - serious
     - A completion bit was never cleared. After wave 0 of a handle was
       retired and opened again, a consumer enqueued for it launched at once
       and read stale data.
     - ``RETIRE`` and ``OPEN`` of a wave clear its completion bit, ``OPEN``
       clears its page's partition reports, ``ALLOC`` clears the handle's
       mask.
     - ``+test=scoreboard`` (wave number retired and reopened), message
       model fault run ``fault_keep_complete``
   * - SR4
     - serious
     - Leaving shift reset only the core domain, so the register side resumed
       with scan fill: a random request was executed, or ``reg_ready`` stayed
       low for good.
     - Leaving shift resets the core and register-port domains, and the
       ports stay not ready until both resets have ended.
     - ``+test=reset_reg`` (register access right after shifting)
   * - SR5
     - serious
     - Reads of vertices 0 and 1, group 0, every cycle hold banks 0, 1, 4 and
       5, and every beat needs four consecutive banks, so no staged entry
       drains and ``wr_ready`` stays low for as long as the reads go on.
     - After 8 cycles without progress the read port inserts one bubble,
       which frees every bank four cycles later (rule as amended by M1 and
       M2).
     - ``+test=starvation``, staging model run ``staging_starvation`` and
       fault run ``fault_no_read_bubble``
   * - M1
     - serious
     - The bubble was counted only while the write port was not ready. A
       staged last beat whose banks reads keep busy, with credits left and no
       further beats offered, never drains, so its wave never completes and
       its consumers are never launched.
     - Count, per partition, the cycles in which its staging buffer is not
       empty and no credit comes back. At 8, one bubble.
     - ``+test=starvation`` with reads kept on after the last beat until the
       wave completes, fault run ``fault_bubble_on_credits_only``
   * - M2
     - serious
     - A bubble that falls in the not-ready cycle after a conflicting pair is
       lost, because the pair's second half reads the banks in that slot. A
       read stream with a conflicting pair before every bubble starves the
       writes again.
     - The bubble is a cycle in which no read reaches the banks: a bubble
       due in the cycle after a conflicting pair moves to the next cycle.
     - ``+test=starvation`` with conflicting pairs timed to the bubbles,
       fault run ``fault_bubble_merges_with_conflict``
   * - M3
     - minor
     - A consumer wave already offered on ``rd_launch_*`` is held until
       ``rd_launch_ready``. If its producer wave is retired meanwhile, the
       consumer is launched against an unmapped or reopened wave.
     - Interface rule: a wave is not retired while a consumer wave that needs
       it is pending, offered or still reading it. A consumer enqueued after
       the retire waits for the next open.
     - ``+test=scoreboard`` with a retire under a held offer (the stated
       outcome: the consumer is still launched), fault run
       ``fault_retire_with_pending_consumer``
   * - M4
     - minor
     - With two handles, pending consumers that need waves not yet open can
       wait forever while open waves, held for other pending consumers, take
       every page.
     - Interface rule: software keeps a free page for every wave that a
       pending consumer needs and that is not open.
     - Message model run with two handles (deadlock check), fault run
       ``fault_no_page_reserve``
   * - CR1
     - serious
     - The top bounded the unused scan inputs to one period in the
       functional mode, and its own timing ended the bound at the
       partitions' pins. Flat timing carried it to the chains' first flops
       and missed by up to 88 ps at seven endpoints (run 12).
     - One bound outside shift mode, the scan budget of 4 ns without clock
       latency or hold check, in the partition's and the top's constraints,
       the top's views and flat timing (specification, *Timing budgets*).
     - Own check ``flat-timing`` in the functional and memory-test modes;
       sign-off ``sdc`` and ``slack`` at both levels (run 13)
   * - CR2
     - minor
     - Flat timing took the port budgets from the mean clock arrival over
       both levels' registers, 49 ps before the top's registers in shift
       mode at FF, and reported hold -3.1 ps at ``rd_vertex_a[4]`` that the
       top's own timing did not have (run 12).
     - Budgets at the top's ports count from the mean over the top's
       registers, as the interface manual now states; flat timing takes the
       same mean with the partitions loaded (``port_clock``).
     - Own check ``flat-timing``, shift and capture at FF, with the port
       references listed in its report (run 13)
   * - CR3
     - serious
     - The top's setup margin rested on one layout: +11.4 ps in its own
       sign-off, +6.1 ps flat. The read port's input paths, the worst class,
       held 137 ps of hold cells at SS, padded for shift and capture at FF,
       where the tree builder had put nine and fourteen buffers ahead of the
       clock muxes' phase inputs, so the top's registers came 114 ps after
       partition 0's (517 against 403 ps at SS).
     - The muxes' phase inputs are driven after the tree from the branch of
       partition 0's clock pin, the muxes stand at the spine's centre, both
       levels' trees use SLVT buffers, and the ECO takes out delay cells
       that extraction shows are not needed and repairs setup to 25 ps
       (specification, *Clocks*). Top setup +26.0 ps, hold +13.7 ps.
     - Own check ``flat-timing`` (paths and clock arrivals by class in its
       report), sign-off ``slack`` at the top, run records 13 and 14
   * - CR4
     - minor
     - The specification planned 24,000 cells per partition and 17,000 at
       the top. The partition synthesizes to about 15,300 cells, and the
       top grows from about 17,000 synthesized to about 40,000 placed,
       which no document explained.
     - Planned size corrected to the measured one, with a table of cells
       by unit and level and the top's growth by class (specification,
       *Size*). No unit was padded or cut.
     - ``scripts/cell_counts.py`` on the netlists of run 13
   * - CR5
     - minor
     - Sign-off adds the locked 3.0 mW a bank to the bank model's own
       internal power, so a bank draws about 5.9 mW in the drop analysis
       where the specification takes 3.0 mW at one access a cycle.
     - The limit stays as locked. The specification's power section, the
       integration notes and each drop figure state that the bank load is
       pessimistic and by how much.
     - Sign-off ``power`` and ``ir`` at both levels, both loads
   * - FR1
     - serious
     - The port pins were counted on every M6 track, but the spine's M6
       straps (a pair each 5.4 um) cover about 14% of them, also at the
       port ends. On the free M6 tracks and every M4 track, two tracks
       apart, 59.56 um hold 1,018 to 1,021 pins, short of the 1,062 read
       pins by about 40, which would need 238 rows.
     - No change to the outline. The straps and the core begin 1.08 to
       1.32 um inside the die edge, and the router takes a pin in line with
       a strap (68 of 453 M6 pins at the west end) to a free track in that
       gap. The specification says so, and that the bands beside the
       page-table macro, not the pins, set the last four rows.
     - Run 21 (detailed route without violations), sign-off ``drc`` and
       ``routing`` at the top, run 23
   * - FR2
     - minor
     - M2 was counted at 24.1 tracks per um. The kit has seven M2 tracks in
       each 0.27 um row, one of them on the rail, which leaves 22.2 per um:
       3,475 tracks over the spine, not 3,590, and 71% used beside the
       page-table macro, not 70%.
     - Figures corrected in the specification (*Floorplan*, *Spine*).
     - Run 21 (global route), run 22 (the bands at 224 rows)
   * - FR3
     - minor
     - The read pipeline still put R3 at the spine centre, and the path from
       the descriptor's output through the adder to the page-table address
       grows from about 55 to 72 um.
     - R3 placed at the page-table macro in the stage table, and the path's
       length stated.
     - Worst paths by class after global routing (run 21), sign-off
       ``slack`` at the top and own check ``flat-timing`` (run 23)
   * - FR4
     - minor
     - The page-table data's lengths to the partitions' ``rd_page`` pins
       (24 and 47 um) counted only the horizontal run. With the vertical run
       they are about 34, 75, 57 and 98 um to the four copies, up to 24 um
       more than before.
     - Lengths corrected in the specification. The partition's budget on
       ``rd_page`` stays, and the top's paths to it are timed against it.
     - Sign-off ``slack`` at the top, own checks ``flat-timing`` and
       ``views-vs-flat`` (run 23)
   * - FR5
     - minor
     - The channel's 227 south pins were said to fill every M5 and M7 track,
       but 10.008 um holds 329 such tracks between the margins (69% used).
     - Text corrected: they would fill every track only at about 7.3 um.
     - Floorplan check, pin-tracks check
   * - FR6
     - minor
     - The drop's pessimism was put at up to about 40% where the banks
       dominate, but at a bank 3.0 mW of 5.9 mW is about half.
     - Text corrected: about 40% over a partition, up to about half at a
       bank.
     - Sign-off ``power`` and ``ir`` at both levels
   * - FR7
     - minor
     - The port registers' clock bound read 5% of the period or 30 ps,
       which differ (47 ps against 30 ps).
     - Text corrected to 47 ps, the bound that sign-off applies.
     - Sign-off ``clocks`` (port skew, at most 0.04715 ns)
   * - SP1
     - serious
     - The reach of 24 um was derived from a light load and a sharp input
       slew, and without the derate. With the slew of the rerouted wire
       and the 5% derate, one spare ``NAND2x1`` at 24 um costs about
       103 ps and an ``AO22x1`` about 116 ps, over the tenth of the cycle.
     - Derivation redone from the SS Liberty tables (specification,
       *Spare cells*): the 94 ps reach 21 um with the two-input gates and
       17 um with the ``AO22x1``. The clusters stand within 20 um of every
       control register (farthest 21.01 um on the final layouts), so the
       layouts were kept, and a fix farther out needs more slack or a
       repeater. Listed as open in the README.
     - Floorplan check (reach), run 27
   * - SP2
     - serious
     - The mix has no three-input gate, although AO32, five-input AND and
       OR and OA332 forms make up about a third of the control logic, so
       such a fix takes two or three spare levels.
     - Text corrected. Not changed in release 1.4: three-input gates need
       a new placement. Listed as open.
     - ``scripts/cell_counts.py --mix``
   * - SP3
     - minor
     - The clusters follow the area, not the register count: one partition
       cluster serves 241 of 292 control registers and the four
       bank-channel clusters only the 8 bank clock gates.
     - Listed as open. A second fix near that cluster uses the next one,
       about 25 um away.
     - Floorplan check (reach)
   * - SP4
     - minor
     - Each tie-low cell drives its cluster's 31 or 38 inputs, and the
       router warns of it in three steps, unrecorded.
     - The warning is recorded as expected in ``tools/README.rst``: the
       tie nets are under dont_touch, the tie cells have no capacitance
       limit, and sign-off's electrical check passed.
     - Sign-off ``electrical``, run 28
   * - SP5
     - minor
     - The tie cells carry no dont_touch of their own, and no check can
       see dont_touch, which the DEF does not hold.
     - Listed as open. The tie cells are fixed in place, and the spread
       and tie checks found every one in its cluster on the final
       layouts.
     - Floorplan check (spread, ties)
   * - SP6
     - serious
     - The ECO provision did not say that the flow's own ECO stage
       legalizes and adds hold buffers, nor that the grid's via stacks are
       supply shapes that must stay.
     - Integration notes, *ECO provision*: a metal-only fix routes alone,
       keeps every supply shape on every layer, and is checked against the
       placement and the GDS layers up to M1. Untried on these layouts.
     - None yet
   * - SP7
     - minor
     - Several figures did not match the run records (3,355 for 3,369
       overflows, 3,026 for 3,088 buffers, the channel clusters' distance
       to the clock gates, the clusters' filled width).
     - Corrected in the specification and the README.
     - Run records 25 to 27
   * - SP8
     - minor
     - The partition's loss of 40 ps of setup was put on the spares
       without a partition built without them.
     - Run record 25 and the README now say the cause was not isolated.
     - None
   * - RV1
     - moderate
     - The worst new path was put on the zero-read clear through three
       spares (76.4 ps). That path keeps 97.7 ps. The 76.4 ps path is the
       core reset's into ``zero_read_count[9]`` through ``net10435`` and
       the spare AND2, which had 140.2 ps in release 1.4, and the 129 ps
       of spare delay added delays of different paths.
     - Text corrected, with the reset path's loss and sign-off's endpoint
       slacks by class. The AND2 keeps ``net10435``: driving it from
       ``net10437`` would touch a net with M5 wires, and 76.4 ps is met.
     - Sign-off ``slack`` and the comparison by class, run 30
   * - RV2
     - moderate
     - Reach was given for the spares' outputs alone. The inputs grow from
       2.3 to 48.4 um (``_00277_``), 7.2 to 44.3 um (``_00261_``) and
       about 0.5 to 28 um on the TAP's decode nets, which the reach model
       counts.
     - The specification tabulates the input wires and reads those paths'
       slack from the timing table.
     - Change list (nets), run 30
   * - RV3
     - moderate
     - The routing session removes every touched net's wires, so
       ``net26404`` loses its only M5 segment (1.7 um, two V4 vias) and M5
       and V4 change, though its trunk ends 5 um below cluster 5. The
       unchanged parts of four more nets are routed anew.
     - Not changed: the session has no partial route of a touched net.
       Listed as open in the specification and the README; a next
       revision can keep the trunks and leave M5 and V4 as they are.
     - Change list (masks), run 30
   * - RV4
     - moderate
     - The frozen table holds no wire of an untouched net below V5, no
       clock-tree wire and no GDS, and ``nets_rerouted`` bounds how many
       nets change, not which.
     - V9 joins the held layers. The change list became an own check
       (``check-changes-las_top_rev2``): only the touched nets' wires may
       differ from release 1.4 in the DEFs and the GDS. It was seen to
       fail on a lengthened held net.
     - Own check ``check-changes-las_top_rev2`` and its bad case
   * - RV5
     - moderate
     - The plan cited run 30 before its record existed, and the partial
       run had not checked DRC, LVS, the bench on the netlists, faults,
       crossings, power or drop; the revision's test-mode views were not
       built.
     - The record of run 30 gives the partial run, and the revision's
       whole sign-off runs and views follow in the record and release
       runs.
     - Runs 30 and after
   * - RV6
     - minor
     - ``_23194_`` and the spare AND2 were called reset and no clear; they
       are out of reset and no clear. The TAP's FF delays mixed setup and
       hold sides.
     - Text corrected (hold side 4.9 to 22.6 ps).
     - None
   * - RV7
     - minor
     - The flow's before-and-after class tables moved untouched paths:
       ``rd_resp_data[511]`` went from 55.5 to 37.9 ps in the flow's
       session and from 63.0 to 62.2 ps in sign-off, because the session
       picked other reference registers for the port budgets.
     - The comparison by class reads both sign-off runs' endpoint slacks
       (``scripts/slack_classes.py``).
     - ``make eco-paths-las_top_rev2``
