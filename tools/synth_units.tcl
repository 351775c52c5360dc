# ==============================================================================
# synth_units.tcl : gatesyn synthesis of sfsched with its units kept
# ==============================================================================

# Words: netlist reports_dir sdc file_list top_rtl
lassign $argv netlist reports sdc file_list top_rtl

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro RM_IHPSG13_1P_256x32_c2_bm_bist
file mkdir $reports

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The cell choice of tools/synth.tcl, so that the counts match the netlist
# that the layout starts from
set dont_use {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dll* sg13g2_dlh*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp
}

set_thread_count $::env(NUM_CORES)

read_liberty -dont_use $dont_use \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram/lib/${macro}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$macro.lef
flow_source $platform/setRC.tcl

set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set files [split [string trim [read [set list [open $file_list]]]] \n]
close $list
read_rtl -top sfsched -ignore_assertions {*}$files
set_flatten_separator .

# Every module is kept but optimized across its borders, as the flat build
# is, and its cells are then grouped back into it
set_keep_hierarchy -all -across

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

read_sdc -read_dir [file dirname $sdc] -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize

report_cell_usage > $reports/units_stat.txt
report_cell_usage -flat > $reports/units_stat_flat.txt
report_results > $reports/units_results.txt
write_netlist -flat -paths $netlist

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# The module of each instance in the top level's text
set file [open $top_rtl]
set module_of {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s+(\w+)\s+(?:#\(.*\)\s+)?(u_\w+)\s*\($} $line -> module instance]} {
    dict set module_of $instance $module
  }
}
close $file

proc cell_class {master} {
  foreach {pattern class} {
    {^sg13g2_(s?df|dl[hl])}        flops
    {^sg13g2_inv_}                 inverters
    {^sg13g2_x(n?or)}              xor
    {^sg13g2_n(and|or)}            nand_nor
    {^sg13g2_(and|or)}             and_or
    {^sg13g2_[ao][0-9]+}           aoi_oai
    {^sg13g2_mux}                  muxes
    {^RM_}                         macros
  } {
    if {[regexp $pattern $master]} {
      return $class
    }
  }
  return other
}
set classes {inverters nand_nor and_or aoi_oai muxes xor flops other}

# Cells by the unit whose path they carry; the top level's own cells are
# the port buffers, ties and glue
set file [open $netlist]
set units {}
array set count {}
foreach line [split [read $file] \n] {
  if {![regexp {^\s+((?:sg13g2_|RM_)\w+)\s+\\?(\S+)\s+\($} $line -> master name]} continue
  set instance [lindex [split $name .] 0]
  if {![dict exists $module_of $instance]} {
    set instance sfsched
    set unit sfsched
  } else {
    set unit [dict get $module_of $instance]
  }
  dict set units $unit $instance 1
  incr count($unit,[cell_class $master])
}
close $file

proc figure {unit class} {
  expr {[info exists ::count($unit,$class)] ? $::count($unit,$class) : 0}
}

set report [open $reports/units.txt w]
puts $report [format "%-18s %9s %9s %9s %9s" Module Instances Cells Flops Macros]
set sum {cells 0 flops 0 macros 0}
foreach unit [dict keys $units] {
  set cells 0
  foreach class $classes {
    incr cells [figure $unit $class]
  }
  set flops [figure $unit flops]
  set macros [figure $unit macros]
  puts $report [format "%-18s %9d %9d %9d %9d" $unit [dict size [dict get $units $unit]] $cells $flops $macros]
  dict incr sum cells $cells
  dict incr sum flops $flops
  dict incr sum macros $macros
}
puts $report [format "%-18s %9s %9d %9d %9d" Total "" {*}[dict values $sum]]
close $report

set report [open $reports/unit_mix.txt w]
puts $report [format "%-18s[string repeat { %9s} [llength $classes]]" Module {*}$classes]
foreach unit [dict keys $units] {
  set row [lmap class $classes {figure $unit $class}]
  puts $report [format "%-18s[string repeat { %9d} [llength $classes]]" $unit {*}$row]
}
close $report
