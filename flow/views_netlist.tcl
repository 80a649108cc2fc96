read_db $::env(VIEWS_ODB)

# fill and taps left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}

set netlist $::env(VIEWS_NETLIST)
if {$::env(VIEWS_SUPPLY)} {
    write_verilog -include_pwr_gnd -remove_cells $physical $netlist.partial
} else {
    write_verilog -remove_cells $physical $netlist.partial
}
file rename -force $netlist.partial $netlist
