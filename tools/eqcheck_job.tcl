# Writes the reference and the job of an eqcheck run into EQCHECK_DIR; make sets the
# environment (tools/tools.mk). eqcheck reads nothing from its own folder and follows no
# link, so the inputs are copied one folder below it.
set design $env(EQCHECK_DESIGN)
if {[file pathtype $env(EQCHECK_DIR)] ne "absolute" || ![file isdirectory $env(EQCHECK_DIR)]} {
    error "EQCHECK_DIR must be an existing folder given by its real path"
}
set inputs [file join $env(EQCHECK_DIR) in]
file mkdir $inputs

file copy $env(EQCHECK_STAGES) $inputs/stages

# reference, without the outputs that are dropped
set command [list $env(GATESYN) ref --top $design -o $inputs/reference.v --findings $inputs/findings.txt]
foreach library $env(EQCHECK_LIBS) {
    lappend command --lib $library
}
foreach box $env(EQCHECK_BLACKBOXES) {
    lappend command --blackbox $box
}
foreach port $env(EQCHECK_REMOVE) {
    lappend command --remove-port $port
}
exec {*}$command {*}$env(EQCHECK_RTL) > $inputs/reference.log 2>@1

# netlist, with the dropped outputs turned into inner wires
set file [open $env(EQCHECK_NETLIST)]
set netlist [read $file]
close $file
foreach port $env(EQCHECK_REMOVE) {
    if {![regsub "(module $design\\s*\\(\[^;\]*?)\\m$port\\M\\s*,?" $netlist {\1} netlist]} {
        error "$port is not a port of $design in $env(EQCHECK_NETLIST)"
    }
    regsub {,(\s*\))} $netlist {\1} netlist
    regsub "\\moutput(\\s*(\\\[\[^\]\]*\\\])?\\s*)$port\\s*;" $netlist "wire\\1$port;" netlist
}
set file [open $inputs/netlist.v w]
puts -nonewline $file $netlist
close $file

set job [open [file join $env(EQCHECK_DIR) job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join [lmap library $env(EQCHECK_LIBS) {string cat ' $library '}] {, }]\]"
puts $job "mode: replace"

# where the RTL leaves a value open, the netlist may take any value there
set file [open $inputs/findings.txt]
set open_values [lsearch -all -inline -regexp [split [read $file] "\n"] {^(x|undriven|full_case|parallel_case) }]
close $file
if {[llength $open_values]} {
    puts "the RTL leaves values open, so an x of the reference may take any value:\n[join $open_values \n]"
    puts $job "golden_x: dont_care"
} else {
    puts $job "golden_x: free"
}
puts $job "coarse_cells: true"
puts $job "hints: \['in/stages'\]"
puts $job "clock: \[[join $env(EQCHECK_CLOCKS) {, }]\]"

# with several clocks the guard against pulses on clocks and crossings cannot hold
if {[llength $env(EQCHECK_CLOCKS)] > 1} {
    puts $job "control_rule: off"
}
if {[llength $env(EQCHECK_HOLD)]} {
    puts $job "constants: \{[join [lmap hold $env(EQCHECK_HOLD) {string map {= {: }} $hold}] {, }]\}"
}
puts $job "threads: $env(EQCHECK_THREADS)"
puts $job "budget_wall_s: $env(EQCHECK_WALL_S)"
puts $job "report_json: report.json"
close $job
