# expect: slvt-flop
# one scan flop moved to its SLVT twin

# the tree stage reads the SLVT library, so databases from it already hold the masters
set db [ord::get_db]
if {[$db findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
    read_lef -library [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] \
        platforms asap7 lef asap7sc7p5t_28_SL_1x_220121a.lef]
}

foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDFH.*_ASAP7_75t_(L|R)$} $name]} {
        set twin [$db findMaster [regsub {_(L|R)$} $name {_SL}]]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            puts "case: [$inst getName] swapped to [$twin getName]"
            break
        }
    }
}
