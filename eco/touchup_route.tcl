source [file join [file dirname [info script]] .. flow corners.tcl]
set ::clock_tree_built 1
set kit_dir $::env(KIT_DIR)
set eco_out $::env(ECO_OUT)
load_stage $eco_out/6_eco_touchup_groute.odb
source $kit_dir/setRC.tcl

# reports go with the ECO's own outputs
set flow_out $eco_out
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Pins on which an earlier attempt of this stage stopped with DRT-1231 (no access point): every signal net of
# their cells loses its wire and is routed again from its guide (eco/touchup_route.sh writes the list). The first
# touch-up route of run 022 stopped so on a register's SE pin far from any new cell, on a net that had not changed.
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
    if {$inst eq "NULL"} { error "eco touchup route: no cell for pin $pin" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
        if {![llength [$net getGuides]]} { error "eco touchup route: net [$net getName] has no guide" }
    }
}
puts "eco touchup route: [llength $retry_pins] pins without access point before, $freed nets freed on their cells"

# only the nets without a wire are new work for the router; the rest keep the wires that were extracted
set open 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
}
puts "eco touchup route: $open nets without a wire"
if {$open} {
    detailed_route -output_drc $eco_out/reports/6_eco_touchup_drc.rpt -verbose 1
    check_antennas -report_file $eco_out/reports/6_eco_touchup_antennas.rpt
}
set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
puts "eco touchup route: $markers DRC markers"
if {![$block designIsRouted 1]} { error "eco touchup route: the design has unrouted nets" }

# fill every row again, as the finishing stage does
set fillers {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER*_ASAP7_75t_* [$master getName]]} { lappend fillers [$master getName] }
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

write_stage $eco_out/6_eco_final.odb
write_def $eco_out/6_eco_final.def

# netlist without fill and taps
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $eco_out/6_eco_final.v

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
exec $::env(PYTHON_EXE) $flow_dir/stream_gds.py --tech $platform_dir/KLayout/asap7.lyt --def $eco_out/6_eco_final.def \
    --top $design --out $eco_out/6_eco_final.partial.gds --lef {*}$lefs --gds {*}$gds --allow-empty $sram_master >@ stdout 2>@ stderr
file rename -force $eco_out/6_eco_final.partial.gds $eco_out/6_eco_final.gds

# extracted timing at both corners on the updated rules, the constraints read after the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_out/6_eco_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_out/6_eco_final.spef
}
read_sdc $project_dir/constraints/p2pr.sdc
report_corner_slack 6_eco_final
report_stage 6_eco_final
