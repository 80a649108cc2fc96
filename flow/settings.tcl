set design p2pr
set flow_threads 8

# outline
set target_utilization 0.50
set die_aspect 1.6
set core_margin 1.08
# core fixed at RTL freeze, sized by the speed-mapped netlist at the target utilization
set frozen_core {360.45 224.64}
set host_column 12.0

# queue SRAMs
set sram_master fakeram7_64x256
set sram_halo 2.0
set pin_channel 14.0

# crossbar band: eight head buses (132 bits) plus requests (9) and grants (8) of each source
set band_wires [expr {8 * 132 + 8 * 9 + 8 * 8}]
set band_layers {M4 M6}
set band_track_use 0.6

# boundary pins
set pin_layers {south {M5 M7} north {M5 M7} east {M4 M6} west {M6}}
set pin_length 0.4

# scan
set scan_chains 16

# routing
set min_routing_layer M2
set max_routing_layer M7
set top_supply_layer M9

# clock wires
# Clock nets are held to M5 and above, and the tree is built for M7's RC. With clock nets from M4 up and a tree
# built for M5's RC, the registers' latency at global route was 370 to 424 ps at SS, against 351 to 403 ps with
# these settings (run 014).
set clock_min_layer M5
set clock_wire_layer M7

# trials set these from the environment in a build folder of their own; the committed values build the design
foreach {name var} {P2PR_CLOCK_MIN_LAYER clock_min_layer P2PR_CLOCK_WIRE_LAYER clock_wire_layer P2PR_THREADS flow_threads} {
    if {[info exists ::env($name)]} { set $var $::env($name) }
}
