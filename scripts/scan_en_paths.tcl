set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl
set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set_thread_count [expr {[info exists ::env(PATHS_THREADS)] ? $::env(PATHS_THREADS) : $flow_threads}]

# setup at SS and hold at FF of the paths from scan_en in shift mode, for the run records; it judges nothing
set corner $::env(PATHS_CORNER)
set sdc [expr {[info exists ::env(PATHS_SDC)] ? $::env(PATHS_SDC) : "$project_dir/constraints/p2pr.sdc"}]
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
foreach file [concat [list $::env(PATHS_ODB) $sdc] $spef] {
    if {![file readable $file]} { error "scan_en paths: cannot read $file" }
}

# one corner's libraries
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
read_liberty $platform_dir/lib/NLDM/$sram_master.lib

read_db $::env(PATHS_ODB)
if {$spef ne ""} {
    read_spef $spef
} else {
    # an unrouted stage: wires estimated from placement, as the flow does
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_sdc $sdc

set check [dict get {SS max FF min} $corner]
puts "scan_en paths: $corner, [file tail $sdc], [dict get {max setup min hold} $check]"
report_checks -from [get_ports scan_en] -path_delay $check -group_path_count 3 -endpoint_path_count 1 \
    -format end
report_checks -from [get_ports scan_en] -path_delay $check -fields {fanout cap slew} -digits 1
