set project_dir [file dirname [file dirname [file normalize [info script]]]]
set list_file [expr {[info exists ::env(BANNED_CELLS)] ? $::env(BANNED_CELLS) : "$project_dir/build/kit/banned_cells.txt"}]
set class_names {drive "inverters and buffers below x2" slvt-flop "SLVT flops" complex "AOI and OAI cells of more than four inputs"}

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    puts "FAIL database: CHECK_ODB names no readable database"
    exit 1
}
if {![file readable $list_file]} {
    puts "FAIL list: cannot read $list_file (make kit writes it)"
    exit 1
}

# the kit update's list, a cell and its class on each line
set class_of [dict create]
set source [open $list_file]
while {[gets $source line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 2 || ![dict exists $class_names [lindex $line 1]]} {
        puts "FAIL list: unreadable line in $list_file: $line"
        exit 1
    }
    dict set class_of {*}$line
}
close $source
foreach class [dict keys $class_names] {
    if {$class ni [dict values $class_of]} {
        puts "FAIL list: $list_file names no cell of class $class"
        exit 1
    }
}

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set counts [dict create]
set found [dict create]
set total 0
foreach inst [$block getInsts] {
    incr total
    set master [[$inst getMaster] getName]
    if {![dict exists $class_of $master]} continue
    set class [dict get $class_of $master]
    dict incr counts $class
    dict set found $class $master [expr {[dict exists $found $class $master] ? [dict get $found $class $master] + 1 : 1}]
    dict lappend names $class "[$inst getName] ($master)"
}
if {!$total} {
    puts "FAIL database: no instances in $::env(CHECK_ODB)"
    exit 1
}
puts "banned cells: [dict size $class_of] in the list, $total instances in the database"

set failed 0
dict for {class words} $class_names {
    if {![dict exists $counts $class]} {
        puts "PASS $class: no $words"
        continue
    }
    set masters {}
    foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $found $class]] {
        lappend masters "$count $master"
    }
    puts "FAIL $class: [dict get $counts $class] instances of $words ([join $masters {, }])"
    foreach name [lrange [dict get $names $class] 0 9] { puts "     $name" }
    incr failed
}
puts "banned-cell check: [expr {[dict size $class_names] - $failed}] of [dict size $class_names] classes clear"
exit [expr {$failed > 0}]
