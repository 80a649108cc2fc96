read_db $::env(EXTRACT_ODB)

# The extractor drops the router's patches from the database, so this session writes the SPEF alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF).partial
file rename -force $::env(EXTRACT_SPEF).partial $::env(EXTRACT_SPEF)
