source $::env(FLOW_DIR)/common/pin_util.tcl

# All pins are on M5 along the spine-side edge, which is the bottom edge of
# the R0 copy. The data pins spread over the bank span with each write bit
# beside the read bit of the same word position, because the four copies are
# mirrored and no end of the edge is nearer to the write port for all of
# them. Control pins sit at the inner end, the right end of the R0 copy,
# where the allocator and the clock trunk are; the clocks are outermost.
set die [[ord::get_db_block] getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]

set data {}
foreach write [port_bits wr_data] read [port_bits rd_resp_data] {
  lappend data $write $read
}

set control [ports_of {
  wr_valid wr_page wr_slot wr_vertex_group wr_mask wr_last wr_credit wr_complete
  rd_valid rd_page rd_vertex_a rd_vertex_b rd_group rd_resp_valid
  bist_select bist_start bist_done bist_fail
  part_id scan_mode scan_en scan_in scan_out
  core_rst_n scan_clk core_clk
}]

# control pins two tracks apart, data pins over the rest
set edge_margin 1.0
set control_from [expr { $die_right - $edge_margin - [llength $control] * 2 * 0.048 }]
spread_pins $control bottom M5 $control_from [expr { $die_right - $edge_margin }]
spread_pins $data bottom M5 [expr { $die_left + $edge_margin }] [expr { $control_from - $edge_margin }]

set placed [expr { [llength $control] + [llength $data] }]
set total [llength [[ord::get_db_block] getBTerms]]
if { $placed != $total } {
  utl::error FLW 912 "pins placed $placed, ports $total"
}
