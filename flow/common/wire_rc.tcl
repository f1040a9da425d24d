source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, over twice what M4 and M5 have,
# and the tree is routed on those. Estimates before routing then saw the tree about
# 40% slower than extraction did, and hold repair padded port paths for a spread of
# the derated latency that never came.
set_wire_rc -clock -layer M5
