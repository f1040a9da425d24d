proc port_bits { name } {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if { $port == $name } {
      lappend bits [list 0 $port]
    } elseif { [regexp "^${name}\\\[(\\d+)\\\]\$" $port -> index] } {
      lappend bits [list $index $port]
    }
  }
  if { $bits == {} } {
    utl::error FLW 910 "no port named $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc ports_of { names } {
  set ports {}
  foreach name $names {
    lappend ports {*}[port_bits $name]
  }
  return $ports
}

proc layer_tracks { layer_name direction } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $direction == "x" } {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# Spread pins over a span of an edge, on tracks of the given layers in turn.
# The edge is one of left, right, bottom, top; from and to are in um along it.
proc spread_pins { ports edge layers from to } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if { $edge == "left" || $edge == "right" } {
    set axis y
  } else {
    set axis x
  }
  set count [llength $ports]
  set layer_count [llength $layers]
  set per_layer [expr { ($count + $layer_count - 1) / $layer_count }]
  set from_dbu [ord::microns_to_dbu $from]
  set to_dbu [ord::microns_to_dbu $to]

  set slots {}
  foreach layer $layers {
    set tracks {}
    foreach track [layer_tracks $layer $axis] {
      if { $track >= $from_dbu && $track <= $to_dbu } {
        lappend tracks $track
      }
    }
    if { [llength $tracks] < $per_layer } {
      utl::error FLW 911 "$per_layer pins do not fit on [llength $tracks] $layer tracks\
        from $from to $to um"
    }
    set step [expr { double([llength $tracks] - 1) / max($per_layer - 1, 1) }]
    set positions {}
    for { set i 0 } { $i < $per_layer } { incr i } {
      lappend positions [lindex $tracks [expr { int(round($i * $step)) }]]
    }
    lappend slots $positions
  }

  set pin_length 0.3
  set index 0
  foreach port $ports {
    set layer_index [expr { $index % $layer_count }]
    set position [lindex $slots $layer_index [expr { $index / $layer_count }]]
    set layer [lindex $layers $layer_index]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set along [ord::dbu_to_microns $position]
    switch $edge {
      left {
        set location [list [expr { [ord::dbu_to_microns [$die xMin]] + $pin_length / 2 }] $along]
        set size [list $pin_length $width]
      }
      right {
        set location [list [expr { [ord::dbu_to_microns [$die xMax]] - $pin_length / 2 }] $along]
        set size [list $pin_length $width]
      }
      bottom {
        set location [list $along [expr { [ord::dbu_to_microns [$die yMin]] + $pin_length / 2 }]]
        set size [list $width $pin_length]
      }
      top {
        set location [list $along [expr { [ord::dbu_to_microns [$die yMax]] - $pin_length / 2 }]]
        set size [list $width $pin_length]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}
