# ==============================================================================
# report_congestion.tcl : trial global route of the placed layout
# ==============================================================================

# Words by environment: ODB, REPORT. The routes are thrown away; only the
# overflow and the congestion map are kept.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(ODB)
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file join [file dirname [info script]] fastroute.tcl]
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT)
