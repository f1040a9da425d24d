# Paths and clock arrivals of a flat session by class, to read what sets the margins.
# Sourced by flat_timing.tcl after its checks; it reports and judges nothing.
#
# A point's level is "partition" inside u_part0 to u_part3, a port, or the top's
# unit (the first one or two parts of its name, such as u_read_port.u_combine).
# A class is the level of its start and of its end.

namespace eval ::classes {}

proc ::classes::level {name type} {
    if {$type in {input output}} {
        foreach prefix {rd_ wr_ reg_ scan_in scan_out jtag_} {
            if {[string match $prefix* $name]} {
                return "$type port $prefix*"
            }
        }
        return "$type port $name"
    }
    if {[regexp {^u_part\d/} $name]} {
        return partition
    }
    set parts [split [lindex [split $name /] 0] .]
    if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
        return [join [lrange $parts 0 1] .]
    }
    if {[llength $parts] > 1} {
        return [lindex $parts 0]
    }
    return top
}

# {class {count worst names}} of the endpoints within limit of failing, side max or min
proc ::classes::paths {side limit} {
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 50000 \
        -endpoint_path_count 1 -slack_max $limit -format summary]
    set found {}
    set unread 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?[\d.]+)\s*$} $line -> start stype end etype slack]} {
            set line [string trim $line]
            if {$line ne "" && ![string match Startpoint* $line] && ![string match ---* $line]} {
                incr unread
            }
            continue
        }
        set class "[level $start $stype] -> [level $end $etype]"
        if {![dict exists $found $class]} {
            dict set found $class [list 0 $slack {}]
        }
        lassign [dict get $found $class] count worst names
        incr count
        if {$slack < $worst} {
            set worst $slack
        }
        if {[llength $names] < 3} {
            lappend names "$start -> $end $slack"
        }
        dict set found $class [list $count $worst $names]
    }
    return [list $found $unread]
}

# (min, mean, max) of the registers' clock arrivals (midway between early and late) by group
proc ::classes::arrivals {clock} {
    set groups {}
    foreach pin [all_registers -edge_triggered -rise_clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        set kind [expr {[get_property $cell is_macro] ? "macros" : "registers"}]
        if {[regexp {^(u_part\d)/} $name -> copy]} {
            set group "$copy $kind"
        } else {
            set group "top $kind"
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[string match -nocase *inf* "$early $late"]} {
            # the clock stops ahead of this register in this mode
            continue
        }
        dict lappend groups $group [expr {($early + $late) / 2.0}]
    }
    return $groups
}

# start and end of a hold buffer's chain: back and forward through buffers and delay cells
proc ::classes::chain_end {pin direction} {
    for {set step 0} {$step < 64} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return [list unconnected none]
        }
        if {$direction eq "back"} {
            set next [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {$next eq ""} {
                set port [get_ports -quiet -of_objects $net]
                return [list [get_full_name [lindex $port 0]] input]
            }
        } else {
            set next [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $next] != 1} {
                if {[llength $next] == 0} {
                    set port [get_ports -quiet -of_objects $net]
                    return [list [get_full_name [lindex $port 0]] output]
                }
                return [list [get_full_name [lindex $next 0]] fanout]
            }
        }
        set cell [get_cells -of_objects [lindex $next 0]]
        set ref [get_property $cell ref_name]
        if {![regexp {^(BUF|HB)} $ref]} {
            return [list [get_full_name [lindex $next 0]] $ref]
        }
        if {$direction eq "back"} {
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        } else {
            set pin [get_pins -of_objects $cell -filter "direction == output"]
        }
    }
    return [list [get_full_name $pin] long]
}

proc timing_classes {file} {
    set stream [open $file w]
    set limit [sta::time_sta_ui 100e-12]
    puts $stream "# flat session by class; times in [expr {$limit == 100 ? "ps" : "the session's unit"}]"
    puts $stream "\n## clock arrivals at edge-triggered registers and macros (midway between early and late)"
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        dict for {group times} [::classes::arrivals $clock] {
            set sorted [lsort -real $times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $stream [format "%-16s %-20s %6d  min %7.1f  mean %7.1f  max %7.1f" $clock $group \
                [llength $times] [lindex $sorted 0] $mean [lindex $sorted end]]
        }
    }
    foreach side {max min} {
        lassign [::classes::paths $side $limit] found unread
        puts $stream "\n## [expr {$side eq "max" ? "setup" : "hold"}]: endpoints within $limit of failing, by class"
        if {$unread} {
            puts $stream "unread lines: $unread"
        }
        set rows [lmap {class entry} $found {list $class {*}$entry}]
        foreach row [lsort -real -index 2 $rows] {
            lassign $row class count worst names
            puts $stream [format "%-60s %6d  worst %7.1f" $class $count $worst]
            foreach name $names {
                puts $stream "    $name"
            }
        }
    }
    puts $stream "\n## hold buffers of the top by the chain's start and end"
    set chains {}
    foreach cell [get_cells -quiet hold*] {
        set in [get_pins -of_objects $cell -filter "direction == input"]
        set out [get_pins -of_objects $cell -filter "direction == output"]
        lassign [::classes::chain_end $in back] start stype
        lassign [::classes::chain_end $out forward] end etype
        set stype [expr {$stype eq "input" ? "input" : "cell"}]
        set etype [expr {$etype eq "output" ? "output" : "cell"}]
        dict incr chains "[::classes::level $start $stype] -> [::classes::level $end $etype]"
    }
    foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $chains] {
        puts $stream [format "%-60s %6d" $class $count]
    }
    close $stream
}

