define_corners slow fast

# The common loader reads the slow libraries only. Each one it names is read into the slow corner and its fast
# twin into the fast corner. The SRAM has one typical view, which both corners take.
rename read_liberty read_liberty_single
proc read_liberty {file} {
    read_liberty_single -corner slow $file
    read_liberty_single -corner fast [string map {_SS_ _FF_} $file]
}
source [file join [file dirname [info script]] load.tcl]
rename read_liberty {}
rename read_liberty_single read_liberty

# SLVT clock buffers
foreach {corner code} {slow SS fast FF} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_${code}_nldm_220122.lib.gz
}

proc report_corner_slack {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

# register clock pins at the slow corner, clock gates and SRAMs left out: latency, and slew against the
# 55 ps aim at TT, which is about 72 ps at SS
proc report_clock_sinks {stage} {
    set latencies {}
    set slews {}
    set over 0
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master] || $master eq $::sram_master} continue
        lappend latencies [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max]
        lappend slews $slew
        if {$slew > 72.0} { incr over }
    }
    puts [format "%s: %d register clock pins, latency %.1f to %.1f ps, mean %.1f ps; slew up to %.1f ps, %d over 72 ps" \
        $stage [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
        [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [tcl::mathfunc::max {*}$slews] $over]
}
