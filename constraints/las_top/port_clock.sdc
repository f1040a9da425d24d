# The clock reference of the top's port budgets (the plan, "Timing budgets"): the
# register nearest the mean clock arrival at the top's own registers, which hold every
# port next to its pins. In the top's own runs the partitions are timing views with no
# registers, and the sign-off helper's at_mean_arrival takes that mean. A session that
# loads the partitions' registers as well (flat timing) defines flat_port_clock, which
# takes the same mean over the top's registers alone.
proc port_clock {clock} {
    if {[info commands ::flat_port_clock] ne ""} {
        return [::flat_port_clock $clock]
    }
    return [at_mean_arrival $clock]
}
