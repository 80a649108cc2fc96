source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1

# routed database, extracted parasitics, then constraints
# The constraints take the register nearest the mean clock arrival, as the timer sees it when they are read, as the
# reference of every port budget. Read ahead of the parasitics (run 015), that register was clocked 7.5 ps after
# sign-off's at FF, which hid as much hold on the port paths, so they are read last, as sign-off reads them.
# Placement estimates go in first so that the nets that repair changes are estimated again, and the SPEF then
# replaces them on every net.
read_db $flow_out/6_route.odb
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $flow_out/6_route.spef
}
set ::scan_en_free 1
read_sdc $project_dir/constraints/p2pr.sdc
report_corner_slack 6_repair_before
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
file mkdir $flow_out/reports

# wires as routed, to show afterwards which nets the router took up
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    set sum 0
    for {set i 0} {$i < [$wire length]} {incr i} { incr sum [$wire getData $i] }
    return [list [$wire length] [$wire count] $sum]
}
set routed [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set routed [$net getName] [wire_signature $net]
}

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

# slew, load and hold on extracted parasitics
# Only new and resized cells may move, so every placed cell is locked around the legalisation.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 5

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
report_corner_slack 6_repair_estimated

# new wiring for the nets whose pins changed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
global_route -end_incremental -congestion_report_file $flow_out/reports/6_repair_congestion.rpt

# guides only on the nets without wires
# Every net keeps its global-route guides after detailed routing. With them all in place, the router assigned tracks
# to every guide and began its first pass over the whole die as on an unrouted database, at 32 GB a tenth of the
# way in, so the nets that keep their wires lose their guides and the router takes up the others alone.
set unrouted [dict create]
set signal 0
set guides 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal
    if {[$net getWire] eq "NULL"} {
        dict set unrouted [$net getName] 1
        incr guides [llength [$net getGuides]]
    } else {
        $net clearGuides
    }
}
puts "repair: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed new or resized,\
    [dict size $unrouted] of $signal nets without wires, $guides guides"
if {[dict size $unrouted]} {
    detailed_route -output_drc $flow_out/reports/6_repair_drc.rpt -verbose 1
}

set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
puts "repair: $markers DRC markers"
if {![$block designIsRouted 1]} { error "repair: the design has unrouted nets" }

set kept 0
set taken 0
dict for {name signature} $routed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $unrouted $name]} continue
    if {[wire_signature $net] eq $signature} { incr kept } else { incr taken }
}
puts "repair: of the nets left with their wires, $kept kept them and $taken were routed again"

# database before extraction, which would drop the router's patches
write_stage $flow_out/6_repair.odb

# extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/6_repair.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_out/6_repair.spef
}
report_corner_slack 6_repair
report_check_types -max_slew -max_capacitance -violators
report_stage 6_repair
