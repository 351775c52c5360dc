# ==============================================================================
# global_route.tcl : the fast grade's steps before global routing
# ==============================================================================

# Sign-off's corner wires for the repair after global routing, then the base
# grade's port diodes
source [file join [file dirname [file normalize [info script]]] corner_rc.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] route_port_diodes.tcl]
