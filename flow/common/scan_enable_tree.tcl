set block [ord::get_db_block]
set db [ord::get_db]

proc pin_center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# items are {x y payload}; returns groups of at most size items
proc split_groups { items size } {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat \
    [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

# buffers that synthesis put on scan_en give way to the tree
set enable_net [[$block findBTerm scan_en] getNet]
set stale {}
set nets [list $enable_net]
while { $nets != {} } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend stale [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if { $stale != {} } {
  remove_buffers {*}$stale
}
set enable_net [[$block findBTerm scan_en] getNet]

set sinks {}
foreach iterm [$enable_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend sinks [list {*}[pin_center $iterm] $iterm]
  }
}

# The tree is built from the first placement by halving the sinks along the
# longer side until a group is small enough for one buffer: leaves drive up
# to 24 pins, each level above up to 12 buffers. It is kept from the repairs
# of later steps, which would take it apart into chains of inverter pairs.
set level 0
set fanout 24
set buffer_cell BUFx4_ASAP7_75t_R
set tree_cells {}
while { [llength $sinks] > $fanout } {
  set drivers {}
  set group_index 0
  foreach group [split_groups $sinks $fanout] {
    set name "scan_en_tree_${level}_$group_index"
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
      set x [expr { $x + [lindex $sink 0] }]
      set y [expr { $y + [lindex $sink 1] }]
    }
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_cells $name
    set input [$buffer findITerm A]
    $input connect $enable_net
    lappend drivers [list $x $y $input]
    incr group_index
  }
  set sinks $drivers
  incr level
  set fanout 12
  set buffer_cell BUFx8_ASAP7_75t_R
}
foreach name $tree_cells {
  set_dont_touch [list [get_cells $name] [get_nets "${name}_out"]]
}
utl::info FLW 941 "scan_en tree of [llength $tree_cells] buffers in $level levels"
