source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1

# Hold touch-up of the repaired and routed database (from run 021)
# The post-route repair meets hold with an 8 ps margin on the first route's parasitics and on estimates for the
# nets that it adds, and then every net is routed again. Run 020 still left five input-port paths into ingress
# registers at -6.2 to -7.6 ps at FF after that route. Here the repaired database's own extraction is read, hold
# is repaired once more on it, only the new cells move, and only the nets whose pins changed are routed again, so
# every other wire stays as it was extracted.
read_db $flow_out/6_repair.odb
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner {slow fast} {
    read_spef -corner $corner $flow_out/6_repair.spef
}
set ::scan_en_free 1
read_sdc $project_dir/constraints/p2pr.sdc
report_corner_slack 6_touchup_before

set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
file mkdir $flow_out/reports

set masters [dict create]
set places [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
    dict set nets_before [$net getName] [lsort $pins]
}

# clock buffers kept (a cell whose only input and output are on clock nets); the clock gates stay free, as in the
# repair stage, since repair stops with RSZ-3006 where it would buffer scan_en to a kept cell's SE pin
set clock_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set output 0
    set clock 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { set clock 0; break }
        if {[$iterm isOutputSignal]} { incr output }
    }
    if {$clock && $output == 1} {
        $inst setDoNotTouch 1
        lappend clock_cells $inst
    }
}
puts "touchup: [llength $clock_cells] clock buffers kept"
global_route -start_incremental
repair_timing -hold -hold_margin 4 -setup_margin 10 -max_buffer_percent 1
report_corner_slack 6_touchup_estimated
foreach inst $clock_cells { $inst setDoNotTouch 0 }

# new and resized cells legalised with every other cell locked, a site clear on either side
set locked {}
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
        [dict get $places $name] eq [$inst getLocation]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend free $name
    }
}
puts "touchup: [llength $free] cells new, resized or moved"
if {[llength $free]} {
    set_placement_padding -instances [get_cells $free] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $free] -left 0 -right 0
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# wires of the nets whose pins changed, or that reach a moved or resized cell, are taken up
set moved {}
foreach name $free { dict set moved $name 1 }
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getName]
        if {[dict exists $moved [[$iterm getInst] getName]]} { set touched 1 }
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins]} { set touched 1 }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$touched} { incr rerouted }
}
puts "touchup: $rerouted nets to route again"
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $flow_out/reports/6_touchup_congestion.rpt
write_stage $flow_out/6_touchup_groute.odb
