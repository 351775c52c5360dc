# ==============================================================================
# place_scan.tcl : chains, shared ties and port buffers after global placement
# ==============================================================================

source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] ties.tcl]
scan::stitch [ord::get_db_block] $::env(RESULTS_DIR)/3_3_scan_chains.txt

# The kit's fanout limit of 8 holds for tie nets too
ties::share [ord::get_db_block] 8

# Cells added by the stitch and the ties join the supplies before legalization
global_connect

# Ports are buffered only now, once the scan ports have their chains
buffer_ports
estimate_parasitics -placement
