# expect: complex
# one AO221 moved to the AOI221 of the same pins

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^AO221x1_(ASAP7_75t_(L|R))$} $name -> suffix]} {
        set gate [$db findMaster AOI221x1_$suffix]
        if {$gate ne "NULL" && [$inst swapMaster $gate]} {
            puts "case: [$inst getName] swapped to [$gate getName]"
            break
        }
    }
}
