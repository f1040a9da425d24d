# memory test is selected by a register of the top, not by a pin, so its timing is that of
# the functional mode
source [file join [file dirname [info script]] las_part_func.sdc]
