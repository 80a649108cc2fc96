# a port budget must start at the mean clock arrival of the registers once the tree is built
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

set odb $::env(CHECK_ODB)
set port [expr {[info exists ::env(CHECK_PORT)] ? $::env(CHECK_PORT) : "host0_ready"}]
set budget [expr {[info exists ::env(CHECK_BUDGET)] ? $::env(CHECK_BUDGET) : 650.0}]

# the clock tree's buffers are SLVT, which load.tcl leaves to the flow's corners; without them the clock stops at
# the root buffer and no register is reached
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_db $odb
set ::clock_tree_built 1
# The parasitics go in ahead of the constraints, as sign-off reads them: the constraints take the register nearest
# the mean clock arrival when they are read as the reference, and read without wires they took one 79 ps after the
# mean on run 020's tree, so the check failed on a reference that neither the flow nor sign-off uses.
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$project_dir/constraints/p2pr.sdc"}]
read_sdc $sdc
estimate_parasitics -placement

set mean [mean_clock_arrival core_clk]
if {$mean <= 0.0} {
    puts "FAIL no clock tree: mean clock arrival is $mean ps"
    exit 1
}

# the launch of the input path, as the timer reads it
sta::redirect_string_begin
report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded
set report [sta::redirect_string_end]
set launch ""
foreach line [split $report "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+input external delay} $line -> delay time]} {
        set launch $time
    }
}
if {$launch eq ""} {
    puts "FAIL no input external delay line for $port"
    puts $report
    exit 1
}

# The constraints' reference is the register nearest the mean of the registers' latencies taken midway between
# early and late, but a setup path launches at its late arrival, about 5% (20 ps here) later. So the launch is
# compared with the mean of the registers' late arrivals (clock gates and SRAMs left out, as the constraints leave
# them out). Until run 020 it was compared with the midway mean, and passed on run 019 only because the register
# taken there was clocked 16 ps before the mean.
set lates {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq $sram_master} continue
    lappend lates [get_property $pin arrival_max_rise]
}
if {![llength $lates]} {
    puts "FAIL no register clock pins"
    exit 1
}
set late_mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
set expected [expr {$late_mean + $budget}]
puts [format "%s: mean clock arrival %.1f ps (late %.1f ps), input arrives at %.1f ps, expected %.1f ps" $port $mean \
    $late_mean $launch $expected]
puts $report
# the reference is the register nearest the mean over all corners, so allow the sign-off's 30 ps port window
if {abs($launch - $expected) > 30.0} {
    puts [format "FAIL %s starts at %.1f ps, not at the mean clock arrival" $port [expr {$launch - $budget}]]
    exit 1
}
puts "PASS $port budget counts from the mean clock arrival"
