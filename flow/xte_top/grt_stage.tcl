# GLOBAL ROUTE STAGE
# The routing capacity of every global route, and the stage's own repair
# margin.
source [file join [file dirname [info script]] grt_setup.tcl]

# HOLD MARGIN AT GLOBAL ROUTE
# Repair after global route aims this far above zero for hold. On R13 the
# worst hold slack fell from the 10 ps margin at global route to -12.74 ps
# on the route's extraction, a loss of 22.7 ps, and sign-off then missed hold
# at FF. The margin after the tree stays at the flow's 10 ps, since the
# estimate there is further from the route and its buffers are sized again
# here.
set ::env(HOLD_SLACK_MARGIN) 30
