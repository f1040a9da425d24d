# Setup on the extracted wires, before the test modes' hold repair. That
# repair keeps the functional mode's setup but not its margin, and the
# router's changes after it cost a few ps. With 10 ps in hand the repair left
# the read port's conflict check at +11.4 ps, where any rebuild could lose it
# (run 13), so it works down to 25 ps.
repair_timing -setup -setup_margin 25 -verbose
