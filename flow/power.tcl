# Taps and power grid
source [file dirname [info script]]/settings.tcl

read_db $::env(STAGE_IN)

# Taps
# Rows are cut a halo's width around every macro, and a tap sits at each
# row end, so that the short rows in the channels keep their taps.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The block's supply pins are the M9 straps, 1.6 um wide on a 21.6 um pitch,
# VSS first at x 6.76 um and VDD 10.8 um to its east. The engine's grid lands
# on every second strap of each net, where it crosses the M8 strap of the
# same net. Those crossings are the feed points of the drop analysis, VDD at
# (17.56 + 43.2 i, 17.56 + 43.2 j) and VSS at (6.76 + 43.2 i, 6.76 + 43.2 j)
# inside the L. Fed at all of them (36 and 40 points), the placed design
# with the specification's macro power stayed under 3% of drop except at the
# clock mux, which drives the unbuffered clock until the tree is built. Fed
# at nine points, it dropped 14%, so the sign-off sources must be this dense.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
# M6 runs at twice the M5 pitch. At equal pitches its straps took a fifth of
# the M6 tracks, and the trial global route overflowed on M6 where the outer
# window banks' buses cross the inner banks (4475 tracks, against 2206 with
# the wider pitch).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {2 * $strap_pitch}] -offset 0.513

# Mesh
# M7 carries a narrow strap beside each M9 strap only to land the vias
# between M6 and M8, which run in the same direction.
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$mesh_pitch / 2 - 0.544}] \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4 - $mesh_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4 - $mesh_width / 2}]

# Vias
# pdngen's default cut arrays between M6 and M7 and between M8 and M9 are
# closer than the kit's rules allow, so both connections get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The SRAMs have horizontal M4 supply pins over their whole width. M5 straps
# over each macro pick them up and join the core's M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The kit gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)/$design.odb
write_def $::env(STAGE_OUT)/$design.def
