# Worst paths by class on the globally routed database, one corner a
# session, to judge a floorplan before detailed routing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
read_sdc $::env(LAS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

source $::env(PROJECT_DIR)/scripts/timing_classes.tcl
timing_classes $::env(REPORT_FILE)
