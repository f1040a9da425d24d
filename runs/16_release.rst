Run 16: release bars from a clean checkout
==========================================

Commit ``589fae3`` was cloned into an empty folder and built with ``make
signoff SIGNOFF_WHOLE_FLAGS=--release``. A first try with ``--record`` as
well was refused at once, since a release compares its figures with the
record that an earlier run wrote (run 15).

The partition's release run passed every check but one::

    ERROR faults       0 of 1 items passed, 1 s
        error bank_enabled_in_shift: the command fails without the fault
    SIGNOFF FAIL las_part (not signed off): 29 passed; failed: faults

The fault's check, the scan shift simulation, reads both levels' netlists,
and in a clean checkout the partition is signed off before the top is
built, so the check could not run on the clean copy either. The fault moved
to the top's configuration (``f4a72b7``), and the same checkout, brought
to that commit, ran ``make signoff SIGNOFF_WHOLE_FLAGS=--release`` again
with its partition build kept (the build's inputs had not changed).

The second run passed the release bars at both levels, with nothing open
and every figure within the record of run 15 (the same numbers: partition
setup +76.5 ps, hold +14.5 ps; top +28.3 ps, +11.6 ps, 265.29 mW)::

    SIGNOFF PASS las_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS las_part-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  faults       4 of 4 items passed, 54 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS las_top: 31 passed; not applicable: frozen, antenna, rebuilt

The layouts were the files of run 15 byte for byte (partition DEF
``064ea9be...``, top DEF ``faea9c84...``). The top's shift load and the
project's own checks followed in the same make call: the shift load's power and
drop passed (0.816%), and every own check passed: scan shift through all
68 chains with no macro enabled and every output at 0 with scan_mode low,
memory test with planted faults, four-state reset on RTL and netlist, flat
timing in every mode and corner (hold +11.9 ps at FF), the views against
flat timing (at most 7.6 ps more slack, 15.2 ps less) and the metrics, 13
of 13 rows. The second make call took 65 minutes 49 seconds of wall time on
15 cores, the partition's flow aside.

The partition's configuration now lists no fault, so its release run
reports the faults check as not applicable; the partition's hazard is
planted and caught from the top's configuration.
