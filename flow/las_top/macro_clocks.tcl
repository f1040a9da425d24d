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
  source $::env(FLOW_DIR)/common/supplies.tcl
}
