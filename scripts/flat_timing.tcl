set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set summary [open [file join $out summary.txt] w]

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# the partition's netlist first, so that the top links its four copies to it
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design las_top

# each level's parasitics onto its own instances
read_spef $::env(FLAT_TOP_SPEF)
foreach copy {u_part0 u_part1 u_part2 u_part3} {
    read_spef -path $copy $::env(FLAT_PART_SPEF)
}

source [file join [file dirname [info script]] flat_port_clock.tcl]

# constraints of the mode
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
source $::env(FLAT_SDC)

# The top's constraints derate only its own macros; the partition's file adds the
# banks' typical-only derate, since flat timing sees the banks as well.
source $::env(FLAT_PART_DERATES)

if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    source $::env(FLAT_EXTRA_SDC)
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# reports
proc figure {command pattern} {
    with_output_to_variable text $command
    if {![regexp $pattern $text -> value]} {
        return unreadable
    }
    return $value
}

foreach {check side} {setup max hold min} {
    set worst [figure [list report_worst_slack -$side -digits 1] {worst slack \S+ (-?[\d.]+|INF)}]
    set total [figure [list report_tns -$side -digits 1] {tns \S+ (-?[\d.]+)}]
    with_output_to_variable ends [list report_checks -path_delay $side -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1 -format end]
    set failing [regexp -all -line {\(VIOLATED\)$} $ends]
    puts $summary "$mode $corner $check worst $worst total $total failing $failing"
    report_checks -path_delay $side -group_path_count 10 -format end > [file join $out $check.end.rpt]
    report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance} -digits 1 > [file join $out $check.paths.rpt]
}

# Every loaded net must carry parasitics, or a level's file was not read onto it.
# Tie cells and drivers without loads are listed but carry no timing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set stream [open [file join $out annotation.rpt] w]
puts $stream $annotation
set kind none
set loaded 0
set partial 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[string match "Found * partially*" $name]} {
        set kind partial
        continue
    } elseif {[string match "Found *" $name]} {
        set kind unannotated
        continue
    } elseif {$name eq "" || $kind eq "none"} {
        continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
        set tie 0
    } else {
        set tie [string match TIE* [get_property [get_cells -of_objects $object] ref_name]]
    }
    set loads {}
    if {$object ne ""} {
        set net [get_nets -quiet -of_objects $object]
        if {$net ne ""} {
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
    }
    if {$object eq "" || (!$tie && [llength $loads] > 0)} {
        puts $stream "loaded $kind: $name"
        if {$kind eq "unannotated"} {
            incr loaded
        } else {
            incr partial
        }
    }
}
close $stream
puts $summary "$mode $corner annotation loaded_unannotated $loaded loaded_partial $partial"

with_output_to_variable skew {report_clock_skew -digits 1}
with_output_to_variable latency {report_clock_latency -digits 1}
set stream [open [file join $out clocks.rpt] w]
puts $stream $skew
puts $stream $latency
close $stream

# the port references taken, the clock arrivals by level and the paths by class
set stream [open [file join $out references.rpt] w]
foreach clock [lsort [array names ::flat_port_reference]] {
    lassign $::flat_port_reference($clock) pin mean count
    puts $stream "$clock: mean arrival [format %.1f $mean] over $count registers of the top, reference $pin"
}
close $stream
source [file join [file dirname [info script]] timing_classes.tcl]
timing_classes [file join $out classes.rpt]

puts $summary "$mode $corner done"
close $summary
