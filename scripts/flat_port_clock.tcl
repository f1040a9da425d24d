# Port budgets at the top's ports count from the mean clock arrival at the top's own
# registers (the plan, "Timing budgets"): the top's constraints name the register for
# them through port_clock, which in the top's own runs, where the partitions are
# timing views without registers, is the register nearest the mean of the top's
# registers. Here the partitions' registers are loaded too, so the same mean is taken
# over the top's registers alone.
proc ::flat_port_clock {clock} {
    if {!$::clock_tree_built} {
        return [list -clock $clock]
    }
    foreach other [all_clocks] {
        if {![get_property $other is_virtual]} {
            set_propagated_clock $other
        }
    }
    set sinks {}
    foreach pin [all_registers -edge_triggered -rise_clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_part*/* $name]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[string match -nocase *inf* "$early $late"]} {
            continue
        }
        lappend sinks [list $name [expr {($early + $late) / 2.0}]]
    }
    if {![llength $sinks]} {
        return [list -clock $clock]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap sink $sinks {
        list [expr {abs([lindex $sink 1] - $mean)}] [lindex $sink 0]
    }]]]
    set chosen [lindex $ranked 0 1]
    set ::flat_port_reference($clock) [list $chosen $mean [llength $sinks]]
    return [list -clock $clock -reference_pin [get_pins $chosen]]
}
