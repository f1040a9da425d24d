export PLATFORM = asap7
export DESIGN_NAME = las_part
export DESIGN_NICKNAME = las_part

FLOW_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
bank_lib = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(bank_lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(bank_lib)
# cells alone at the typical corner, for the drop estimate
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
# cells and banks at the typical corner, for the partition's typical view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(bank_lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(bank_lib)

# The platform assigns DONT_USE_CELLS after this file is read, so the full
# list is given here with override. DFFHQx4 has no scan twin.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS

# the SDC is sourced again after the clock tree, when SDC_FILE is gone
export LAS_SDC = $(SDC_FILE)

# wire values of the estimates before extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/wire_rc.tcl

# floorplan
#
# Width: eight banks of 16.72 um in four mirrored pairs around 5 um pin
# channels take 153.76 um. The core is 159.84 um wide, 2 sites inside the
# die on each side so that no rail reaches the die edge, and the 6.08 um
# left over gives 1.52 um between pairs and 0.76 um at each end, room for
# the 1 um keep-outs.
#
# Height: utilization is cell area over core area less the banks, 54% after
# routing. The first synthesis allowed 10% for the tree and repair and came
# out at 50% after routing. The routed cell area sets it instead: 239 rows
# from the first full pass (2,515.3 um2) gave 53.7%, and 53.4% once the
# SLVT tree and the ECO's trimming took the cell area down by 2% (run 14),
# so one row less:
#   238 rows (64.26 um), 53.9% at the cell area of run 14
# The die adds 1.08 um below the core for the pins and one row (0.27 um)
# above it, so that the rails stay off the edge: 160.056 x 65.61 um.
export DIE_AREA = 0 0 160.056 65.61
export CORE_AREA = 0.108 1.08 159.948 65.34

export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export FOOTPRINT_TCL = $(FLOW_DIR)/las_part/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/las_part/banks.tcl
export TAPCELL_TCL = $(FLOW_DIR)/common/taps.tcl
export PDN_TCL = $(FLOW_DIR)/las_part/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/las_part/supply_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl

# placement
export PLACE_DENSITY = 0.62
export LAS_SCAN_CHAINS = 12
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl

# spare cells for metal-only fixes, in clusters fixed after global placement;
# the sites are generated from this level's global placement by
#   python3 scripts/spare_sites.py las_part build/las_part/steps/3_3_place_gp.def --radius 20 --width 2.16
export LAS_SPARE_MIX = SDFHx1_ASAP7_75t_R:2 DFFHQNx1_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 \
  INVx1_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 \
  TIEHIx1_ASAP7_75t_R:1 TIELOx1_ASAP7_75t_R:1
export LAS_SPARE_WIDTH = 2.16
export LAS_SPARE_ROWS = 4
export LAS_SPARE_SITES = 19.71 49.14 60.21 48.06 99.63 49.14 112.97 8.10 139.59 39.42 149.69 11.34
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
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
# ps, as the SDC
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
