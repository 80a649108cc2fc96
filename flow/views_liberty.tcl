set flow_dir [file dirname [file normalize [info script]]]
set corner $::env(VIEWS_CORNER)
set code [dict get {slow SS fast FF} $corner]

# one corner a session, because with both loaded the fast model takes the slow clock-to-output
rename read_liberty read_liberty_single
proc read_liberty {file} {
    read_liberty_single [string map [list _SS_ _${::code}_] $file]
}
source $flow_dir/load.tcl
rename read_liberty {}
rename read_liberty_single read_liberty
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_${code}_nldm_220122.lib.gz

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# model constraints
# write_timing_model counts the driving cell of the clock port into every arc, which hides about 25 ps of hold
# from the parent, so the functional mode's SDC is read without set_driving_cell.
set model_sdc [file join $::env(VIEWS_WORK) p2pr_model_$corner.sdc]
set source [open $project_dir/constraints/p2pr.sdc]
set kept {}
set dropped 0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
close $source
if {!$dropped} { error "views: constraints/p2pr.sdc has no set_driving_cell line to leave out" }
file mkdir [file dirname $model_sdc]
set sink [open $model_sdc w]
puts -nonewline $sink [join $kept \n]
close $sink

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $model_sdc

# the parent times scan_en against clk in scan test, so the model keeps its setup and hold arcs
unset_case_analysis [get_ports scan_en]

set liberty $::env(VIEWS_LIBERTY)
write_timing_model -library_name p2pr_$corner -cell_name $design $liberty.partial

# supply pins as pg_pin
# The model writes VDD and VSS as signal inputs without arcs, which a parent would take for unconnected inputs.
set handle [open $liberty.partial]
set text [read $handle]
close $handle
if {![regexp {\n\s*nom_voltage\s*:\s*([\d.]+)\s*;} $text -> volts]} { error "views: the model has no nom_voltage" }
set supplies 0
foreach {net type level} [list VDD primary_power $volts VSS primary_ground 0] {
    set pin "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[\\d.\]+;\\s*\\}"
    incr supplies [regsub $pin $text "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}" text]
    regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map ($net, $level);\n" text
}
if {$supplies != 2} { error "views: $supplies of the two supply pins found in the model" }
set handle [open $liberty.partial w]
puts -nonewline $handle $text
close $handle
file rename -force $liberty.partial $liberty
