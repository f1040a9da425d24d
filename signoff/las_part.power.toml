# functional load: both streams saturated with random data
[power]
workload = "test=workload"
from_ns = "saturated_from_ns"
to_ns = "saturated_to_ns"
