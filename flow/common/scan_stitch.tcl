set block [ord::get_db_block]
set db [ord::get_db]

# The flow skips this placement when every pin is placed already, but the
# chains are ordered by location, so they get one of their own.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc net_loads { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

proc input_port { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [$bterm getName]
    }
  }
  return ""
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The tree of a register is named by the net where its clock path leaves
# buffers, inverters and clock gates behind: a port or a clock mux.
proc clock_tree { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    set port [input_port $net]
    if { $port != "" } {
      return $port
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return unclocked
}

# a tree's label: the input ports behind its root, such as core_clk+scan_clk
proc tree_label { tree } {
  set net [[ord::get_db_block] findNet $tree]
  if { $net == "NULL" } {
    return $tree
  }
  set ports {}
  set seen [dict create]
  set frontier [list $net]
  for { set depth 0 } { $depth < 8 && $frontier != {} } { incr depth } {
    set next {}
    foreach net $frontier {
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      set port [input_port $net]
      if { $port != "" } {
        lappend ports $port
        continue
      }
      set driver [net_driver $net]
      if { $driver == "NULL" || [regexp {^(DFF|SDF|DLL|DHL)} [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return [join [lsort -unique $ports] +]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The instances that hold a port at a constant, through buffers, or an
# empty list if the port is driven by logic.
proc tie_path { bterm } {
  set path {}
  set net [$bterm getNet]
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      if { [input_port $net] != "" } {
        return {}
      }
      return [list tied $path]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path $inst
    if { [string match TIE* $master] } {
      return [list tied $path]
    }
    if { ![string match BUF* $master] } {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list tied $path]
}

# own chains: scan_in bits that drive nothing, with the scan_out bit of
# the same index held low by the RTL
set chain_ports {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set in_net [$bterm getNet]
  if { $in_net != "NULL" && [net_loads $in_net] > 1 } {
    continue
  }
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set tie [tie_path $out_bterm]
  if { $tie == {} } {
    utl::error FLW 930 "scan_in\[$index\] drives nothing but scan_out\[$index\] is not tied"
  }
  lappend chain_ports [list $index $bterm $out_bterm [lindex $tie 1]]
}
set chain_ports [lsort -integer -index 0 $chain_ports]
set chain_count [llength $chain_ports]
if { $chain_count != $::env(LAS_SCAN_CHAINS) } {
  utl::error FLW 931 "found $chain_count free scan ports, expected $::env(LAS_SCAN_CHAINS)"
}

# scan flops by clock tree
set trees [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend trees [clock_tree $inst] $inst
    incr flop_count
  }
}
if { [dict exists $trees unclocked] } {
  utl::error FLW 932 "scan flops without a clock: [llength [dict get $trees unclocked]]"
}
set longest [expr { ($flop_count + $chain_count - 1) / $chain_count }]
if { $longest > 250 } {
  utl::error FLW 933 "$flop_count flops need chains of $longest, over 250"
}

# Each tree is walked in a serpentine over horizontal bands, so that a run
# of consecutive flops, and thus a chain, covers a compact area. Trees are
# laid end to end, largest first, and the walk is cut into equal chains.
set by_size {}
dict for {tree flops} $trees {
  lappend by_size [list [llength $flops] $tree]
}
set order {}
foreach entry [lsort -integer -decreasing -index 0 $by_size] {
  set tree [lindex $entry 1]
  set flops [dict get $trees $tree]
  set points {}
  foreach inst $flops {
    lappend points [list {*}[center $inst] $inst]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set tree_chains [expr { max(1.0, $chain_count * [llength $flops] / double($flop_count)) }]
  set aspect [expr { ($y_max - $y_min + 1.0) / ($x_max - $x_min + 1.0) }]
  set bands [expr { max(1, int(round(sqrt($tree_chains * $aspect)))) }]
  set band_height [expr { ($y_max - $y_min + 1.0) / $bands }]
  set walk {}
  for { set band 0 } { $band < $bands } { incr band } {
    set members {}
    foreach point $points {
      if { int(([lindex $point 1] - $y_min) / $band_height) == $band } {
        lappend members $point
      }
    }
    if { $band % 2 == 0 } {
      set members [lsort -real -index 0 $members]
    } else {
      set members [lsort -real -decreasing -index 0 $members]
    }
    foreach point $members {
      lappend walk [list [lindex $point 2] $tree]
    }
  }
  lappend order {*}$walk
}

# cut into chains whose lengths differ by one at most
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0) }]
  lappend chains [lrange $order $start [expr { $start + $length - 1 }]]
  incr start $length
}

# A chain that ends on the first stage of a synchronizer would time the
# crossing into the scan output, so such a flop trades places with the
# nearest earlier flop of its tree that is not one.
set first_stage {*sync_stage1*}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chains $chain]
  set last [expr { [llength $members] - 1 }]
  lassign [lindex $members $last] inst tree
  if { ![string match $first_stage [$inst getName]] } {
    continue
  }
  for { set i [expr { $last - 1 }] } { $i >= 0 } { incr i -1 } {
    lassign [lindex $members $i] other other_tree
    if { $other_tree == $tree && ![string match $first_stage [$other getName]] } {
      set members [lreplace $members $i $i [lindex $members $last]]
      set members [lreplace $members $last $last [list $other $other_tree]]
      break
    }
  }
  if { $i < 0 } {
    utl::error FLW 934 "chain $chain can only end on a synchronizer's first stage"
  }
  lset chains $chain $members
}

# wiring
set labels [dict create]
foreach tree [dict keys $trees] {
  dict set labels $tree [tree_label $tree]
}
set scan_mode [[$block findBTerm scan_mode] getNet]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set port_buffers {}
set chain_file [open $::env(LAS_SCAN_CHAIN_FILE) w]
puts $chain_file "# written by the scan stitch of the placement flow; every flop inverts"
puts $chain_file "# (SI to QN), lockup latches do not, and scan_out is the last QN AND scan_mode"
puts $chain_file "# chain position kind instance clock_tree (the ports behind the tree's root)"
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $chain_ports $chain] index in_bterm out_bterm tie_insts
  set in_net [$in_bterm getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $in_bterm connect $in_net
  }
  puts $chain_file "chain $index 0 scan_in [$in_bterm getName] -"

  set previous ""
  set position 1
  foreach member [lindex $chains $chain] {
    lassign $member inst tree
    if { $previous == "" } {
      set source_net $in_net
    } else {
      lassign $previous previous_inst previous_tree
      set source_net [output_net $previous_inst QN]
      if { $tree != $previous_tree } {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$lockups"]
        set latch_net [odb::dbNet_create $block "scan_lockup_${index}_${lockups}_q"]
        [$latch findITerm D] connect $source_net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        lassign [center $previous_inst] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        puts $chain_file "chain $index $position lockup [$latch getName] [dict get $labels $previous_tree]"
        incr position
        incr lockups
        set source_net $latch_net
      }
    }
    [$inst findITerm SI] connect $source_net
    puts $chain_file "chain $index $position flop [string map {\\ {}} [$inst getName]] [dict get $labels $tree]"
    incr position
    set previous $member
  }

  # the tie that held scan_out low gives way to the gated chain end
  set out_net [$out_bterm getNet]
  if { $out_net == "NULL" } {
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $out_bterm connect $out_net
  }
  set driver [net_driver $out_net]
  if { $driver != "NULL" } {
    $driver disconnect
  }
  foreach tie_inst $tie_insts {
    set in_use 0
    foreach iterm [$tie_inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [net_loads [$iterm getNet]] > 0 } {
        set in_use 1
      }
    }
    if { !$in_use } {
      odb::dbInst_destroy $tie_inst
    }
  }
  # The gate drives its port through a buffer of its own, because the port
  # buffering of the flow passes over a net that case analysis holds.
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect [output_net [lindex $previous 0] QN]
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $gated_net
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
  [$port_buffer findITerm A] connect $gated_net
  [$port_buffer findITerm Y] connect $out_net
  lassign [center [lindex $previous 0]] x y
  foreach inst [list $gate $port_buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend port_buffers "scan_out_buffer_$index"
  puts $chain_file "chain $index $position scan_out [$out_bterm getName] -"
}
close $chain_file
set_dont_touch [get_cells $port_buffers]

set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
utl::info FLW 935 "stitched $flop_count flops into $chain_count chains of\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"

source $::env(FLOW_DIR)/common/scan_enable_tree.tcl

# the new gates, latches and buffers on the supplies
source $::env(FLOW_DIR)/common/supplies.tcl
