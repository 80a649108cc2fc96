# times in ps, loads in fF

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
}

switch -- $mode {
    func { set period 1250 }
    shift { set period 10000 }
    default { error "p2pr.sdc: unknown mode $mode" }
}

# core_clk
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has a typical view only, so its arcs carry twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan_en changes only in scan test: between the last shift and the capture, and again after it. The shift mode
# times it with its input budget (scan section) to the 44,000 SE pins and the clock gates' test enables, for setup
# at the shift period and for hold.
if {[info exists ::scan_en_free] && $::scan_en_free} {
    # The flow's sessions run at the functional period with scan_en free, so that its paths and the shift paths
    # get hold repair. Its setup belongs to the shift period, which the shift mode checks, so the flow drops it.
    set_false_path -setup -from [get_ports scan_en]
} elseif {$mode eq "func"} {
    # low in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# root port ingress
set ingress_in [get_ports -filter "direction == input" ingress*]
set ingress_out [get_ports -filter "direction == output" ingress*]
set_input_delay {*}$outside -max 500 $ingress_in
set_input_delay {*}$outside -min 0 $ingress_in
set_output_delay {*}$outside -max 500 $ingress_out
set_output_delay {*}$outside -min 0 $ingress_out

# root port egress
set egress_in [get_ports -filter "direction == input" egress*]
set egress_out [get_ports -filter "direction == output" egress*]
set_input_delay {*}$outside -max 500 $egress_in
set_input_delay {*}$outside -min 0 $egress_in
set_output_delay {*}$outside -max 500 $egress_out
set_output_delay {*}$outside -min 0 $egress_out

# flush acks
set ack_in [get_ports ack*]
set_input_delay {*}$outside -max 625 $ack_in
set_input_delay {*}$outside -min 0 $ack_in

# host streams
set host_in [get_ports -filter "direction == input" host*]
set host_out [get_ports -filter "direction == output" host*]
set_input_delay {*}$outside -max 650 $host_in
set_input_delay {*}$outside -min 0 $host_in
set_output_delay {*}$outside -max 650 $host_out
set_output_delay {*}$outside -min 0 $host_out

# configuration and reset
set config_in [get_ports -filter "direction == input" {cfg_* rst_n}]
set config_out [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$outside -max 450 $config_in
set_input_delay {*}$outside -min 0 $config_in
set_output_delay {*}$outside -max 450 $config_out
set_output_delay {*}$outside -min 0 $config_out

# scan
set scan_budget [expr {0.4 * $period}]
set scan_in_ports [get_ports -filter "direction == input" scan_*]
set scan_out_ports [get_ports -filter "direction == output" scan_*]
set_input_delay {*}$outside -max $scan_budget $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max $scan_budget $scan_out_ports
set_output_delay {*}$outside -min 0 $scan_out_ports
