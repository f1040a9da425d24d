# shift load: all four phases shifting random fill through every chain
[power]
mode = "shift"
workload = "test=reset_reg"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
