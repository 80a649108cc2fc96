source [file join [file dirname [info script]] load.tcl]
load_stage $::env(SYNTH_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# area with every DFFHQN counted as its scan twin
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
        set sram_width [um [$master getWidth]]
        set sram_height [um [$master getHeight]]
        set sram_area [expr {$sram_area + $sram_width * $sram_height}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {[llength $srams] != 8} {
    error "floorplan: found [llength $srams] instances of $sram_master, expected 8"
}

# outline
# The core is fixed at RTL freeze. The netlist entering placement must still fit it at the target utilization.
set m $core_margin
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
set start_utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2 with scan, SRAMs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, %.1f%%" \
    $cell_area $sram_area $core_width $core_height $die_width $die_height [expr {100 * $start_utilization}]]
if {$start_utilization > $target_utilization + 0.01} {
    error [format "floorplan: the netlist fills %.1f%% of the frozen core" [expr {100 * $start_utilization}]]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

source $flow_dir/scan_replace.tcl

# slices, band and host column
set core_x0 $m
set core_y0 $m
set core_x1 [expr {$m + $core_width}]
set core_y1 [expr {$m + $core_height}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set slice_width [expr {($core_width - $host_column) / 4}]
if {$slice_width < 2 * $sram_width} {
    error "floorplan: slices of $slice_width um cannot hold two SRAMs side by side"
}

set band_density 0.0
foreach name $band_layers {
    set band_density [expr {$band_density + 1.0 / [um [[$tech findLayer $name] getPitch]]}]
}
set band_height [expr {ceil($band_wires / ($band_track_use * $band_density) / $row_height) * $row_height}]
set band_bottom [expr {$centre_y - $band_height / 2}]
set band_top [expr {$centre_y + $band_height / 2}]
puts [format "floorplan: slice %.3f um, band %.3f um (%d wires at %.1f tracks/um, %.0f%% used)" \
    $slice_width $band_height $band_wires $band_density [expr {100 * $band_track_use}]]

# queue SRAMs against the band, the south ones mirrored so that every pin edge faces its own slice
set inset [expr {($slice_width - 2 * $sram_width) / 4}]
foreach inst $srams {
    if {![regexp {g_port\\?\[(\d+)\\?\]} [$inst getName] -> port]} {
        error "floorplan: cannot tell the port of [$inst getName]"
    }
    set slice_x0 [expr {$core_x0 + ($port % 4) * $slice_width}]
    if {$port < 4} {
        set x [expr {$slice_x0 + $inset}]
        set y [expr {$band_bottom - $sram_height}]
        set orient MY
    } else {
        set x [expr {$slice_x0 + $slice_width - $inset - $sram_width}]
        set y $band_top
        set orient R0
    }
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
    set y [expr {$core_y0 + ($port < 4 ? floor(($y - $core_y0) / $row_height) : ceil(($y - $core_y0) / $row_height)) * $row_height}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    # Every signal pin sits on the M4 pitch, but on the row grid the pin centres fall between two M4 tracks, and
    # the detailed router then finds no access to them (run 011). The SRAM moves away from the band until its
    # pins lie on the tracks.
    set pin_box [[$inst findITerm {rd_out[0]}] getBBox]
    set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
    set m4_origin [lindex $m4_tracks 0]
    set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
    set off_track [expr {($pin_centre - $m4_origin) % $m4_pitch}]
    if {$off_track != 0} {
        set shift [expr {$port < 4 ? -$off_track : $m4_pitch - $off_track}]
        $inst setLocation [dbu $x] [expr {[dbu $y] + $shift}]
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at (%.3f %.3f)-(%.3f %.3f)" [$inst getName] $orient \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# boundary pins
proc pin_key {name} {
    regexp {^(?:[a-z]+\d*_)(?:in_|out_)?([a-z]+)(?:\[(\d+)\])?$} $name -> signal bit
    set rank [lsearch {en valid sop eop source data in out ready} $signal]
    if {$rank < 0} { set rank 99 }
    format "%02d %s %05d" $rank $signal [expr {$bit eq "" ? 0 : $bit}]
}

proc ordered {pattern} {
    set keyed {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} { lappend keyed [list [pin_key $name] $name] }
    }
    set names {}
    foreach item [lsort -index 0 $keyed] { lappend names [lindex $item 1] }
    return $names
}

proc track_near {layer_name along value} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set tracks [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    um [expr {$origin + round(([dbu $value] - $origin) / double($step)) * $step}]
}

# spread names evenly over [start, end] along one edge, alternating the edge's layers
proc place_edge {edge names start end} {
    set layers [dict get $::pin_layers $edge]
    set count [llength $names]
    set step [expr {($end - $start) / double($count)}]
    set along [expr {$edge in {south north} ? "x" : "y"}]
    set half [expr {$::pin_length / 2}]
    for {set k 0} {$k < $count} {incr k} {
        set layer_name [lindex $layers [expr {$k % [llength $layers]}]]
        set position [track_near $layer_name $along [expr {$start + ($k + 0.5) * $step}]]
        set width [um [[$::tech findLayer $layer_name] getWidth]]
        switch $edge {
            south { set location [list $position $half]; set size [list $width $::pin_length] }
            north { set location [list $position [expr {$::die_height - $half}]]; set size [list $width $::pin_length] }
            west { set location [list $half $position]; set size [list $::pin_length $width] }
            east { set location [list [expr {$::die_width - $half}] $position]; set size [list $::pin_length $width] }
        }
        place_pin -pin_name [lindex $names $k] -layer $layer_name -location $location -pin_size $size \
            -force_to_die_boundary
    }
}

for {set slice 0} {$slice < 4} {incr slice} {
    set start [expr {$core_x0 + $slice * $slice_width + 0.5}]
    set end [expr {$start + $slice_width - 1.0}]
    foreach {edge port} [list south $slice north [expr {$slice + 4}]] {
        place_edge $edge [concat [ordered ingress${port}_*] [ordered ack${port}_*] [ordered egress${port}_*]] $start $end
    }
}

set host_span [expr {$core_height / 8}]
for {set port 0} {$port < 8} {incr port} {
    set start [expr {$core_y0 + $port * $host_span + 0.5}]
    place_edge east [ordered host${port}_*] $start [expr {$start + $host_span - 1.0}]
}

set west_pitch [expr {6 * [um [[$tech findLayer M6] getPitch]]}]
set config_pins [concat [ordered cfg_in_*] [ordered cfg_out_*]]
set start [expr {$centre_y + 2 * $west_pitch}]
place_edge west $config_pins $start [expr {$start + [llength $config_pins] * $west_pitch}]
place_edge west clk [expr {$centre_y - $west_pitch / 2}] [expr {$centre_y + $west_pitch / 2}]
set test_pins [lreverse [concat rst_n [ordered scan_en] [ordered scan_in*] [ordered scan_out*]]]
set end [expr {$centre_y - 2 * $west_pitch}]
place_edge west $test_pins [expr {$end - [llength $test_pins] * $west_pitch}] $end

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] pins have no edge, first [lrange $unplaced 0 4]"
}

# taps, with rows cut around the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# start figure for the floorplan check, and the cuts that the route census reads
odb::dbDoubleProperty_create $block start_area_um2 [expr {$cell_area + $sram_area}]
odb::dbDoubleProperty_create $block slice_width_um $slice_width
odb::dbDoubleProperty_create $block band_bottom_um $band_bottom
odb::dbDoubleProperty_create $block band_top_um $band_top

write_stage $flow_out/2_floorplan.odb
report_stage 2_floorplan
