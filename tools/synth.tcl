# ==============================================================================
# synth.tcl : gatesyn synthesis of sfsched
# ==============================================================================

# Words: netlist stages_dir reports_dir sdc file_list
lassign $argv netlist stages reports sdc file_list

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros RM_IHPSG13_1P_256x32_c2_bm_bist
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
  set macros $::env(SYNTH_MACROS)
}
file mkdir $stages $reports

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Only sg13g2_dfrbpq_1 is left as a flip-flop, so that the scan swap after
# the floorplan replaces one master with sg13g2_sdfrbpq_1 everywhere. The
# clock gate stays barred for new use; the wrapper's instance is kept.
set dont_use {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dll* sg13g2_dlh*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp
}

set_thread_count $::env(NUM_CORES)

# The macros' Liberty comes last, since the first file sets the units
read_liberty -dont_use $dont_use \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  {*}[lmap macro $macros { file join $sram lib ${macro}_slow_1p08V_125C.lib }]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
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

# Registers keep their names and polarity, so that sign-off's register
# comparison and the equivalence check pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

read_sdc -read_dir [file dirname $sdc] -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $stages

report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_results > $reports/synth_results.txt
write_netlist $netlist
