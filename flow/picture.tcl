# Layout picture from a placed or routed DEF
source [file dirname [info script]]/settings.tcl

read_kit_lefs
read_def $::env(PICTURE_DEF)

# Cells, macros and the lower signal wires, without fillers, the grid, the
# upper layers and the notch's routing obstructions
set hidden {Blockages/Routing Nets/Power Nets/Ground Nets/Signal Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
    {Instances/Physical/Fill cell}}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
