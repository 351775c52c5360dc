# ==============================================================================
# place_scan.tcl : chain stitching and port buffers after global placement
# ==============================================================================

source [file join [file dirname [info script]] scan.tcl]
scan::stitch [ord::get_db_block] $::env(RESULTS_DIR)/3_3_scan_chains.txt

# Ports are buffered only now, once the scan ports have their chains
buffer_ports
estimate_parasitics -placement
