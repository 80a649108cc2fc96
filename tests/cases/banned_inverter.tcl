# expect: drive
# one inverter moved back to x1 drive

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^INVx2_(ASAP7_75t_(L|R))$} $name -> suffix]} {
        set weak [$db findMaster INVx1_$suffix]
        if {$weak ne "NULL" && [$inst swapMaster $weak]} {
            puts "case: [$inst getName] swapped to [$weak getName]"
            break
        }
    }
}
