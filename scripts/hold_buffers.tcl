# hold-repair buffers of a database, counted by what their chains reach
# HOLD_ODB is the database; with HOLD_EARLIER, the buffers already in that earlier database are counted apart.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

proc hold_names {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set names [$inst getName] 1 }
    }
    return $names
}

# hold buffers and plain buffers are passed through, so a chain ends at the pins that it delays
proc passes {inst} {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { return 1 }
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc pin_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getName] eq $::sram_master} { return data }
    if {[$master isSequential] && $pin eq "SI"} { return scan }
    if {[$master isSequential] && $pin eq "D"} { return data }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# kinds of pin at the end of the chain below an instance
proc ends {inst} {
    set name [$inst getName]
    if {[info exists ::ends_of($name)]} { return $::ends_of($name) }
    set ::ends_of($name) {}
    set kinds {}
    set net [output_net $inst]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[passes $load]} {
                lappend kinds {*}[ends $load]
            } else {
                lappend kinds [pin_kind $iterm]
            }
        }
        if {[llength [$net getBTerms]]} { lappend kinds other }
    }
    set ::ends_of($name) [lsort -unique $kinds]
    return $::ends_of($name)
}

# whether the chain above an instance starts at an input port
proc from_port {inst} {
    set name [$inst getName]
    if {[info exists ::from_port_of($name)]} { return $::from_port_of($name) }
    set ::from_port_of($name) 0
    set net [input_net $inst]
    set found 0
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set found 1 }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [passes [$iterm getInst]]} { set found [from_port [$iterm getInst]] }
        }
    }
    set ::from_port_of($name) $found
    return $found
}

if {![info exists ::env(HOLD_ODB)] || ![file exists $::env(HOLD_ODB)]} { error "hold_buffers: set HOLD_ODB to a database" }

set earlier {}
if {[info exists ::env(HOLD_EARLIER)]} {
    if {![file exists $::env(HOLD_EARLIER)]} { error "hold_buffers: no database $::env(HOLD_EARLIER)" }
    set earlier_db [odb::dbDatabase_create]
    odb::read_db $earlier_db $::env(HOLD_EARLIER)
    set earlier [hold_names [[$earlier_db getChip] getBlock]]
    odb::dbDatabase_destroy $earlier_db
    puts "hold_buffers: [dict size $earlier] in $::env(HOLD_EARLIER)"
}

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

set kinds {port scan data other}
set stages [expr {[dict size $earlier] ? {earlier added} : {all}}]
foreach kind $kinds { foreach stage $stages { set count($kind,$stage) 0 } }
set total 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set reached [ends $inst]
    if {[from_port $inst]} {
        set kind port
    } elseif {"scan" in $reached} {
        set kind scan
    } elseif {"data" in $reached} {
        set kind data
    } else {
        set kind other
    }
    if {![dict size $earlier]} {
        set stage all
    } else {
        set stage [expr {[dict exists $earlier [$inst getName]] ? "earlier" : "added"}]
    }
    incr count($kind,$stage)
    incr total
}

set labels {port "port path" scan "scan input" data "data" other "other pins"}
puts "hold_buffers: $total in $::env(HOLD_ODB)"
puts [format "%-12s %s" kind [join [lmap stage $stages { format %8s $stage }] ""]]
foreach kind $kinds {
    puts [format "%-12s %s" [dict get $labels $kind] [join [lmap stage $stages { format %8d $count($kind,$stage) }] ""]]
}
