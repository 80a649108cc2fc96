source [file join [file dirname [info script]] load.tcl]
load_stage $flow_out/4_place.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

file mkdir $flow_out/reports
global_route -congestion_report_file $flow_out/reports/5_grt_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 5_grt

# nets crossing the slice boundaries and the band edges, counted from each net's pin box
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_width [[odb::dbDoubleProperty_find $block slice_width_um] getValue]
set cuts {}
for {set k 1} {$k <= 4} {incr k} {
    lappend cuts x [expr {round([$core xMin] + $k * $slice_width * $dbu)}]
}
foreach name {band_bottom_um band_top_um} {
    lappend cuts y [expr {round([[odb::dbDoubleProperty_find $block $name] getValue] * $dbu)}]
}
lappend cuts y [expr {([$core yMin] + [$core yMax]) / 2}]

set census [open $flow_out/reports/5_grt_cuts.rpt w]
foreach {axis position} $cuts {
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL}} continue
        set box [$net getTermBBox]
        set low [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]
        set high [expr {$axis eq "x" ? [$box xMax] : [$box yMax]}]
        if {$low < $position && $position < $high} { incr crossing }
    }
    puts $census [format "cut %s = %.2f um: %d nets" $axis [expr {$position / double($dbu)}] $crossing]
}
close $census

write_stage $flow_out/5_grt.odb
