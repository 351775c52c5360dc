# ==============================================================================
# views.tcl : the map's views ahead of a report script
# ==============================================================================

# Words by environment: SCRIPT, the script to run, and that script's own
# words. The project's report and fault scripts read the banks' views and
# then the layout. The map's LEF is read right before a DEF, once the
# technology is in, and its Liberty right before a database, once the script
# has defined its corners.
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set map_sram RM_IHPSG13_1P_256x8_c3_bm_bist
set map_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

rename read_def read_layout_def
proc read_def {args} {
  read_lef $::sram_views/lef/$::map_sram.lef
  uplevel 1 [list read_layout_def {*}$args]
}

# The corners that the script defines are noted, and a script without any
# reads the map's slow view
set map_corner_names {}
rename define_corners define_layout_corners
proc define_corners {args} {
  set ::map_corner_names $args
  uplevel 1 [list define_layout_corners {*}$args]
}

rename read_db read_layout_db
proc read_db {args} {
  if {![llength $::map_corner_names]} {
    read_liberty $::sram_views/lib/${::map_sram}_[dict get $::map_corners slow].lib
  }
  foreach name $::map_corner_names {
    read_liberty -corner $name $::sram_views/lib/${::map_sram}_[dict get $::map_corners $name].lib
  }
  uplevel 1 [list read_layout_db {*}$args]
}

source $::env(SCRIPT)
