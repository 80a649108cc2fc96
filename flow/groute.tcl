source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage $flow_out/5_cts.odb

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# SLVT kept to the clock
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $flow_out/reports

# global route, which must leave no overflow
global_route -congestion_report_file $flow_out/reports/6_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack 6_1_grt
report_clock_sinks 6_1_grt_first

# setup repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $flow_out/reports/6_1_grt_repair_congestion.rpt

# hold repair
# On global-route parasitics hold repair is far too slow here: 6,455 endpoints had not finished in an hour, and
# 935 endpoints within 8 ps had not passed the first iteration in ten minutes (run 014). Hold is repaired on
# placement parasitics, with the clock wires' RC as in the tree stage, and the rest on the routed database's
# extracted parasitics. Run 015's 20 ps margin on every endpoint added 57,021 buffers, most on scan links, and
# still left 119 input-port paths into late-clocked ingress registers short at sign-off, so the margin now goes
# on the input ports alone: their minimum delay is lowered by 15 ps for this repair. The setup margin covers the
# 30 ps that setup loses from placement to global route.
estimate_parasitics -placement
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min -15 [all_inputs -no_clocks]
repair_timing -hold -hold_margin 5 -setup_margin 30 -max_buffer_percent 40
read_sdc $project_dir/constraints/p2pr.sdc
detailed_placement
check_placement -verbose
global_route -congestion_report_file $flow_out/reports/6_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# slew and load limits with a margin
# Run 013's extraction found 70 slew misses at SS on long nets that these estimates put under the limit. With a
# 15% margin run 017's extraction still found 31 at SS, up to 332 ps on an INVx8 net of 75 loads that the margin
# held under 272 ps here, and up to 334 ps at FF on the clock gates' SE pins behind scan_en's buffers, so the
# margin is 25%.
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $flow_out/reports/6_1_grt_final_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack 6_1_grt_repair
report_clock_sinks 6_1_grt
report_stage 6_1_grt
write_stage $flow_out/6_1_grt.odb
