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

# leaf nets of the tree split where a register clock pin is slow, by the rule of the flow's repair stage
# Run 022's sign-off read 60.5 ps at TT on 6 register clock pins (limit 60 ps) on the updated rules. A leaf net of a
# buffer with a register clock pin over 58 ps at SS, as read here on the routed extraction, gets a copy of its
# buffer on the same input, which takes the half of the registers farthest from the buffer, placed at their
# centroid. Only leaf nets that drive registers alone are split; the copy is kept like the tree's own buffers.
set split_limit 58.0
set leaf_splits {}
foreach inst $clock_cells {
    set output {}
    set input {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { set output $iterm } else { set input $iterm }
    }
    set sinks {}
    set worst 0.0
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        set pin [sta::find_pin [$iterm getName]]
        if {[[[$iterm getInst] getMaster] isBlock] || ![get_property $pin is_register_clock]} { set sinks {}; break }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
        lappend sinks $iterm
    }
    if {[llength $sinks] < 4 || $worst <= $split_limit} continue
    lappend leaf_splits [list $inst $input $output $sinks $worst]
}
foreach split $leaf_splits {
    lassign $split inst input output sinks worst
    lassign [$inst getLocation] x y
    set by_distance {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sx sy
        lappend by_distance [list [expr {abs($sx - $x) + abs($sy - $y)}] $iterm]
    }
    set far [lrange [lsort -integer -decreasing -index 0 $by_distance] 0 [expr {[llength $sinks] / 2 - 1}]]
    set name [$inst getName]_eco_split
    set net [odb::dbNet_create $block [[$output getNet] getName]_eco_split]
    $net setSigType CLOCK
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    set sx 0
    set sy 0
    foreach entry $far {
        set iterm [lindex $entry 1]
        lassign [[$iterm getInst] getLocation] px py
        incr sx $px
        incr sy $py
        $iterm disconnect
        $iterm connect $net
    }
    $copy setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $copy setPlacementStatus PLACED
    $copy setDoNotTouch 1
    lappend clock_cells $copy
    puts [format "eco touchup: leaf %s (%s, %d registers, worst %.1f ps at SS) split, %d registers to %s" \
        [$inst getName] [[$inst getMaster] getName] [llength $sinks] $worst [llength $far] $name]
}
puts "eco touchup: [llength $leaf_splits] leaf nets split"

# clock gates whose gated net reaches a register clock pin over 80 ps at SS take the flow's larger gate
# Run 022's six pins over 60 ps at TT lie on one of port 3's cloned gates, an ICGx2 driving 8 registers spread over
# 12 by 19 um; the flow's clone step gives clusters over 8 registers an ICGx4. That gate's worst pin reads 90.3 ps at
# SS here, so a gate's clock pins read about 1.5 times slower at SS than at TT, and 80 ps at SS is about 53 ps at
# TT. A first trial at the buffers' 58 ps took 2,027 of the gates, which would have moved most of the clock tree.
set gate_limit 80.0
set gate_swaps 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^ICGx[12]_ASAP7_75t_(\w+)$} $master_name -> flavour]} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        set pin [sta::find_pin [$iterm getName]]
        if {![get_property $pin is_register_clock]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    if {$worst <= $gate_limit} continue
    set larger [$db findMaster ICGx4_ASAP7_75t_$flavour]
    if {$larger eq "NULL"} { error "eco touchup: no ICGx4_ASAP7_75t_$flavour" }
    $inst swapMaster $larger
    incr gate_swaps
    puts [format "eco touchup: clock gate %s (%s, %d pins, worst %.1f ps at SS) to %s" [$inst getName] $master_name \
        [expr {[llength [$net getITerms]] - 1}] $worst [$larger getName]]
}
global_connect
puts "eco touchup: $gate_swaps clock gates made larger"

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

# cells of the ECO database that moved: sign-off's frozen placement judges those of the closed database, so they
# join the ECO's except list (frozen_except.toml, from eco/eco.tcl) in frozen_except_final.toml
set touchup_moved {}
foreach name $free {
    if {[dict exists $places $name] && [[$block findInst $name] getLocation] ne [dict get $places $name]} {
        puts "eco touchup: [dict get $masters $name] $name moved"
        lappend touchup_moved [string map {\\ {}} $name]
    }
}
set handle [open $eco_out/frozen_except.toml]
set text [read $handle]
close $handle
if {![regexp {\nreason = "([^"]*)"\n} $text -> eco_reason]} { error "eco touchup: frozen_except.toml has no reason" }
if {![regexp {\nexcept = \[\n(.*)\]} $text -> body]} { error "eco touchup: frozen_except.toml has no except list" }
set names {}
foreach line [split $body \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^  "([^"]+)",$} $line -> name]} { error "eco touchup: unread line in frozen_except.toml: $line" }
    lappend names $name
}
set added 0
foreach name $touchup_moved {
    if {$name ni $names} { lappend names $name; incr added }
}
set except [open $eco_out/frozen_except_final.toml.partial w]
puts $except "# Generated by eco/touchup.tcl on the ECO's run: frozen_except.toml of eco/eco.tcl, and the cells of the closed"
puts $except "# database that the touch-up moved."
puts $except "\[frozen\]"
puts $except "reason = \"$eco_reason; the touch-up's larger clock gates ($added more moved when legalised with every other\
    cell locked)\""
puts $except "except = \["
foreach name $names { puts $except "  \"$name\"," }
puts $except "\]"
close $except
file rename -force $eco_out/frozen_except_final.toml.partial $eco_out/frozen_except_final.toml
puts "eco touchup: [llength $touchup_moved] cells moved, $added of them new to the except list, [llength $names] listed"
write_stage $eco_out/6_eco_touchup_groute.odb
