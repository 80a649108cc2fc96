set slvt_limit 0.35
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set vts {L R SL}
set vt_names {L LVT R RVT SL SLVT}

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    puts "FAIL database: CHECK_ODB names no readable database"
    exit 1
}
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set passed 0
set failed 0

proc verdict {name problems} {
    if {[llength $problems]} {
        puts "FAIL $name: [lindex $problems 0]"
        foreach problem [lrange $problems 1 9] { puts "     $problem" }
        if {[llength $problems] > 10} { puts "     and [expr {[llength $problems] - 10}] more" }
        incr ::failed
    } else {
        puts "PASS $name"
        incr ::passed
    }
}

proc share {part whole} {
    expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

# count by class and threshold voltage
set logic [dict create L 0 R 0 SL 0]
set physical [dict create L 0 R 0 SL 0]
set flops [dict create L 0 R 0 SL 0]
set latches [dict create L 0 R 0 SL 0]
set gates [dict create L 0 R 0 SL 0]
set blocks 0
set unclassified {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr blocks
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        lappend unclassified $name
        continue
    }
    if {[$master getType] in $physical_types} {
        dict incr physical $vt
        continue
    }
    dict incr logic $vt
    if {[regexp {^(DFF|SDF)} $name]} {
        dict incr flops $vt
    } elseif {[regexp {^(DHL|DLL)} $name]} {
        dict incr latches $vt
    } elseif {[regexp {^ICG} $name]} {
        dict incr gates $vt
    }
}
set logic_total [tcl::mathop::+ {*}[dict values $logic]]
set physical_total [tcl::mathop::+ {*}[dict values $physical]]
set all_total [expr {$logic_total + $physical_total}]

puts [format "instances: %d standard cells, %d physical-only (tap, filler, decap), %d macros" \
    $logic_total $physical_total $blocks]
puts [format "%-6s %10s %8s %14s %8s %7s %8s %6s" Vt cells share "with physical" share flops latches gates]
foreach vt $vts {
    set with_physical [expr {[dict get $logic $vt] + [dict get $physical $vt]}]
    puts [format "%-6s %10d %7.2f%% %14d %7.2f%% %7d %8d %6d" [dict get $vt_names $vt] \
        [dict get $logic $vt] [share [dict get $logic $vt] $logic_total] \
        $with_physical [share $with_physical $all_total] \
        [dict get $flops $vt] [dict get $latches $vt] [dict get $gates $vt]]
}

# every cell is of the kit's three libraries
set problems {}
if {$logic_total == 0} { lappend problems "no standard cells in the database" }
foreach name [lsort -unique $unclassified] {
    lappend problems "$name has no threshold voltage suffix"
}
verdict classes $problems

# The share counts the standard cells that carry logic. Tap, filler and decap cells are left out,
# because their number follows the core area and not the mapping.
set problems {}
set slvt_share [share [dict get $logic SL] $logic_total]
if {$slvt_share > 100.0 * $slvt_limit} {
    lappend problems [format "SLVT is %.2f%% of the standard cells (%d of %d), limit %.0f%%" \
        $slvt_share [dict get $logic SL] $logic_total [expr {100.0 * $slvt_limit}]]
}
verdict slvt-share $problems

set problems {}
if {[dict get $flops SL] > 0} {
    lappend problems "[dict get $flops SL] flops are SLVT"
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF).*_ASAP7_75t_SL$} $name]} { lappend problems "[$inst getName] ($name)" }
    }
}
verdict slvt-flops $problems

puts "cell checks: $passed passed, $failed failed"
exit [expr {$failed > 0}]
