source [file join [file dirname [info script]] .. flow corners.tcl]
set ::clock_tree_built 1
set kit_dir $::env(KIT_DIR)
set eco_out $::env(ECO_OUT)

# Slew pass on the touched-up ECO database (from run 024)
# Run 024's sign-off read 14 load pins (12 SE pins and 2 buffer inputs) of one scan_en net in port 2's staging buffer
# over the 320 ps limit at FF (worst 334.4 ps), 7 at TT and 3 at SS. The touch-up had judged that net on the routed ECO database's extraction at 220.6 ps
# and left it; its clock gates were made larger and moved by the touch-up, so the touch-up route took its wire up
# and routed it again. The new wire adds 2.2 fF (33.9 to 36.2 fF) but is slower: its BUFx24 driver puts out 57.4 ps,
# and the loads see 334 ps. Here the touch-up's rule is applied once more to the touch-up's own extraction: load
# pins over the limit less 15%, at either corner, go behind a buffer placed among them. Every cell already placed
# stays locked, and only the nets whose pins changed are routed again, so every other wire stays as extracted.
read_db $eco_out/6_eco_final.odb
source $kit_dir/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $eco_out/6_eco_final.spef
}
set ::scan_en_free 1
read_sdc $project_dir/constraints/p2pr.sdc
report_corner_slack 6_eco_slew_before

set db [ord::get_db]
set block [ord::get_db_block]
set banned {}
set source [open $kit_dir/banned_cells.txt]
while {[gets $source line] >= 0} {
    if {![string match "#*" $line] && [llength $line] == 2} { lappend banned [lindex $line 0] }
}
close $source
if {![llength $banned]} { error "eco slew pass: $kit_dir/banned_cells.txt names no cells" }
set split_buffer BUFx6f_ASAP7_75t_R
if {$split_buffer in $banned} { error "eco slew pass: $split_buffer is banned" }
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
file mkdir $eco_out/reports

set places [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
    dict set nets_before [$net getName] [lsort $pins]
}
global_route -start_incremental

# load pins over the slew limit less 15%, at either corner, as in the touch-up
# The report lists each pin once, at its worst corner. The limit is set on the design for this report only.
set slew_limit 320.0
set slew_target [expr {$slew_limit * 0.85}]
set_max_transition $slew_target [current_design]
set report $eco_out/reports/6_eco_slew_before.rpt
report_check_types -max_slew -violators -digits 1 > $report
set_max_transition $slew_limit [current_design]
set loads [dict create]
set handle [open $report]
while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $line -> name slew]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        # an output port: its driver's pin is judged at the port's load, which the SDC sets
        puts "eco slew pass: port $name ($slew ps) left to its driver"
        continue
    }
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    # the tree's own nets stay as built; sign-off judges their pins at the limit itself
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        puts "eco slew pass: $name ($slew ps) left on the clock tree"
        continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $loads $net_name] && $name in [dict get $loads $net_name]} continue
    dict lappend loads $net_name $name
}
close $handle
# a report line that names a pin and was not read would leave a miss behind
set listed [llength [lsearch -all -regexp [split [exec cat $report] \n] {\(VIOLATED\)$}]]
set taken 0
dict for {net_name names} $loads { incr taken [llength $names] }
puts "eco slew pass: $listed pins over [format %.0f $slew_target] ps, $taken load pins on [dict size $loads] nets"

# Each such net's slow loads go behind one buffer at their centre, whose input is one load in place of many.
set split 0
dict for {net_name names} $loads {
    set xs 0
    set ys 0
    foreach name $names {
        set box [[[sta::sta_to_db_pin [get_pins $name]] getInst] getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $names]
    set x [ord::dbu_to_microns [expr {$xs / $count}]]
    set y [ord::dbu_to_microns [expr {$ys / $count}]]
    incr split
    insert_buffer -buffer_cell $split_buffer -load_pins [get_pins $names] -location [list $x $y] \
        -buffer_name eco_slew_pass_$split -net_name eco_slew_pass_net_$split
    puts "eco slew pass: $count loads of $net_name behind eco_slew_pass_$split at ([format %.1f $x], [format %.1f $y])"
}
global_connect

# the new buffers legalised with every other cell locked, a site clear on either side
set locked {}
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {[dict exists $places $name]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend free $name
    }
}
puts "eco slew pass: [llength $free] cells new"
if {[llength $free]} {
    # fill gives way to the new cells, and is placed again once they are routed
    remove_fillers
    set_placement_padding -instances [get_cells $free] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $free] -left 0 -right 0
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
# sign-off's frozen placement judges the closed database's cells, and the touch-up's except list stands only if
# none of them moves here
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && ![string match FILLER* [[$inst getMaster] getName]] &&
        [$inst getLocation] ne [dict get $places $name]} {
        error "eco slew pass: $name moved"
    }
}

# wires of the nets whose pins changed, or that reach a new cell, are taken up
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
puts "eco slew pass: $rerouted nets to route again"
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $eco_out/reports/6_eco_slew_congestion.rpt

# only the nets without a wire are new work for the router; the rest keep the wires that were extracted
set open 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
}
puts "eco slew pass: $open nets without a wire"
if {$open} {
    detailed_route -output_drc $eco_out/reports/6_eco_slew_drc.rpt -verbose 1
    check_antennas -report_file $eco_out/reports/6_eco_slew_antennas.rpt
}
set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
puts "eco slew pass: $markers DRC markers"
if {![$block designIsRouted 1]} { error "eco slew pass: the design has unrouted nets" }

# fill every row again, as the finishing stage does
set fillers {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER*_ASAP7_75t_* [$master getName]]} { lappend fillers [$master getName] }
    }
}
if {[llength $free]} {
    filler_placement $fillers
}
check_placement -verbose
global_connect

write_stage $eco_out/6_eco_slew.odb
write_def $eco_out/6_eco_slew.def

# netlist without fill and taps
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $eco_out/6_eco_slew.v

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
exec $::env(PYTHON_EXE) $flow_dir/stream_gds.py --tech $platform_dir/KLayout/asap7.lyt --def $eco_out/6_eco_slew.def \
    --top $design --out $eco_out/6_eco_slew.partial.gds --lef {*}$lefs --gds {*}$gds --allow-empty $sram_master >@ stdout 2>@ stderr
file rename -force $eco_out/6_eco_slew.partial.gds $eco_out/6_eco_slew.gds

# extracted timing at both corners on the updated rules, the constraints read after the parasitics, and the load
# pins over the limit itself, which sign-off judges
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_out/6_eco_slew.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_out/6_eco_slew.spef
}
read_sdc $project_dir/constraints/p2pr.sdc
set_max_transition $slew_limit [current_design]
report_corner_slack 6_eco_slew
set report $eco_out/reports/6_eco_slew_after.rpt
report_check_types -max_slew -violators -digits 1 > $report
set over [llength [lsearch -all -regexp [split [exec cat $report] \n] {\(VIOLATED\)$}]]
puts "eco slew pass: $over pins over [format %.0f $slew_limit] ps after the route"
set flow_out $eco_out
report_stage 6_eco_slew
