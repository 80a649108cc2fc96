source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage $flow_out/6_touchup_groute.odb

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
file mkdir $flow_out/reports

# only the nets without a wire are new work for the router; the rest keep the wires that were extracted
set open 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
}
puts "touchup route: $open nets without a wire"
if {$open} {
    detailed_route -output_drc $flow_out/reports/6_touchup_drc.rpt -verbose 1
    check_antennas -report_file $flow_out/reports/6_touchup_antennas.rpt
} else {
    puts "touchup route: nothing to route"
}

set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
puts "touchup route: $markers DRC markers"
if {![$block designIsRouted 1]} { error "touchup route: the design has unrouted nets" }
write_stage $flow_out/6_touchup.odb
