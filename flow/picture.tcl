# ==============================================================================
# picture.tcl : layout picture of a DEF
# ==============================================================================

# Words by environment: DEF, PICTURE, optional PICTURE_AREA {x0 y0 x1 y1} in um
# and PICTURE_WIDTH in pixels
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF)

set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
# Rows, tracks and the Metal1 rails would hide the cells at this scale
set options {}
foreach control {Rows/* Tracks/* Layers/Metal1 Layers/Via1} {
  lappend options -display_option [list $control false]
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image {*}$area {*}$options -width $width $::env(PICTURE)
