# ==============================================================================
# floorplan_dont_use.tcl : barred cells for the floorplan's repair
# ==============================================================================

# The floorplan step sizes cells before placement without the flow's list of
# barred cells, and would otherwise take flip-flops that have no scan twin
set_dont_use $::env(DONT_USE_CELLS)
