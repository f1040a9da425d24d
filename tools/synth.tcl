# gatesyn script; make sets the environment (tools/tools.mk)
set design $::env(SYNTH_DESIGN)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# the platform's list, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $platform/setRC.tcl

# registers keep their names and polarity, so the sign-off RTL check and eqcheck pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(SYNTH_RTL)
link_design $design

# an always-enabled clock gate would otherwise be taken out
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Sign-off counts port budgets from the registers' mean clock arrival, so synthesis takes
# the clocks as ideal rather than adding an estimated tree to every port path.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages
write_netlist $out/$design.v

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt

# cells by threshold voltage, from the name's suffix
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}
set report [open $out/threshold.txt w]
dict for {vt count} $counts {
    puts $report "$vt $count"
}
close $report

# The flow reads one file from its own folder, so the SDC goes out with every file that
# it sources below constraints/ written in place.
proc inline {path} {
    set text {}
    set folders [dict create]
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set (\w+) \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name below]} {
            dict set folders $name [file join [file dirname $path] $below]
        } elseif {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> below]} {
            append text [inline [file join [file dirname $path] $below]]
        } elseif {[regexp {^source \$(\w+)/(\S+)$} $line -> name below] && [dict exists $folders $name]} {
            append text [inline [file join [dict get $folders $name] $below]]
        } else {
            append text $line "\n"
        }
    }
    close $file
    return $text
}
set sdc [open $out/$design.sdc w]
puts -nonewline $sdc [inline $::env(SYNTH_SDC)]
close $sdc
