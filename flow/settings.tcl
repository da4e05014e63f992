# fife_mf layout settings, by stage

set design fife_mf
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set site asap7sc7p5t
set vt_flavours {R L SL}
set macro_masters {fakeram7_2048x39 fakeram_256x128 fakeram7_64x256}

proc read_kit_lefs {} {
    global lef_dir vt_flavours macro_masters
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $lef_dir/$macro.lef
    }
}

# Slow corner libraries, cells first because the first sets the units
proc read_slow_libraries {} {
    global lib_dir macro_masters
    foreach vt {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
}

# Both corners, from the clock tree on
# The SRAMs have a typical view only, which serves both corners and takes
# the wider derate of the SDC.
set corner_tags {slow SS fast FF}

proc read_corner_libraries {} {
    global lib_dir macro_masters corner_tags
    define_corners {*}[dict keys $corner_tags]
    dict for {corner tag} $corner_tags {
        foreach vt {RVT LVT SLVT} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

# Floorplan
# The L is a box with its north-east corner cut away for the parser. Sizes
# are snapped to the site and row grid in floorplan.tcl.
# The region below the chain strips places at about 34%, under the 46% it
# was sized for, yet the crossbar already sets the limit. With the south leg
# 30 um shorter the region stayed at 34%, because logic moved up into the
# west leg, while global routing went from 0.1% to 1.1% of the die over
# capacity and the worst slack after it from +70 to -28 ps.
set die_width 330
set die_height 300
set notch_width 165
set notch_height 200
# The core margin is a whole number of sites and rows (40 x 0.054, 8 x 0.27).
set core_margin 2.16
set signal_layers M2-M7
set clock_layers M4-M7

# Macros
set macro_halo 2.0
set chain_channel 25.0
set head_channel 20.0
set window_pin_channel 12.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
# The router counts the notch as one wide obstruction, and an M5 pin whose
# end touches it breaks the end-of-line spacing, a marker that no wire mends.
# Wide metal on M5 wants 72 nm, so notch pins stop two M5 pitches short of
# the edge.
set notch_pin_setback 0.096

# Power
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_grid_halo 0.5
set rail_pitch 0.54
set strap_pitch 5.4
set mesh_pitch 21.6
set mesh_width 1.6

# Placement
set place_density 0.55
set age_order_buffer BUFx4_ASAP7_75t_R
set age_register_master SDFHx4_ASAP7_75t_R
set skip_buffer BUFx12f_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* DFFLQ* DHL* DLL* SDFL* ICG* DFFASRHQN*}
set setup_margin 0.0

# Scan
set scan_chains 8
set scan_master SDFHx1_ASAP7_75t_R
set synchroniser_master DFFHQNx2_ASAP7_75t_R

# Spares
set spare_reach 20.0
set spare_share_min 0.02

# Clock tree
set port_buffer BUFx4_ASAP7_75t_R

# The tree is estimated on M5, where most of its length will run, rather
# than on the platform's average clock wire, which is nearly three times as
# resistive. Its cells are LVT: SLVT would save about 40 ps of insertion but
# leak several times more on the busiest nets and eat into the SLVT share.
# Only a few buffers at the ends of the routed spread change flavour, in the
# route stage (vt_rounds below).
set clock_estimate_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
# BUFx4 is left out: its leaves drove the clock gates with 80 ps edges,
# and the gated branches then came 30 ps later after routing than the tree
# builder had estimated. Without it, and with the builder's limit at 30 ps
# (of which it keeps most back for routing), routed register skew fell from
# 57 to 38 ps at the slow corner.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
# The clock check holds routed register skew to this, and the four chain
# SRAMs to the chain loop's clock spread. We aim at 40 ps at the slow
# corner; routed layouts of one netlist gave 35 to 44 ps, as placement moved
# a few gated branches and spare flops to the ends of the spread.
set register_skew_limit 45
set chain_spread_limit 15.0
set leaf_rounds 12

# An SRAM within this much of the clock check's window edge after routing is
# treated as outside it, since the route_eco stage moved SRAM clocks by up to
# 0.7 ps.
set macro_window_guard 1.5
set leaf_fast_spread 40

# After detailed routing, clock buffers at the ends of the register spread
# may take another threshold flavour of the same footprint, in up to
# vt_rounds rounds (route stage). A few are enough: in r11 the latest
# registers hung on four or five leaves.
set vt_rounds 16
set vt_flavours {R L SL}

# Rising clock arrival at a pin, midway between early and late
proc rise_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin] in $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Nets of the free tree
# The tree names its nets after their root, and a net is traced back through
# buffers to the root that the macros were taken off.
proc on_free_tree {net root} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[$net getName] eq $root} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set cts_hold_margin 0

# Setup repair after the tree aims well past zero, since its slack after
# routing scattered from +82 to +98 ps at a margin of 0 to 60 ps. At 120 ps
# the routed slack held above +150 ps.
set late_setup_margin 120

# Hold repair may use the kit's delay cells, which the don't-use pattern
# *xp* bars elsewhere. They give several times the delay of a BUFx2 in less
# area, but drive weakly: a second repair of slew and load follows hold
# repair, after a delay cell had been left driving two SRAM pins with a
# 442 ps edge.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
# Most of the overflow of a stock route lay on M6 over the inner window
# banks, where the outer banks' buses must cross. Over a macro there are no
# pins to reach, so the capacity that the stock adjustment keeps back for pin
# access is given back on M6 and M7. M2 to M5 keep the stock share.
set lower_layer_adjustment 0.25
set upper_layer_adjustment 0.05
# Hold repair pads only the ends that miss its margin. Global routes read
# some SRAM inputs up to 10 ps longer than extraction does, and the hold ECO
# below takes those.
set route_hold_margin 5

# Hold ECO on the routed database
# Sign-off has read up to 4.3 ps less hold slack than the router's extraction,
# at an SRAM input behind the route_eco stage's clock changes, so ends under
# 8 ps are padded. The delay cells' fast-corner delays are those of the kit's
# tables at a light load. A cell is added only where slow-corner setup slack
# exceeds eco_hold_setup_room, about three times the largest cell's slow
# delay.
set eco_hold_slack 8
set eco_hold_cells {HB1xp67_ASAP7_75t_R 13 HB2xp67_ASAP7_75t_R 20 HB3xp67_ASAP7_75t_R 27 HB4xp67_ASAP7_75t_R 35}
set eco_hold_setup_room 150

# Final
# Plain fillers only, in every threshold flavour, since a gap takes the
# implant of its neighbours. Decap cells placed after routing can break
# spacing to the wires already there.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
