source [file join [file dirname [info script]] corners.tcl]

read_db $::env(VIEWS_ODB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_SPEF)
}

# the mode's constraints as sign-off reads them, scan_en held and the tree built
set ::SIGNOFF_MODE $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/p2pr.sdc
foreach corner {slow fast} {
    puts [format "views: %s mode, %s corner, mean clock arrival %.1f ps" $::SIGNOFF_MODE $corner \
        [mean_clock_arrival core_clk $corner]]
}

set sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $sdc.partial
file rename -force $sdc.partial $sdc
