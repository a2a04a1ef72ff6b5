# Setup repair against ideal clocks, then the supplies of every added cell
#
# The stage itself only repairs slew and load, which leaves the port-driven
# fanout trees far too slow, so the placed database is repaired for setup here
# and shows the timing that the clock tree starts from.

estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
check_placement -verbose
global_connect
