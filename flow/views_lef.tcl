read_db $::env(VIEWS_ODB)

# Every layer that holds a shape is covered whole, since the block leaves the parent no usable track over it.
set lef $::env(VIEWS_LEF)
write_abstract_lef -bloat_occupied_layers $lef.partial
file rename -force $lef.partial $lef
