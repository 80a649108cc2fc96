source [file join [file dirname [info script]] load.tcl]
load_stage $flow_out/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7

# M6 straps beside the SRAMs
# The core's M5 straps stop at the SRAM halo, so the rails between a halo edge and the first M6 strap beyond it
# are fed from that side only. Where a net's first strap lies more than half a pitch from the edge, an extra strap
# of that net is placed 1.2 um outside the halo, or midway to its regular strap where the other net's lies there. Run 015 dropped 3.03% on VSS in the 8.7 um strip above the
# north SRAMs, where the VSS strap lay on their top edge.
set core_bottom [expr {[$core yMin] / double($dbu)}]
set m6_pitch 10.8
set m6_first {VSS 2.7 VDD 8.1}
set sram_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend sram_edges [list down [expr {[$box yMin] / double($dbu) - $sram_halo}]]
    lappend sram_edges [list up [expr {[$box yMax] / double($dbu) + $sram_halo}]]
}
set extra_straps {}
foreach edge [lsort -unique $sram_edges] {
    lassign $edge direction edge_y
    set sign [expr {$direction eq "up" ? 1 : -1}]
    set nearest {}
    dict for {net first} $m6_first {
        set distance Inf
        for {set y [expr {$core_bottom + $first}]} {$y < $core_bottom + [lindex $frozen_core 1]} {set y [expr {$y + $m6_pitch}]} {
            set beyond [expr {$sign * ($y - $edge_y)}]
            if {$beyond > 0.144 && $beyond < $distance} { set distance $beyond }
        }
        dict set nearest $net $distance
    }
    dict for {net distance} $nearest {
        if {$distance <= $m6_pitch / 2} continue
        # clear of the other net's strap, else midway between the two
        set other [dict get $nearest [expr {$net eq "VDD" ? "VSS" : "VDD"}]]
        set beyond 1.2
        if {abs($other - $beyond) < 1.5} { set beyond [expr {($other + $distance) / 2}] }
        lappend extra_straps [list $net [expr {$edge_y + $sign * $beyond - $core_bottom}]]
    }
}
foreach strap [lsort -unique $extra_straps] {
    lassign $strap net offset
    puts [format "pdn: extra M6 %s strap at %.3f um" $net [expr {$core_bottom + $offset}]]
    add_pdn_stripe -grid core -layer M6 -width 0.288 -offset $offset -pitch $m6_pitch -number_of_straps 1 -nets $net
}

# M7 straps across the M6 and M8 straps
# Stacking M8 straight on M6 left a continuous M7 bar in every via stack (360 um long, 0.288 um tall), which
# breaks the deck's 640 nm maximum horizontal width of M7 (M7.W.2) and left M7 to signals only between the bars,
# so vertical M7 straps carry the stack instead. 0.288 um is an odd multiple of M7's 32 nm minimum (M7.W.3).
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7

# mesh, each M8 strap centred on an M6 strap of its net
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

# M9 straps are the supply pins: under each bump column a group of four 1.8 um straps, 4.2 um apart, spanning
# 14.4 um of the 16 um pad, the nets alternating every 25 um. The deck allows M9 no wider than 2 um (M9.W.5), so
# one 16 um strap cannot stand under a pad. pdngen drops a strap that stands 2 um or less from another of its
# layer, although the deck wants only 1 um (M9.S.8): in trials on this floorplan, straps 1.0 to 2.0 um apart
# came out as every other one, and 2.4 um apart came out whole.
set m9_pad 16.0
set m9_width 1.8
set m9_step 4.2
set m9_count 4
set straps [expr {int(($core_width - $m9_pad) / 25) + 1}]
set m9_offset [expr {($core_width - ($straps - 1) * 25) / 2}]
set m9_inset [expr {($m9_pad - ($m9_count - 1) * $m9_step - $m9_width) / 2}]
for {set k 0} {$k < $m9_count} {incr k} {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {25 - $m9_width}] -pitch 50 \
        -offset [expr {$m9_offset + $m9_inset + $k * $m9_step}] -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# spread the via cuts, since the default arrays break V6 and M8/M9 spacing in the kit's rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid from the M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage $flow_out/3_pdn.odb
