# Setup on the extracted wires, before the test modes' hold repair. That
# repair keeps the functional mode's setup but not its margin, and the
# router's changes after it cost a few ps, so 10 ps are kept in hand here.
repair_timing -setup -setup_margin 10 -verbose
