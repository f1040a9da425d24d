# The tree builder would give the two spine macros a tree of their own,
# clocked well before the registers around them. Their clock pins are taken
# off the clock before the tree is built, and each then gets a buffer of its
# own beside its pin, driven from the same net as the leaf buffer of the
# register tree nearest to it (connect_macro_clocks, after the tree). Hung
# on the leaf itself, the wire to the page-table macro's pin loaded a leaf of
# 52 registers past the clock slew limit.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] == "las_part" } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    utl::error FLW 980 "macro [$inst getName] has no clock"
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 981 "took [llength $::macro_clock_pins] macro clock pins off the tree"

# In shift and capture the top's registers take the first scan phase through the two
# clock muxes, and partition 0 takes it at its scan_clk pin. The tree builder counts
# the partition's own insertion at its pin but not the tree behind a mux, so it put
# nine and fourteen buffers ahead of the muxes' phase inputs: the top's registers came
# 114 ps after partition 0's (517 against 403 ps at SS, run 12), and every input port
# was padded for hold against that longer tree. Taken off the net before the tree is
# built, a mux input left the mux a gate with one clock, which the tree builder copied
# thirty times. So the inputs stay on, and after the tree each gets a buffer of its
# own beside its pin, driven from the net that feeds the buffer at partition 0's pin,
# and the buffers that led to it alone are removed (connect_phase_inputs).
set ::phase_clock_pins {}
set phase_net [$block findNet scan_clk_phase0]
if { $phase_net == "NULL" } {
  utl::error FLW 986 "no net scan_clk_phase0"
}
foreach iterm [$phase_net getITerms] {
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isBlock] } {
    lappend ::phase_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
if { [llength $::phase_clock_pins] != 2 } {
  utl::error FLW 987 "expected the two clock muxes on scan_clk_phase0, found $::phase_clock_pins"
}

# The muxes stand at the spine's centre above the descriptor macro, where the core
# clock arrives from the south pins. The placer does not weigh clock nets, and once
# put the core clock's mux at the west end, so that the tree behind it reached the
# east end 196 ps after the west (run 13).
lassign $::env(LAS_SPINE) spine_bottom spine_top
lassign $::env(LAS_CHANNEL) channel_left channel_right
set offset 0
foreach entry $::phase_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  set x [expr { ($channel_left + $channel_right) / 2.0 - 4.0 + $offset }]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr { $spine_bottom + 12.0 }]]
  set offset [expr { $offset + 3.0 }]
}
detailed_placement

proc connect_phase_inputs {} {
  set block [ord::get_db_block]
  set part_pin [[$block findInst u_part0] findITerm scan_clk]
  set leaf [$part_pin getNet]
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_buffer [$iterm getInst]
    }
  }
  if { $leaf_buffer != "" && [string match BUF* [[$leaf_buffer getMaster] getName]] } {
    set parent [[$leaf_buffer findITerm A] getNet]
    set master [$leaf_buffer getMaster]
  } else {
    # no tree was built for the one pin: the buffers hang on the port's net
    set parent $leaf
    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  }
  foreach entry $::phase_clock_pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm $pin_name]
    set old [$pin getNet]
    $pin disconnect
    lassign [$pin getAvgXY] found x y
    set name "clkbuf_phase_[string map {. _ \\ {} [ _ ] _} $inst_name]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
    utl::info FLW 990 "$inst_name/$pin_name clocked by $name from [$parent getName],\
      the net that feeds partition 0's scan_clk pin"

    # the tree's buffers that drove only this pin
    set removed 0
    while { $old != "NULL" && $old != $parent && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
      set driver [[lindex [$old getITerms] 0] getInst]
      if { ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      incr removed
      set old $next
    }
    utl::info FLW 991 "removed $removed buffers that led to $inst_name/$pin_name"
  }
}

# the net at the root of the tree that a clock net hangs from, through the
# tree's buffers and inverters
proc tree_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc connect_macro_clocks {} {
  set block [ord::get_db_block]
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name root_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y

    # leaves of the macro's own tree, driven by a buffer, that clock registers
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
      if { [$net getSigType] != "CLOCK" || [[tree_root $net] getName] != $root_name } {
        continue
      }
      set driver ""
      set registers 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        } elseif { [$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "CLK"
                   && [string match *DFF* [[[$iterm getInst] getMaster] getName]] } {
          incr registers
        } elseif { [$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "CLK"
                   && [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
          incr registers
        }
      }
      if { $driver == "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]] } {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best == "" } {
      utl::error FLW 982 "no register leaf of the tree for $inst_name"
    }

    # the macro's own buffer, on the leaf buffer's input net
    set leaf_buffer ""
    foreach iterm [$best getITerms] {
      if { [$iterm isOutputSignal] } {
        set leaf_buffer [$iterm getInst]
      }
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set name "clkbuf_macro_[string map {. _ \\ {} [ _ ] _} $inst_name]"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
    utl::info FLW 983 "$inst_name clocked by $name from [$parent getName], beside\
      [$best getName] whose driver is [format %.1f [ord::dbu_to_microns $best_distance]] um from its pin"
  }
  connect_phase_inputs
  source $::env(FLOW_DIR)/common/supplies.tcl
}
