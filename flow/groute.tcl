source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage $flow_out/5_cts.odb

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# SLVT kept to the clock
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_wire_rc -clock -layer M5
file mkdir $flow_out/reports

# global route, which must leave no overflow
global_route -congestion_report_file $flow_out/reports/6_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack 6_1_grt

# setup repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $flow_out/reports/6_1_grt_repair_congestion.rpt

# hold repair
# On global-route parasitics every hold buffer reroutes its nets one at a time, and 6,455 endpoints had not
# finished in an hour, so hold is repaired on placement parasitics, with the clock wires on M5 as in the tree
# stage, and the design routed again. The setup margin covers the 30 ps that setup loses from placement to
# global-route parasitics.
estimate_parasitics -placement
repair_timing -hold -hold_margin 5 -setup_margin 30 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_route -congestion_report_file $flow_out/reports/6_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack 6_1_grt_repair
report_stage 6_1_grt
write_stage $flow_out/6_1_grt.odb
