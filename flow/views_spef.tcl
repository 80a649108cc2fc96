read_db $::env(VIEWS_ODB)

# The database carries the via resistances that the flow set, and the rules file gives the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)

set spef $::env(VIEWS_SPEF)
write_spef $spef.partial
file rename -force $spef.partial $spef
