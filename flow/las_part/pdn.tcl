source $::env(FLOW_DIR)/common/supplies.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps, and M6 straps that are the block's supply pins. M6 is
# also the only horizontal layer over the banks and carries the wide data
# buses below them, so its straps are narrow. Their count stays: the top
# feeds the block at these pins, and at twice the pitch the drop went over
# the block's share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# banks: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid banks -layers {M4 M5}
