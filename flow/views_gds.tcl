set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]

read_db $::env(VIEWS_ODB)
set db [ord::get_db]
set gds $::env(VIEWS_GDS)
set def [file join $::env(VIEWS_WORK) p2pr.def]
write_def $def

# cells kept as instances
# The LEFs go by absolute path, because the platform's technology file names them relative to the DEF's folder,
# and a DEF streamed from elsewhere would lose its vias with only a warning.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set libraries {}
foreach lib [$db getLibs] {
    set name [$lib getName]
    if {[regexp {^asap7sc7p5t_28_(\w+)_1x_220121a$} $name -> flavour]} {
        lappend lefs $platform_dir/lef/$name.lef
        lappend libraries $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
    }
}
lappend lefs $platform_dir/lef/$sram_master.lef

# The kit has no layout for the SRAM, which stays an empty cell of its own name.
set partial [file rootname $gds].partial.gds
exec $::env(PYTHON_EXE) $flow_dir/stream_gds.py --tech $platform_dir/KLayout/asap7.lyt --def $def \
    --top $design --out $partial --lef {*}$lefs --gds {*}$libraries --allow-empty $sram_master >@ stdout 2>@ stderr
file delete $def
file rename -force $partial $gds
