source $::env(FLOW_DIR)/common/pin_util.tcl

lassign $::env(LAS_SPINE) spine_bottom spine_top
lassign $::env(LAS_CHANNEL) channel_left channel_right
set spine_margin 1.0

# Spread pins over a span of the west or east edge on several layers, each
# layer taking a share in proportion to its tracks there, so that the pins
# stand equally far apart in tracks on every layer; the list runs from south
# to north over all layers' slots together.
proc spread_port_pins { ports edge layers from to } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set from_dbu [ord::microns_to_dbu $from]
  set to_dbu [ord::microns_to_dbu $to]
  set tracks [dict create]
  set total 0
  foreach layer $layers {
    set in_span {}
    foreach track [layer_tracks $layer y] {
      if { $track >= $from_dbu && $track <= $to_dbu } {
        lappend in_span $track
      }
    }
    dict set tracks $layer $in_span
    incr total [llength $in_span]
  }
  set count [llength $ports]
  set slots {}
  set given 0
  foreach layer $layers {
    set in_span [dict get $tracks $layer]
    if { $layer == [lindex $layers end] } {
      set share [expr { $count - $given }]
    } else {
      set share [expr { int(round(double($count) * [llength $in_span] / $total)) }]
    }
    incr given $share
    if { $share < 1 || ([llength $in_span] - 1) / double(max($share - 1, 1)) < 2.0 } {
      utl::error FLW 958 "$share pins on [llength $in_span] $layer tracks from $from to $to um\
        stand closer than two tracks"
    }
    set step [expr { double([llength $in_span] - 1) / max($share - 1, 1) }]
    for { set i 0 } { $i < $share } { incr i } {
      lappend slots [list [lindex $in_span [expr { int(round($i * $step)) }]] $layer]
    }
  }
  set pin_length 0.3
  if { $edge == "left" } {
    set x [expr { [ord::dbu_to_microns [$die xMin]] + $pin_length / 2 }]
  } else {
    set x [expr { [ord::dbu_to_microns [$die xMax]] - $pin_length / 2 }]
  }
  foreach port $ports slot [lsort -integer -index 0 $slots] {
    lassign $slot position layer
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    place_pin -pin_name $port -layer $layer -location [list $x [ord::dbu_to_microns $position]] \
      -pin_size [list $pin_length $width] -force_to_die_boundary
  }
}

# Write port on the west end of the spine, lane-major, listed from south to
# north: lanes 15 to 8, the handshake and beat fields, then lanes 7 to 0,
# each lane with its mask bit ahead of its data.
set write_data [port_bits wr_data]
set write_mask [port_bits wr_mask]
proc lanes { data mask order } {
  set ports {}
  foreach lane $order {
    lappend ports [lindex $mask $lane] {*}[lrange $data [expr { 64 * $lane }] [expr { 64 * $lane + 63 }]]
  }
  return $ports
}
set west [concat \
  [lanes $write_data $write_mask {15 14 13 12 11 10 9 8}] \
  [ports_of {wr_valid wr_ready wr_handle wr_wave wr_slot wr_vertex_group wr_last}] \
  [lanes $write_data $write_mask {7 6 5 4 3 2 1 0}]]
spread_port_pins $west left {M4 M6} \
  [expr { $spine_bottom + $spine_margin }] [expr { $spine_top - $spine_margin }]

# Read port on the east end, vertex-major, listed from south to north:
# vertex B's 512 bits, the request and launch fields, then vertex A's.
set read_data [port_bits rd_resp_data]
set east [concat \
  [lrange $read_data 512 1023] \
  [ports_of {rd_valid rd_ready rd_handle rd_wave rd_vertex_a rd_vertex_b rd_group rd_resp_valid}] \
  [ports_of {rd_launch_valid rd_launch_ready rd_launch_handle rd_launch_tag}] \
  [lrange $read_data 0 511]]
spread_port_pins $east right {M4 M6} \
  [expr { $spine_bottom + $spine_margin }] [expr { $spine_top - $spine_margin }]

# Register, test, clock and reset pins on the south edge at the channel
# between partitions 2 and 3, from west to east: register port, clocks and
# resets in the middle, then the TAP and the scan ports.
set south [concat \
  [ports_of {reg_rdata reg_rdata_valid reg_ready reg_wdata reg_addr reg_write reg_valid}] \
  [ports_of {reg_rst_n reg_clk core_clk core_rst_n}] \
  [ports_of {scan_clk_phase0 scan_clk_phase1 scan_clk_phase2 scan_clk_phase3}] \
  [ports_of {jtag_tck jtag_trst_n jtag_tms jtag_tdi jtag_tdo scan_mode scan_en}]]
foreach input [port_bits scan_in] output [port_bits scan_out] {
  lappend south $input $output
}
set channel_margin 0.5
spread_pins $south bottom {M5 M7} \
  [expr { $channel_left + $channel_margin }] [expr { $channel_right - $channel_margin }]

set placed [expr { [llength $west] + [llength $east] + [llength $south] }]
set total [llength [[ord::get_db_block] getBTerms]]
if { $placed != $total } {
  utl::error FLW 955 "pins placed $placed, ports $total"
}
