# Scan flops in place of plain flops
source [file dirname [info script]]/settings.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Plain flop to scan flop of the same drive and threshold
# The kit's plain flops and scan flops share the pin names CLK, D and QN,
# so the swap keeps every connection and adds SE and SI.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}
proc is_flop {master_name} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]
}

# Shared nets
# SI is tied low until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# Swap
set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flop $master_name] || [string match SDF* $master_name] || [string match ICG* $master_name]} {
        continue
    }
    if {$master_name eq $synchroniser_master} {
        lappend kept [$inst getName]
        continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
        lappend refused "[$inst getName] ($master_name)"
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}

global_connect

puts "scan swap: $swapped flops swapped, [llength $kept] synchroniser flops kept: $kept"
if {[llength $refused] > 0} {
    error "flops without a scan twin: [lrange $refused 0 20]"
}
if {[llength $kept] != 2} {
    error "expected the two synchroniser flops, found [llength $kept]"
}

write_db $::env(STAGE_OUT)/$design.odb
write_def $::env(STAGE_OUT)/$design.def
