export PLATFORM = asap7
export DESIGN_NAME = las_top
export DESIGN_NICKNAME = las_top

FLOW_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)

# libraries, with the views of the placed partition
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
macro_libs = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
  $(PART_ABSTRACT_DIR)/las_part.lef
export ADDITIONAL_LIBS = $(macro_libs) $(PART_ABSTRACT_DIR)/las_part_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(macro_libs) $(PART_ABSTRACT_DIR)/las_part_slow.lib
# cells alone at the typical corner, for the drop estimate
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(macro_libs) $(PART_ABSTRACT_DIR)/las_part_fast.lib

override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS

export LAS_SDC = $(SDC_FILE)

# wire values of the estimates before extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/wire_rc.tcl

# floorplan
#
# Two partitions side by side with a channel of about 10 um, and a spine of
# 61.56 um (228 rows) between the north and south pairs:
#   width  = 2 * 160.056 + 10.008 = 330.12 um
#   height = 2 * 65.61 + 61.56 = 192.78 um
# The spine's height follows from the port edges: 1,062 read pins at least
# two tracks apart on M4 and M6 need 58.25 um, 224 rows with the margins;
# the plan's floorplan section derives it. The channel is 10.008 um so that
# the east copies start on a multiple of the M5 pitch (0.048 um); mirrored,
# their M5 pins then fall on the top's tracks. The core stands 1.08 um
# inside the die, so that the grid ends short of the pins on the die edge.
export DIE_AREA = 0 0 330.12 192.78
export CORE_AREA = 1.08 1.08 329.04 191.70
export LAS_SPINE = 65.61 127.17
export LAS_CHANNEL = 160.056 170.064
# centre of the page-table macro along the spine, in the west half where only
# the through traffic passes
export LAS_PAGE_TABLE_X = 125.0

export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export FOOTPRINT_TCL = $(FLOW_DIR)/las_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/las_top/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/common/taps.tcl
export PDN_TCL = $(FLOW_DIR)/las_top/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl

# placement
export PLACE_DENSITY = 0.45
export LAS_SCAN_CHAINS = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/las_top/scan.tcl

# west edge of the soft blockage that keeps global placement out of the
# spine between the write port and the page-table macro
export LAS_WEST_GUIDE_X = 60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/las_top/place_guides.tcl

# spare cells for metal-only fixes, in clusters fixed after global placement;
# the sites are generated from this level's global placement by
#   python3 scripts/spare_sites.py las_top build/las_top/steps/3_3_place_gp.def --radius 19 --width 2.7
# (at a radius of 20 um two sites fell 1.08 um apart)
export LAS_SPARE_MIX = SDFHx1_ASAP7_75t_R:2 DFFASRHQNx1_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 \
  AND2x2_ASAP7_75t_R:1 OR2x2_ASAP7_75t_R:1 XNOR2x1_ASAP7_75t_R:1 INVx1_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:1 \
  BUFx4f_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 \
  TIEHIx1_ASAP7_75t_R:1 TIELOx1_ASAP7_75t_R:1
export LAS_SPARE_WIDTH = 2.70
export LAS_SPARE_ROWS = 4
export LAS_SPARE_SITES = 10.53 67.23 11.07 96.39 17.01 95.31 46.17 89.91 132.03 96.39 145.53 72.63 \
  146.07 67.23 154.71 109.35 162.81 93.15 173.07 107.19 179.01 78.03 181.17 113.67 198.99 107.19 199.53 94.23 \
  207.09 98.55 220.59 78.03 244.35 85.59 272.43 96.39 300.51 107.19 310.77 79.11
export LAS_SPARE_REACH = 24
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/spares.tcl

# clock tree
# SLVT buffers, because the port budgets count from the mean clock arrival, with
# no credit for the path that the reference and the port register share, so the
# 5% derates on the whole insertion fall on every port path's setup and hold, and
# hold padding at FF costs about twice its delay in setup at SS. The RVT tree took
# about a fifth longer than LVT; the top balances its registers against the
# partitions' insertion, so both levels' trees set the top's latency.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/las_top/macro_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
# ps, as the SDC
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/las_top/hold_cells.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/common/layer_rc.tcl
# the partition's own layout, streamed into the top's
export ADDITIONAL_GDS = $(PART_GDS)
