set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl
set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set_thread_count $flow_threads
set slew_limit 60.0

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

if {![info exists ::env(TIMING_ODB)] || ![file readable $::env(TIMING_ODB)]} { fail "TIMING_ODB names no readable database" }
if {![info exists ::env(TIMING_RULES)] || ![file readable $::env(TIMING_RULES)]} { fail "TIMING_RULES names no readable rules" }
if {![info exists ::env(TIMING_WORK)]} { fail "TIMING_WORK names no folder for the parasitics" }

if {[info exists ::env(TIMING_CORNER)]} {
    set corner $::env(TIMING_CORNER)
    set mode $::env(TIMING_MODE)

    # one corner's libraries, as sign-off reads them
    source $platform_dir/liberty_suppressions.tcl
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    read_liberty $platform_dir/lib/NLDM/$sram_master.lib
    read_db $::env(TIMING_ODB)
    read_spef $::env(TIMING_SPEF)
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc $project_dir/constraints/p2pr.sdc

    set figures {}
    if {$corner eq "SS"} {
        lappend figures [format "setup WNS %.1f ps, %d endpoints missed" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
            [sta::endpoint_violation_count max]]
        # the missed endpoints and the worst path, for the reader
        set report [file join $::env(TIMING_WORK) ${corner}_${mode}_setup.rpt]
        report_checks -path_delay max -group_path_count 20 -format end -unique_paths_to_endpoint > $report
        report_checks -path_delay max -fields {fanout cap slew input_pins} -digits 1 >> $report
    }
    if {$corner eq "FF"} {
        lappend figures [format "hold WNS %.1f ps, %d endpoints missed" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
            [sta::endpoint_violation_count min]]
    }

    # clock latency at each sink, midway between its early and late arrival, SRAM clock pins included
    if {$mode eq "func"} {
        set latencies {}
        set slews {}
        foreach pin [all_registers -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match ICG* $master]} continue
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
                fail "$corner $mode: [get_full_name $pin] is unclocked"
            }
            lappend latencies [expr {($late + $early) / 2}]
            if {$master eq $sram_master} continue
            set vertex [lindex [$pin vertices] 0]
            lappend slews [sta::time_sta_ui [tcl::mathfunc::max [$vertex slew rise max] [$vertex slew fall max]]]
        }
        set insertion [tcl::mathfunc::max {*}$latencies]
        lappend figures [format "insertion %.1f ps, skew %.1f ps" $insertion [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]]
        if {$corner eq "TT"} {
            set over [llength [lmap slew $slews { if {$slew > $slew_limit} { set slew } else continue }]]
            lappend figures [format "register clock-pin slew worst %.1f ps, %d of %d pins over %.0f ps" \
                [tcl::mathfunc::max {*}$slews] $over [llength $slews] $slew_limit]
        }
    }
    puts "TIMING $corner $mode: [join $figures {, }]"
    exit 0
}

# extraction on the given rules, then one session for each corner
set work $::env(TIMING_WORK)
file mkdir $work
read_db $::env(TIMING_ODB)
if {![[ord::get_db_block] designIsRouted 0]} { fail "[file tail $::env(TIMING_ODB)] is not routed" }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TIMING_RULES)
set ::env(TIMING_SPEF) $work/p2pr.spef
write_spef $::env(TIMING_SPEF)

set lines {}
foreach {corner mode} {SS func TT func FF func FF shift} {
    set ::env(TIMING_CORNER) $corner
    set ::env(TIMING_MODE) $mode
    if {[catch {exec openroad -threads $flow_threads -no_init -exit [info script] 2>@1} output]} {
        puts [join [lrange [split $output \n] end-10 end] \n]
        fail "$corner $mode: the session stopped"
    }
    set found [lsearch -all -inline [split $output \n] {TIMING *}]
    if {[llength $found] != 1} { fail "$corner $mode: the session printed no result" }
    lappend lines [string range [lindex $found 0] 7 end]
}
puts "timing of [file tail $::env(TIMING_ODB)] on [file tail [file dirname $::env(TIMING_RULES)]]/[file tail $::env(TIMING_RULES)]:"
foreach line $lines { puts "  $line" }
