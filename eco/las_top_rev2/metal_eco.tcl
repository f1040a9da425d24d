# Metal-only ECO, routing session. Reads a routed level from its DEF, makes the
# connections of ECO_MAP (pins of placed cells, spares among them, moved to
# other or new nets), and routes the nets whose pins changed while every other
# net is held: each is made special with its wires as special wires, so that
# neither router sees it as a net to route or to move. No cell is added,
# moved or resized. Writes the DEF of this session (ECO_OUT_DEF), of which
# only the touched nets' routes are used, and their names (ECO_TOUCHED).
#
# ECO_MAP sets eco_connections, a list of {instance pin net}.
# ECO_LAYERS gives the lowest and highest layer for the new routes.
source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

source $::env(ECO_MAP)

# names in the database keep the DEF's escapes of brackets
proc eco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object != "NULL"} {
      return $object
    }
  }
  return "NULL"
}

set touched [dict create]
set created {}
foreach connection $eco_connections {
  lassign $connection inst_name pin_name net_name
  set inst [eco_find Inst $inst_name]
  if {$inst == "NULL"} {
    error "ECO: no instance $inst_name"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    error "ECO: $inst_name is not placed"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm == "NULL"} {
    error "ECO: $inst_name has no pin $pin_name"
  }
  set net [eco_find Net $net_name]
  if {$net == "NULL"} {
    if {![string match rev*_* $net_name]} {
      error "ECO: net $net_name does not exist, and only nets named rev*_* are new"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend created $net_name
  }
  set old [$iterm getNet]
  if {$old != "NULL"} {
    if {[$old getName] eq [$net getName]} {
      error "ECO: $inst_name/$pin_name is already on $net_name"
    }
    if {[$old isSpecial]} {
      error "ECO: $inst_name/$pin_name is on the supply net [$old getName]"
    }
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}
puts "ECO: [llength $eco_connections] connections, [dict size $touched] nets touched, [llength $created] new"

# a touched net must still have one driver and a load
foreach name [dict keys $touched] {
  set net [eco_find Net $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads < 1} {
    error "ECO: net $name has $drivers drivers and $loads loads"
  }
}

# Hold every other net: its wires become special wires of the same shapes.
set held 0
set shapes 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $touched $name]} {
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {[$net isSpecial] || $wire == "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lassign [$shape getViaXY] x y
      if {$via != "NULL"} {
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO: $held nets held with $shapes shapes"

# The global router checks every pin against its layers, the partition's too,
# so it keeps the level's own range and the layers above the ECO's are closed.
lassign $::env(ECO_LAYERS) bottom top
set_routing_layers -signal $bottom-$::env(MAX_ROUTING_LAYER)
set tech [ord::get_db_tech]
set closed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer $top] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    set_global_routing_layer_adjustment [$layer getName] 1.0
    lappend closed [$layer getName]
  }
}
puts "ECO: global routing on $bottom to $top, closed: $closed"
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(ECO_OUT_DEF).drc.rpt -verbose 1

set violations [detailed_route_num_drvs]
puts "ECO: $violations routing violations"
if {$violations != 0} {
  error "ECO: the router left $violations violations"
}

set file [open $::env(ECO_TOUCHED) w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
write_def $::env(ECO_OUT_DEF)
