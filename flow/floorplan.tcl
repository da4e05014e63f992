# Floorplan: the L outline, rows, tracks and routing layers
source [file dirname [info script]]/settings.tcl

read_kit_lefs
read_slow_libraries
read_verilog $::env(NETLIST)
link_design $design

# Outline on the row grid
# Every core edge, the notch's inner corner included, falls on a site and
# row boundary, so that macros placed flush with an edge stay on the grid.
foreach lib [[ord::get_db] getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} {
        break
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + [snap [expr {$die_width - 2 * $core_margin}] $site_width]}]
set core_top [expr {$core_bottom + [snap [expr {$die_height - 2 * $core_margin}] $row_height]}]
set core_notch_x [expr {$core_left + [snap [expr {$die_width - $notch_width - 2 * $core_margin}] $site_width]}]
set core_notch_y [expr {$core_bottom + [snap [expr {$die_height - $notch_height - 2 * $core_margin}] $row_height]}]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]
set die_notch_x [expr {$core_notch_x + $core_margin}]
set die_notch_y [expr {$core_notch_y + $core_margin}]

# Six-vertex die and core, counter-clockwise from the origin
set die_polygon [list 0 0 $die_right 0 $die_right $die_notch_y \
    $die_notch_x $die_notch_y $die_notch_x $die_top 0 $die_top]
set core_polygon [list $core_left $core_bottom $core_right $core_bottom \
    $core_right $core_notch_y $core_notch_x $core_notch_y \
    $core_notch_x $core_top $core_left $core_top]
set die_polygon [lmap value $die_polygon {format %.3f $value}]
set core_polygon [lmap value $core_polygon {format %.3f $value}]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
puts "die polygon: $die_polygon"
puts "core polygon: $core_polygon"

# Tracks and layers
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Notch closed to wiring
# The global router's cells straddle the notch's edges and reached up to
# 0.4 um into it in a trial route, so the notch also gets an obstruction on
# every routing layer.
set block [ord::get_db_block]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer \
            [expr {round($die_notch_x * $dbu)}] [expr {round($die_notch_y * $dbu)}] \
            [expr {round($die_right * $dbu)}] [expr {round($die_top * $dbu)}]
    }
}

write_db $::env(STAGE_OUT)/$design.odb
write_def $::env(STAGE_OUT)/$design.def
