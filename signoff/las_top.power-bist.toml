# memory-test load: every macro under March C- at once, the heaviest schedule
[power]
mode = "bist"
workload = "test=mbist"
from_ns = "bist_from_ns"
to_ns = "bist_to_ns"
