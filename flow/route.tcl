source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage $flow_out/6_1_grt.odb

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
file mkdir $flow_out/reports

# trunk rule at default width
# With double width the router cannot keep the trunk's wires rectangular where they meet vias and narrower
# pins, since every layer is RECTONLY, and the first route of run 013 kept about 300 such markers on M4 to M6
# through its later passes. The trunk keeps its double spacing.
create_ndr -name clock_trunk_spacing -spacing {M4:M7 *2}
set spacing_rule [$block findNonDefaultRule clock_trunk_spacing]
set trunk 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        $net setNonDefaultRule $spacing_rule
        incr trunk
    }
}
puts "route: clock_trunk_spacing on $trunk nets"

# antennas
# The kit's technology LEF has no antenna rules and its libraries no diode cell (GRT-0246), so repair_antennas has
# nothing to do and is not run. The check still runs after detailed route.

# detailed route, signals on M2 to M7 only, as set_routing_layers gave them
detailed_route -output_drc $flow_out/reports/6_route_drc.rpt -verbose 1
check_antennas -report_file $flow_out/reports/6_route_antennas.rpt

set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
puts "route: $markers DRC markers"
if {![$block designIsRouted 1]} { error "route: the design has unrouted nets" }

# database and DEF before any extraction, which would drop the router's patches
write_stage $flow_out/6_route.odb
write_def $flow_out/6_route.def
