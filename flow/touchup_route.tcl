source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage $flow_out/6_touchup_groute.odb

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
file mkdir $flow_out/reports

# Pins on which an earlier attempt of this stage stopped with DRT-1231 (no access point): every signal net of
# their cells loses its wire and is routed again from its guide (flow/touchup_route.sh writes the list). The ECO's
# touch-up route of run 023 stopped so twice, on register SE pins far from any new cell, on nets that had not changed.
set retry_pins {}
if {[info exists ::env(TOUCHUP_RETRY_PINS)] && [file exists $::env(TOUCHUP_RETRY_PINS)]} {
    set handle [open $::env(TOUCHUP_RETRY_PINS)]
    while {[gets $handle line] >= 0} {
        if {[string trim $line] ne ""} { lappend retry_pins [string trim $line] }
    }
    close $handle
}
set freed 0
foreach pin $retry_pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "touchup route: no cell for pin $pin" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
        if {![llength [$net getGuides]]} { error "touchup route: net [$net getName] has no guide" }
    }
}
puts "touchup route: [llength $retry_pins] pins without access point before, $freed nets freed on their cells"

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
