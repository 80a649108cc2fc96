source [file join [file dirname [info script]] .. flow corners.tcl]
set ::clock_tree_built 1
set kit_dir $::env(KIT_DIR)
set eco_out $::env(ECO_OUT)

# Touch-up of the routed ECO database (from run 022)
# Run 022's ECO database missed two sign-off items on the updated rules: 14 SE pins of port 1's cloned clock
# gates at FF (328.2 ps against 320 ps) at the far end of one scan_en net, whose BUFx24 driver put out 16.8 ps,
# so the slew is the wire's and repair_design, which judges drivers, never saw it; and hold at FF by -0.4 ps on
# one ingress register path. Here the routed database's own extraction is read, load pins over the slew limit
# less a margin are split off behind a buffer placed among them, hold is repaired once more, only the new
# cells move, and only the nets whose pins changed are routed again, so every other wire stays as extracted.
read_db $eco_out/6_eco.odb
source $kit_dir/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $eco_out/6_eco.spef
}
# the constraints after the parasitics, so that the port reference is the one sign-off takes
set ::scan_en_free 1
read_sdc $project_dir/constraints/p2pr.sdc
report_corner_slack 6_eco_touchup_before

set db [ord::get_db]
set block [ord::get_db_block]
set banned {}
set source [open $kit_dir/banned_cells.txt]
while {[gets $source line] >= 0} {
    if {![string match "#*" $line] && [llength $line] == 2} { lappend banned [lindex $line 0] }
}
close $source
if {![llength $banned]} { error "eco touchup: $kit_dir/banned_cells.txt names no cells" }
set_dont_use [get_lib_cells -quiet $banned]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
file mkdir $eco_out/reports

set masters [dict create]
set places [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
    dict set nets_before [$net getName] [lsort $pins]
}

# clock buffers kept, as in the flow's touch-up
set clock_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set output 0
    set clock 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { set clock 0; break }
        if {[$iterm isOutputSignal]} { incr output }
    }
    if {$clock && $output == 1} {
        $inst setDoNotTouch 1
        lappend clock_cells $inst
    }
}
puts "eco touchup: [llength $clock_cells] clock buffers kept"
global_route -start_incremental

# load pins over the slew limit less 15%, at either corner
# The report lists each pin once, at its worst corner. The limit is set on the design for this report only,
# then the constraints are read again.
set slew_limit 320.0
set slew_target [expr {$slew_limit * 0.85}]
set_max_transition $slew_target [current_design]
set report $eco_out/reports/6_eco_touchup_slew.rpt
report_check_types -max_slew -violators -digits 1 > $report
set loads [dict create]
set handle [open $report]
while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $line -> name slew]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    # the tree's own nets and kept cells stay as built; sign-off judges their pins at the limit itself
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getNet] getSigType] eq "CLOCK" || [[$iterm getInst] isDoNotTouch]} {
        puts "eco touchup: $name ($slew ps) left on the clock tree"
        continue
    }
    if {[dict exists $loads [get_full_name $net]] && $name in [dict get $loads [get_full_name $net]]} continue
    dict lappend loads [get_full_name $net] $name
}
close $handle
# a report line that names a pin and was not read would leave a miss behind
set listed [llength [lsearch -all -regexp [split [exec cat $report] \n] {\(VIOLATED\)$}]]
puts "eco touchup: $listed pins over [format %.0f $slew_target] ps, [dict size $loads] nets with input pins among them"

# Each such net's slow loads go behind one buffer at their centre. Its input is one load in place of many,
# and its own net is short.
set split 0
dict for {net_name names} $loads {
    set xs 0
    set ys 0
    foreach name $names {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        if {$iterm eq "NULL" || $iterm eq ""} { error "eco touchup: no pin $name in the database" }
        set box [[$iterm getInst] getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $names]
    set x [ord::dbu_to_microns [expr {$xs / $count}]]
    set y [ord::dbu_to_microns [expr {$ys / $count}]]
    incr split
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins $names] -location [list $x $y] \
        -buffer_name eco_slew_split_$split -net_name eco_slew_split_net_$split
    puts "eco touchup: $count loads of $net_name behind eco_slew_split_$split at ([format %.1f $x], [format %.1f $y])"
}
set_max_transition $slew_limit [current_design]
repair_timing -hold -hold_margin 4 -setup_margin 10 -max_buffer_percent 1
report_corner_slack 6_eco_touchup_estimated
foreach inst $clock_cells { $inst setDoNotTouch 0 }

# new and resized cells legalised with every other cell locked, a site clear on either side
set locked {}
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
        [dict get $places $name] eq [$inst getLocation]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend free $name
    }
}
puts "eco touchup: [llength $free] cells new, resized or moved"
if {[llength $free]} {
    # fill gives way to the new cells, and is placed again once they are routed
    remove_fillers
    set_placement_padding -instances [get_cells $free] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $free] -left 0 -right 0
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# wires of the nets whose pins changed, or that reach a new, moved or resized cell, are taken up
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
puts "eco touchup: $rerouted nets to route again"
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $eco_out/reports/6_eco_touchup_congestion.rpt

# cells of the ECO database that moved: sign-off's frozen placement judges those of the closed database
foreach name $free {
    if {[dict exists $places $name] && [[$block findInst $name] getLocation] ne [dict get $places $name]} {
        puts "eco touchup: [dict get $masters $name] $name moved"
    }
}
write_stage $eco_out/6_eco_touchup_groute.odb
