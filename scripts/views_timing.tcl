# Slack at each partition pin, with the partitions as their timing views or
# flat, to compare the views with the netlist they model. One session a mode,
# corner and kind (VIEWS_KIND views or flat).

set kind $::env(VIEWS_KIND)
set stream [open $::env(VIEWS_OUT) w]

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
if {$kind eq "flat"} {
    read_verilog $::env(VIEWS_PART_NETLIST)
}
read_verilog $::env(VIEWS_TOP_NETLIST)
link_design las_top

read_spef $::env(VIEWS_TOP_SPEF)
if {$kind eq "flat"} {
    foreach copy {u_part0 u_part1 u_part2 u_part3} {
        read_spef -path $copy $::env(VIEWS_PART_SPEF)
    }
    # the same port references as the top's own runs (flat_timing.tcl)
    source [file join [file dirname [info script]] flat_port_clock.tcl]
}

set ::clock_tree_built 1
source $::env(VIEWS_SDC)
if {$kind eq "flat"} {
    source $::env(VIEWS_PART_DERATES)
}
set_propagated_clock [all_clocks]

# worst slack of the paths through each data pin of the partitions: at the view's
# own pin, or flat at the cells inside that the pin's net reaches
proc pin_slack {pin side} {
    global kind
    if {$kind eq "views"} {
        return [get_property $pin slack_$side]
    }
    set net [get_nets -quiet [get_full_name $pin]]
    if {$net eq ""} {
        return unread
    }
    set direction [get_property $pin direction]
    set worst INF
    foreach leaf [get_pins -quiet -of_objects $net] {
        if {![string match u_part*/* [get_full_name $leaf]] || [get_property [get_cells -of_objects $leaf] is_hierarchical]} {
            continue
        }
        set leaf_direction [get_property $leaf direction]
        if {($direction eq "input" && $leaf_direction ne "input") || ($direction eq "output" && $leaf_direction ne "output")} {
            continue
        }
        set slack [get_property $leaf slack_$side]
        if {$worst eq "INF" || ($slack ne "INF" && $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

foreach copy {u_part0 u_part1 u_part2 u_part3} {
    foreach pin [get_pins $copy/*] {
        set name [get_full_name $pin]
        if {[regexp {/(core_clk|scan_clk|VDD|VSS)$} $name]} {
            continue
        }
        puts $stream "$name\t[get_property $pin direction]\t[pin_slack $pin max]\t[pin_slack $pin min]"
    }
}
close $stream
puts "views_timing $kind done"
