# Spare cells for metal-only fixes, added after global placement in clusters
# at the sites that the level's configuration lists. Each cluster is fixed in
# place before legalization, its inputs are tied to the cluster's tie cells
# and its outputs are left open.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster_width [expr { round($::env(LAS_SPARE_WIDTH) * $dbu / $site_width) * $site_width }]
set cluster_rows $::env(LAS_SPARE_ROWS)

# the cells of one cluster, widest first, so that the rows fill evenly
set ::spare_cells {}
foreach item $::env(LAS_SPARE_MIX) {
  lassign [split $item :] master_name count
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 960 "spare cell $master_name is not in the libraries"
  }
  for { set index 0 } { $index < $count } { incr index } {
    lappend ::spare_cells [list $master $index]
  }
}
set ::spare_cells [lsort -decreasing -command {apply {{a b} {
  expr { [[lindex $a 0] getWidth] - [[lindex $b 0] getWidth] }
}}} $::spare_cells]

# the fixed cells (taps, macros) in each row
set ::blocked [dict create]
foreach inst [$block getInsts] {
  if { [$inst isFixed] } {
    set box [$inst getBBox]
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
      dict lappend ::blocked $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc spare_name { cluster master index } {
  set key [string tolower [regsub {_ASAP7_75t_\w+$} [$master getName] ""]]
  return [format "spare_c%02d_%s_%d" $cluster $key $index]
}

# first free place at or right of x in the row at y for a cell of the width
proc free_x { y x width } {
  set moved 1
  while { $moved } {
    set moved 0
    if { [dict exists $::blocked $y] } {
      foreach span [dict get $::blocked $y] {
        lassign $span left right
        if { $x < $right && $left < $x + $width } {
          set x $right
          set moved 1
        }
      }
    }
  }
  return $x
}

set cluster 0
set placed 0
foreach {site_x site_y} $::env(LAS_SPARE_SITES) {
  set left [expr { round(($site_x * $dbu - $cluster_width / 2.0) / $site_width) * $site_width }]
  set bottom_row [expr { round(($site_y * $dbu - $cluster_rows * $row_height / 2.0) / $row_height) }]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $bottom_row * $row_height && [$box yMin] < ($bottom_row + $cluster_rows) * $row_height
         && [$box xMin] <= $left && $left + $cluster_width <= [$box xMax] } {
      lappend rows $row
    }
  }
  if { [llength $rows] != $cluster_rows } {
    utl::error FLW 961 "spare cluster $cluster at ($site_x, $site_y) um does not lie in $cluster_rows rows"
  }
  set rows [lsort -command {apply {{a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } }}} $rows]

  # fill each row in turn from the left edge of the cluster
  set cursor [dict create]
  foreach row $rows {
    dict set cursor $row $left
  }
  set tie_low [odb::dbNet_create $block [format "spare_c%02d_tielo" $cluster]]
  set tie_high [odb::dbNet_create $block [format "spare_c%02d_tiehi" $cluster]]
  set loads {}
  foreach cell $::spare_cells {
    lassign $cell master index
    set width [$master getWidth]
    set best ""
    foreach row $rows {
      set y [[$row getBBox] yMin]
      set x [free_x $y [dict get $cursor $row] $width]
      if { $x + $width <= $left + $cluster_width && ($best == "" || $x < [lindex $best 1]) } {
        set best [list $row $x]
      }
    }
    if { $best == "" } {
      # no row has room inside the width: take the row that ends first
      foreach row $rows {
        set x [free_x [[$row getBBox] yMin] [dict get $cursor $row] $width]
        if { $best == "" || $x < [lindex $best 1] } {
          set best [list $row $x]
        }
      }
    }
    lassign $best row x
    set y [[$row getBBox] yMin]
    if { $x + $width > [[$row getBBox] xMax] } {
      utl::error FLW 962 "spare cluster $cluster at ($site_x, $site_y) um runs out of its row"
    }
    set inst [odb::dbInst_create $block $master [spare_name $cluster $master $index]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict set cursor $row [expr { $x + $width }]
    dict lappend ::blocked $y [list $x [expr { $x + $width }]]
    incr placed

    # tie cells drive the cluster's nets; every other input takes one of them
    set name [$master getName]
    if { [string match TIELO* $name] } {
      [$inst findITerm L] connect $tie_low
    } elseif { [string match TIEHI* $name] } {
      [$inst findITerm H] connect $tie_high
    } else {
      lappend loads $inst
    }
  }

  # active-low set and reset pins stay inactive, every other input low
  foreach inst $loads {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] != "INPUT" || [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$mterm getName] in {SETN RESETN} } {
        $iterm connect $tie_high
      } else {
        $iterm connect $tie_low
      }
    }
    # a flop under dont_touch stops the clock tree builder
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
  }
  foreach net [list $tie_low $tie_high] {
    if { [llength [$net getITerms]] < 2 } {
      odb::dbNet_destroy $net
    } else {
      $net setDoNotTouch 1
    }
  }
  incr cluster
}

source $::env(FLOW_DIR)/common/supplies.tcl
utl::info FLW 963 "placed $placed spare cells in $cluster clusters"
