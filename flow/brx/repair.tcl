# ----------------------------------------------------------------------------
# repair.tcl : brx repair on extracted wires and a new route, route.odb to
# repair.odb
# ----------------------------------------------------------------------------

# The ECO stage's script, run on the route with every net routed again
set eco_input  route
set eco_output repair
set reroute    1
source [file join [file dirname [info script]] eco.tcl]
