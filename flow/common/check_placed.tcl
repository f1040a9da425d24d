# Stops on an illegal placement (macros included) or a supply that is not
# connected; constraints are held by the early sign-off run beside it.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set failures 0

# legal placement, macros inside the die and off each other
if {[catch {check_placement -verbose} message]} {
  puts "placement: $message"
  incr failures
}

set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "macro [$inst getName] is not placed inside the die"
    incr failures
  }
}

# every supply pin on its net, and each supply net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[$mterm getName] is not connected"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "grid $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: placement legal, macros inside the die, supplies connected"
