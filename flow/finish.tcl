source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage $flow_out/6_touchup.odb

set db [ord::get_db]
set block [ord::get_db_block]

# tie cells that drive nothing
# Stitching takes scan_out off the RTL's tie, which stays behind on a net of the port's name, and the netlist
# would then show that port with two drivers.
set dead_ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set loaded 1 }
    }
    if {$loaded} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    incr dead_ties
}
puts "finish: $dead_ties tie cells without a load removed"

# fill every row, taps kept, each gap with the threshold voltage of its neighbours
set fillers {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER*_ASAP7_75t_* [$master getName]]} { lappend fillers [$master getName] }
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

write_stage $flow_out/6_final.odb
write_def $flow_out/6_final.def
save_image -width 960 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $flow_out/reports/6_final.png

# netlist without fill and taps
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $flow_out/6_final.v

# GDS, cells kept as instances
# The LEFs go by absolute path, because the platform's technology file names them relative to the DEF's folder,
# and a DEF streamed from elsewhere would lose its vias with only a warning.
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
exec $::env(PYTHON_EXE) $flow_dir/stream_gds.py --tech $platform_dir/KLayout/asap7.lyt --def $flow_out/6_final.def \
    --top $design --out $flow_out/6_final.partial.gds --lef {*}$lefs --gds {*}$gds --allow-empty $sram_master >@ stdout 2>@ stderr
file rename -force $flow_out/6_final.partial.gds $flow_out/6_final.gds

# extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_out/6_final.spef
}
# The constraints are read again after the parasitics, as sign-off reads them: their port budgets count from the
# register nearest the mean clock arrival when they are read, and the first reading, without parasitics, took
# another register. Run 020's report read -7.6 ps of hold at FF on five port paths that read +1.2 ps this way.
read_sdc $project_dir/constraints/p2pr.sdc
report_corner_slack 6_final
report_stage 6_final
