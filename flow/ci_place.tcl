source [file join [file dirname [info script]] load.tcl]
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set failures {}

# every object query in the SDC must match something
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command _ci_$command
    proc $command {args} [format {
        set found [_ci_%1$s {*}$args]
        if {![llength $found]} { lappend ::failures "sdc: %1$s $args matches nothing" }
        return $found
    } $command]
}
set sdc_mode $::env(CHECK_MODE)
read_sdc $project_dir/constraints/p2pr.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename _ci_$command $command
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# constrained as sign-off reads it in this mode: no unclocked register, missing delay or unconstrained endpoint
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    lappend failures "sta $sdc_mode: [lindex $problem 0] [lrange $problem 1 5]"
}
if {$sdc_mode ne "func"} {
    foreach failure $failures { puts "FAIL $failure" }
    puts "ci-place $sdc_mode: [llength $failures] failures"
    exit [expr {[llength $failures] > 0}]
}

# macros placed, inside the core, on the grid and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend failures "macro: $name is [$inst getPlacementStatus]" }
    if {[$inst getOrient] ni {R0 MY}} { lappend failures "macro: $name is [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro: $name is off the manufacturing grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
# the grid with its fixed instances, since every cell's supply pins were checked above
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "supply: $net $message" }
}

foreach failure $failures { puts "FAIL $failure" }
puts "ci-place $sdc_mode: [llength $failures] failures"
if {[llength $failures]} { exit 1 }
