# ============================================================================
# image.tcl
# Picture of a stage's DEF
# ============================================================================

source $::env(FLOW_VARS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Only the layers asked for, so that cells and macros stay readable
set options [list -display_option {Layers/* false}]
foreach layer $::env(FLOW_IMAGE_LAYERS) {
  lappend options -display_option [list Layers/$layer true]
}
if { !$::env(FLOW_IMAGE_GRID) } {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
lappend options -display_option [list "Misc/Scale bar" true]

save_image -width 2400 {*}$options $::env(FLOW_IMAGE)
