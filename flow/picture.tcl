# ==============================================================================
# picture.tcl : layout picture of a stage from its DEF
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_kit_lefs
if {[info exists ::env(TILE_VIEWS)]} {
  read_tile_lefs
}
read_def $::env(PICTURE_DEF)

# Cells and tiles only: the mesh and two thousand pin markers would hide them.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8 {Misc/Instances/Names} {Shape Types/Pins} {Shape Types/Pin Names}} {
  lappend options -display_option [list $control false]
}

save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
