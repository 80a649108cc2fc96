# expect: slvt-share
# every RVT cell moved to its SLVT twin, as a flow with SLVT in place of RVT would map them

# the tree stage reads the SLVT library, so databases from it already hold the masters
set db [ord::get_db]
if {[$db findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
    read_lef -library [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] \
        platforms asap7 lef asap7sc7p5t_28_SL_1x_220121a.lef]
}

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $name]} continue
    set twin [$db findMaster [regsub {_R$} $name {_SL}]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "case: $swapped RVT cells swapped to SLVT"
