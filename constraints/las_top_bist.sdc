# memory test is selected by a TAP register, not by a pin, so its timing is that of the
# functional mode
source [file join [file dirname [info script]] las_top_func.sdc]
