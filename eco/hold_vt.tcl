source [file join [file dirname [info script]] .. flow corners.tcl]
set ::clock_tree_built 1
set kit_dir $::env(KIT_DIR)
set eco_out $::env(ECO_OUT)

# Last hold misses of the routed, touched-up ECO database after its slew pass, mended by the launch register's Vt
# alone
# Run 023's touch-up left hold at FF at -1.3 ps and -0.8 ps on two registers of port 3's destination queue, captured
# below a clock branch that one of its leaf splits had made later. A register of the kit's LVT flavour and its RVT
# twin share one layout but for the implant, so swapping the launching register to RVT slows its clock-to-output
# and changes no wire: the routed database needs no new route, only new views. Each swap is kept only if every
# setup path from that register at SS keeps the floor below; hold is read on the database's own extraction.
read_db $eco_out/6_eco_slew.odb
source $kit_dir/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $eco_out/6_eco_slew.spef
}
set ::scan_en_free 1
read_sdc $project_dir/constraints/p2pr.sdc
report_corner_slack 6_eco_hold_before

set db [ord::get_db]
set block [ord::get_db_block]
# hold at FF is raised to this margin, and no setup path from a swapped register may end below the floor
set hold_margin 2.0
set setup_floor 5.0
set fast [sta::find_scene fast]

# a master's RVT twin, only where the two have the same size and the same pins
proc rvt_twin {master} {
    if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} { return "" }
    set twin [$::db findMaster ${base}_ASAP7_75t_R]
    if {$twin eq "NULL"} { return "" }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "" }
    set pins {}
    foreach mterm [$master getMTerms] { lappend pins [$mterm getName] }
    set twin_pins {}
    foreach mterm [$twin getMTerms] { lappend twin_pins [$mterm getName] }
    if {[lsort $pins] ne [lsort $twin_pins]} { return "" }
    return $twin
}

# paths read from the timer's reports, since find_timing_paths with a corner stopped this OpenROAD on an assertion
set report_file $eco_out/reports/6_eco_hold_paths.rpt
file mkdir $eco_out/reports
proc hold_paths {} {
    report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 \
        -slack_max [sta::time_ui_sta $::hold_margin] -format full -digits 2 > $::report_file
    set paths {}
    set start ""
    set end ""
    set handle [open $::report_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
        if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
        if {[regexp {^\s*(-?[\d.]+)\s+slack \((VIOLATED|MET)\)} $line -> slack]} {
            if {$start eq "" || $end eq ""} { error "eco hold: a slack line without its start and end in $::report_file" }
            lappend paths [list $start $end $slack]
            set start ""
            set end ""
        }
    }
    close $handle
    return $paths
}
proc setup_from {cell} {
    report_checks -path_delay max -corner slow -from $cell -group_path_count 1 -format full -digits 2 > $::report_file
    set handle [open $::report_file]
    set text [read $handle]
    close $handle
    if {[regexp {\n\s*(-?[\d.]+)\s+slack \((VIOLATED|MET)\)} $text -> slack]} { return $slack }
    if {[string match "*No paths found*" $text]} { return 1e9 }
    error "eco hold: no setup slack read from $cell"
}

set swapped {}
set tried [dict create]
for {set round 1} {$round <= 20} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
    if {$worst >= $hold_margin} break
    set changed 0
    foreach path [hold_paths] {
        lassign $path name end before
        set cell [get_cells -quiet $name]
        if {$cell eq ""} {
            puts "eco hold: start $name is no cell (a port), left"
            continue
        }
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        set twin [rvt_twin $master]
        if {$twin eq ""} {
            puts "eco hold: $name ([$master getName]) has no RVT twin of its size, left"
            continue
        }
        replace_cell $cell [$twin getName]
        set setup [setup_from $cell]
        if {$setup < $setup_floor} {
            replace_cell $cell [$master getName]
            puts [format "eco hold: %s not swapped, setup from it would fall to %.1f ps at SS" $name $setup]
            continue
        }
        lappend swapped $name
        incr changed
        puts [format "eco hold: %s %s to %s (hold %.1f ps at FF to %s; setup from it %.1f ps at SS)" \
            $name [$master getName] [$twin getName] $before $end $setup]
    }
    if {!$changed} break
}
puts "eco hold: [llength $swapped] registers swapped to RVT"
report_corner_slack 6_eco_hold_swapped
set worst [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
if {$worst < 0} {
    puts [format "eco hold: hold at FF still %.1f ps" $worst]
    report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
}

# The swapped cells keep their places and wires, so the routed layout stands as it is, and only the views are
# written again, with the fill, as the touch-up's route writes them.
write_stage $eco_out/6_eco_hold.odb
write_def $eco_out/6_eco_hold.def
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $eco_out/6_eco_hold.v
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
exec $::env(PYTHON_EXE) $flow_dir/stream_gds.py --tech $platform_dir/KLayout/asap7.lyt --def $eco_out/6_eco_hold.def \
    --top $design --out $eco_out/6_eco_hold.partial.gds --lef {*}$lefs --gds {*}$gds --allow-empty $sram_master >@ stdout 2>@ stderr
file rename -force $eco_out/6_eco_hold.partial.gds $eco_out/6_eco_hold.gds

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_out/6_eco_hold.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_out/6_eco_hold.spef
}
read_sdc $project_dir/constraints/p2pr.sdc
report_corner_slack 6_eco_hold
report_stage 6_eco_hold
