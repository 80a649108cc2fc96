source [file join [file dirname [info script]] load.tcl]
load_stage $flow_out/3_pdn.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# global placement
remove_buffers
global_placement -density 0.60 -timing_driven -routability_driven
source $flow_dir/scan_stitch.tcl
global_connect
estimate_parasitics -placement
report_stage 4_1_global_place
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "global_place"} {
    detailed_placement
    write_stage $flow_out/4_1_global_place.odb
    exit
}

# repair
buffer_ports
repair_design
estimate_parasitics -placement
repair_timing -setup
report_stage 4_2_repair

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage 4_place

write_stage $flow_out/4_place.odb

# pictures, drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Misc/Detailed view" true] $flow_out/reports/4_place.png
save_image -width 640 -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] $flow_out/reports/4_place_rudy.png
