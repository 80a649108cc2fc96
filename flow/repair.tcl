source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage $flow_out/6_route.odb

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# extracted parasitics of the routed database at both corners
foreach corner {slow fast} {
    read_spef -corner $corner $flow_out/6_route.spef
}
report_corner_slack 6_repair_before

# nets under the router's markers
# Markers left by detailed routing are on the clock trunk's wide wires, which the router cannot keep rectangular
# at some vias on M4 to M6. Those nets lose the trunk rule and their wires, and are routed again below.
proc marker_nets {category} {
    set nets {}
    foreach marker [$category getMarkers] {
        foreach source [$marker getSources] {
            if {[$source getObjectType] == $::odb::dbNetObj} { lappend nets [odb::dbNet_getNet $::block [$source getId]] }
        }
    }
    foreach sub [$category getMarkerCategories] { lappend nets {*}[marker_nets $sub] }
    return $nets
}
set markers 0
set marked {}
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
    lappend marked {*}[marker_nets $category]
}
set rerouted {}
foreach net [lsort -unique $marked] {
    if {[$net isSpecial]} continue
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $net
}
puts "repair: $markers router markers, [llength $rerouted] nets to route again"
if {$markers && ![llength $rerouted]} { error "repair: the router's markers name no signal or clock net" }

# repair on the routed database
# Only new and resized cells may move, so every placed cell is locked around the legalisation, and the nets
# whose pins changed lose their wires before the incremental route.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# Extraction shows slew misses on long nets that the placement and global-route estimates put under the limit,
# so the limits are repaired with a margin before timing.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -repair_tns 0
repair_timing -hold -hold_margin 3 -setup_margin 10 -max_buffer_percent 5

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
incr touched [llength $rerouted]
puts "repair: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, wires of $touched nets removed"
global_route -end_incremental -congestion_report_file $flow_out/reports/6_repair_congestion.rpt
if {$touched} {
    detailed_route -output_drc $flow_out/reports/6_repair_drc.rpt -verbose 1
}

set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
puts "repair: $markers DRC markers"
if {![$block designIsRouted 1]} { error "repair: the design has unrouted nets" }
report_stage 6_repair
write_stage $flow_out/6_repair.odb
