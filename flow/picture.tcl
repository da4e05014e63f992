# Layout picture from the placed DEF
source [file dirname [info script]]/settings.tcl

read_kit_lefs
read_def $::env(PICTURE_DEF)

# Cells and macros only, without the grid, the pins' wiring layers and the
# notch's routing obstructions
set hidden {Blockages/Routing Nets/Power Nets/Ground Nets/Signal Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
