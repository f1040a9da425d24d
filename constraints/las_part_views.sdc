set partition [file join [file dirname [info script]] las_part]

# Constraints of the partition's timing views. Both clocks are live and no port is
# held, so that the views carry the arcs of every mode: the top's own case analysis
# then picks those of the mode that it times. The ports have no driving cell, because
# the views would count it into every arc.
source /opt/signoff/sdc.tcl
source $partition/core_clock.sdc
source $partition/scan_clock.sdc
source $partition/derates.sdc
