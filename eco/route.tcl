source [file join [file dirname [info script]] .. flow corners.tcl]
set ::clock_tree_built 1
set kit_dir $::env(KIT_DIR)
set eco_out $::env(ECO_OUT)
load_stage $eco_out/6_eco_groute.odb
source $kit_dir/setRC.tcl

# reports go with the ECO's own outputs
set flow_out $eco_out
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Every net is routed again from its guide: the changed nets from the incremental global route, the rest from
# the closed database's. In the first trial on run 015, with the unchanged nets keeping their wires, the router's
# first pass stood at half its way after 25 minutes with 74,243 violations, where the flow's route of the whole
# design from its guides (run 017) reached 40% in 7 minutes and ended the pass with 85,275. Kept wires that reach
# a pin away from the access point that the router picks anew (5,308 such nets were counted on that database)
# are taken up as violations, so keeping wires cost time and saved none. The cells, the clock tree's included,
# keep their masters and places.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
puts "eco route: wires of $destroyed nets removed, guides kept"
detailed_route -output_drc $eco_out/reports/6_eco_drc.rpt -verbose 1
check_antennas -report_file $eco_out/reports/6_eco_antennas.rpt

set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
puts "eco route: $markers DRC markers"
if {![$block designIsRouted 1]} { error "eco route: the design has unrouted nets" }

# fill every row, as the finishing stage does
set fillers {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER*_ASAP7_75t_* [$master getName]]} { lappend fillers [$master getName] }
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

write_stage $eco_out/6_eco.odb
write_def $eco_out/6_eco.def

# netlist without fill and taps
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $eco_out/6_eco.v

# GDS, with the LEFs by absolute path as the finishing stage streams it
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds {}
foreach lib [$db getLibs] {
    set name [$lib getName]
    if {[regexp {^asap7sc7p5t_28_(\w+)_1x_220121a$} $name -> flavour]} {
        lappend lefs $platform_dir/lef/$name.lef
        lappend gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
    }
}
lappend lefs $platform_dir/lef/$sram_master.lef
exec $::env(PYTHON_EXE) $flow_dir/stream_gds.py --tech $platform_dir/KLayout/asap7.lyt --def $eco_out/6_eco.def \
    --top $design --out $eco_out/6_eco.partial.gds --lef {*}$lefs --gds {*}$gds --allow-empty $sram_master >@ stdout 2>@ stderr
file rename -force $eco_out/6_eco.partial.gds $eco_out/6_eco.gds

# extracted timing at both corners on the updated rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_out/6_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_out/6_eco.spef
}
report_corner_slack 6_eco
report_stage 6_eco
