source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] 3_place.sdc
write_verilog -remove_cells [find_physical_only_masters] $::env(VERILOG_FILE)
