set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl
set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set_thread_count $flow_threads

set insertion_limit 350.0
set skew_limit 80.0
set corners {SS TT FF}
set modes {func shift}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

if {![info exists ::env(CLOCK_ODB)]} { fail "CLOCK_ODB names no database" }
if {![file readable $::env(CLOCK_ODB)]} { fail "cannot read $::env(CLOCK_ODB)" }

if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)
    set mode $::env(CLOCK_MODE)
    set label "$corner $mode"
    if {![file readable $::env(CLOCK_SPEF)]} { fail "$label: cannot read $::env(CLOCK_SPEF)" }

    # one corner's libraries
    source $platform_dir/liberty_suppressions.tcl
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    read_liberty $platform_dir/lib/NLDM/$sram_master.lib

    read_db $::env(CLOCK_ODB)
    read_spef $::env(CLOCK_SPEF)

    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc $project_dir/constraints/p2pr.sdc

    if {![llength [all_clocks]]} { fail "$label: no clock" }
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} { fail "$label: [get_name $clock] is not propagated" }
    }

    # sinks: register clock pins, clock gates left out, and every SRAM clock pin
    set registers {}
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match ICG* $master] && $master ne $sram_master} { lappend registers $pin }
    }
    set srams [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == clk"]
    set sram_count [llength [get_cells -filter "ref_name == $sram_master" *]]
    if {![llength $registers]} { fail "$label: no register clock pins" }
    if {!$sram_count || [llength $srams] != $sram_count} { fail "$label: found [llength $srams] SRAM clock pins for $sram_count SRAMs" }

    # latency of the rising edge at each sink, midway between its early and late arrival
    set unclocked {}
    set latencies {}
    foreach group {registers srams} {
        set times($group) {}
        foreach pin [set $group] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
                lappend unclocked [get_full_name $pin]
                continue
            }
            set latency [expr {($late + $early) / 2}]
            lappend times($group) $latency
            lappend latencies [list $latency [get_full_name $pin]]
        }
    }
    if {[llength $unclocked]} { fail "$label: [llength $unclocked] sinks unclocked, first [lindex $unclocked 0]" }

    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_pin
    lassign [lindex $latencies end] insertion latest_pin
    set skew [expr {$insertion - $earliest}]
    puts [format "CLOCK %s: insertion %.1f ps, skew %.1f ps, %d registers %.1f to %.1f ps, %d SRAMs %.1f to %.1f ps" \
        $label $insertion $skew [llength $times(registers)] [tcl::mathfunc::min {*}$times(registers)] \
        [tcl::mathfunc::max {*}$times(registers)] [llength $times(srams)] [tcl::mathfunc::min {*}$times(srams)] \
        [tcl::mathfunc::max {*}$times(srams)]]
    set failed 0
    if {$insertion > $insertion_limit} {
        puts [format "FAIL %s: insertion %.1f ps over %.0f ps at %s" $label $insertion $insertion_limit $latest_pin]
        set failed 1
    }
    if {$skew > $skew_limit} {
        puts [format "FAIL %s: skew %.1f ps over %.0f ps from %s to %s" $label $skew $skew_limit $earliest_pin $latest_pin]
        set failed 1
    }
    exit $failed
}

# extraction, once for every corner
set odb $::env(CLOCK_ODB)
set work [expr {[info exists ::env(CLOCK_WORK)] ? $::env(CLOCK_WORK) : [file join [file dirname $odb] clock]}]
file mkdir $work
read_db $odb
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
    puts "case: [file tail $::env(CLOCK_CASE)]"
    source $::env(CLOCK_CASE)
    set odb $work/case.odb
    write_db $odb
}
if {![$block designIsRouted 0]} { fail "[file tail $odb] is not routed" }
set rules [expr {[info exists ::env(CLOCK_RULES)] ? $::env(CLOCK_RULES) : "$platform_dir/rcx_patterns.rules"}]
if {![file readable $rules]} { fail "cannot read the extraction rules $rules" }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef $work/p2pr.spef
write_spef $spef

# one session for each corner and mode
set failures 0
set ::env(CLOCK_ODB) $odb
set ::env(CLOCK_SPEF) $spef
foreach mode $modes {
    foreach corner $corners {
        set ::env(CLOCK_CORNER) $corner
        set ::env(CLOCK_MODE) $mode
        set status [catch {exec openroad -threads $flow_threads -no_init -exit [info script] 2>@1} output]
        set lines [lsearch -all -inline -regexp [split $output \n] {^(CLOCK|FAIL) }]
        foreach line $lines { puts [regsub {^CLOCK } $line {}] }
        if {$status} {
            incr failures
            if {![llength [lsearch -all -inline $lines {FAIL *}]]} {
                puts "FAIL $corner $mode: the session stopped without a result"
                puts [join [lrange [split $output \n] end-10 end] \n]
            }
        } elseif {![llength $lines]} {
            incr failures
            puts "FAIL $corner $mode: the session printed no result"
        }
    }
}
puts [format "clock report: %d of %d corner and mode pairs within %.0f ps insertion and %.0f ps skew" \
    [expr {[llength $corners] * [llength $modes] - $failures}] [expr {[llength $corners] * [llength $modes]}] \
    $insertion_limit $skew_limit]
exit [expr {$failures > 0}]
