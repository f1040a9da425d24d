source $::env(FLOW_DIR)/common/supplies.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

define_pdn_grid -name core -voltage_domains CORE

# Rails, and M5 and M6 straps where the top has cells. Vias are costly
# here (11.8 ohm a V4 or V5 cut), so the spine's drop is mostly in the
# stacks from its rails to M7, and the straps stand close: at pitches of
# 5.4 um on M5 and 10.8 um on M6 and M7 the spine's cells dropped up to
# 10 mV at the read port end, and the descriptor macro 32 mV. M6 carries
# most of the wires across the spine's centre, so its straps stay narrow.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5

# M7 over the whole die, landing on the partitions' M6 pins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0

# M8 is a dense mesh that carries current between a rail's bump columns,
# which stand 100 um apart. Straps of 0.5 um and over need 0.5 to 1 um
# between them, straps under that 0.04 um, so narrow straps packed close
# give each rail 46% of the layer, where 2 um straps gave it a third.
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 1.0

# M9 under every bump column, four straps of a column's rail under each
# 16 um pad. Columns are 50 um apart, centred on the die, and alternate
# VDD and VSS from the west.
set bump_pitch 50.0
set pad_half 8.0
set columns [expr { int(floor(($die_width - 2 * $pad_half) / $bump_pitch)) + 1 }]
set first_column [expr { $die_width / 2 - ($columns - 1) * $bump_pitch / 2.0 }]
set strap_width 1.6
# offsets count to a strap's centre line from the core's edge
foreach net {VDD VSS} start [list $first_column [expr { $first_column + $bump_pitch }]] {
  foreach strap_offset {-6.0 -2.0 2.0 6.0} {
    add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width -pitch [expr { 2 * $bump_pitch }] \
      -offset [expr { $start + $strap_offset - $core_left }]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the sign-off deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# and so do V8 cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: the M7 straps meet their M6 supply pins
define_pdn_grid -name partitions -macro -cells las_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# page-table macro: its M4 supply bars meet the M5 straps
define_pdn_grid -name page_table -macro -cells fakeram7_256x32 -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid page_table -layers {M4 M5}

# The descriptor macro draws its 6 mA from 15 x 6 um, between two M6
# straps of the core grid, and dropped 7 mV more than the cells beside it.
# Its own M5 and M6 straps stand twice as dense over it.
define_pdn_grid -name descriptor -macro -cells fakeram7_64x28 -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid descriptor -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid descriptor -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid descriptor -layers {M4 M5}
add_pdn_connect -grid descriptor -layers {M5 M6}
add_pdn_connect -grid descriptor -layers {M6 M7} -cut_pitch {0.34 0.08}
