set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc um {value} { expr {$value / double($::dbu)} }

proc verdict {name problems} {
    if {[llength $problems]} {
        puts "FAIL $name: [lindex $problems 0]"
        foreach problem [lrange $problems 1 9] { puts "     $problem" }
        if {[llength $problems] > 10} { puts "     and [expr {[llength $problems] - 10}] more" }
        incr ::failed
    } else {
        puts "PASS $name"
        incr ::passed
    }
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

set srams {}
set cells_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} { lappend srams $inst }
    incr cells_area [expr {[$master getWidth] * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]

# utilization and outline
set problems {}
set start [odb::dbDoubleProperty_find $block start_area_um2]
set start_utilization 0
if {$start eq "NULL"} {
    lappend problems "the database records no start area"
} else {
    set start_utilization [expr {[$start getValue] * $dbu * $dbu / $core_area}]
}
if {$start_utilization > $target_utilization + 0.01} {
    lappend problems [format "start utilization %.3f, over the target %.2f" $start_utilization $target_utilization]
}
lassign $frozen_core frozen_width frozen_height
if {abs([um [$core dx]] - $frozen_width) > 0.001 || abs([um [$core dy]] - $frozen_height) > 0.001} {
    lappend problems [format "core %.3f x %.3f um, frozen at %.3f x %.3f um" [um [$core dx]] [um [$core dy]] \
        $frozen_width $frozen_height]
}
set utilization [expr {$cells_area / $core_area}]
if {$utilization > $target_utilization + 0.10} {
    lappend problems [format "utilization %.3f is more than 10 points over the start" $utilization]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $die_aspect) > 0.01} {
    lappend problems [format "die aspect %.3f, target %.2f" $aspect $die_aspect]
}
puts [format "utilization: start %.3f, now %.3f, die %.3f x %.3f um" $start_utilization $utilization [um [$die dx]] [um [$die dy]]]
verdict utilization $problems

# orientation and staggering
set problems {}
if {[llength $srams] != 8} { lappend problems "[llength $srams] SRAMs, expected 8" }
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $srams {
    set box [$inst getBBox]
    set south [expr {[$box yMax] <= $centre_y}]
    set expected [expr {$south ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        lappend problems "[$inst getName] is [$inst getOrient], its pin edge must face its slice ($expected)"
    }
    foreach other $srams {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]} {
            lappend problems "a vertical cut crosses [$inst getName] and [$other getName]"
        }
    }
}
verdict orientation [lsort -unique $problems]

# halos and pin-side channels
set halo [expr {round($sram_halo * $dbu)}]
set channel [expr {round($pin_channel * $dbu)}]
set problems {}
foreach inst $srams {
    set name [$inst getName]
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach row [$block getRows] {
        if {[overlaps [box_of [$row getBBox]] $keep_out]} { lappend problems "row [$row getName] inside the halo of $name" }
    }
    foreach cell [$block getInsts] {
        if {$cell eq $inst || [[$cell getMaster] isBlock] || [$cell getPlacementStatus] eq "NONE"} continue
        if {[overlaps [box_of [$cell getBBox]] $keep_out]} { lappend problems "[$cell getName] inside the halo of $name" }
    }

    # the M4 pins sit on the west edge of the master, so R0 faces west and MY east
    if {[$inst getOrient] eq "MY"} {
        set lane [list $x1 $y0 [expr {$x1 + $channel}] $y1]
    } else {
        set lane [list [expr {$x0 - $channel}] $y0 $x0 $y1]
    }
    if {[lindex $lane 0] < [$core xMin] || [lindex $lane 2] > [$core xMax]} {
        lappend problems "the pin channel of $name leaves the core"
    }
    foreach other $srams {
        if {$other ne $inst && [overlaps [box_of [$other getBBox]] $lane]} {
            lappend problems "[$other getName] in the pin channel of $name"
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [overlaps [box_of [$blockage getBBox]] $lane]} {
            lappend problems "a placement blockage in the pin channel of $name"
        }
    }
    set covered 0
    foreach row [$block getRows] {
        set row_box [box_of [$row getBBox]]
        if {![overlaps $row_box $lane]} continue
        set dx [expr {min([lindex $row_box 2], [lindex $lane 2]) - max([lindex $row_box 0], [lindex $lane 0])}]
        set dy [expr {min([lindex $row_box 3], [lindex $lane 3]) - max([lindex $row_box 1], [lindex $lane 1])}]
        incr covered [expr {$dx * $dy}]
    }
    set open_area [expr {double($channel - $halo) * ($y1 - $y0)}]
    if {$covered < 0.9 * $open_area} {
        lappend problems [format "rows cover %.0f%% of the pin channel of %s" [expr {100.0 * $covered / $open_area}] $name]
    }
}
verdict keep-outs $problems

# pin edges, layers and order
proc pin_place {bterm} {
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} { return {} }
    set box [lindex [$bpin getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]
}

set problems {}
set edges {south {} north {} east {} west {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $top_supply_layer} { lappend problems "$name has a pin on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    set place [pin_place $bterm]
    if {![llength $place]} { lappend problems "$name is not placed"; continue }
    lassign $place x y layer
    if {[regexp {^(ingress|ack|egress)(\d)_} $name -> interface port]} {
        set edge [expr {$port < 4 ? "south" : "north"}]
        set rank [expr {($port % 4) * 3 + [lsearch {ingress ack egress} $interface]}]
    } elseif {[regexp {^host(\d)_} $name -> port]} {
        set edge east
        set rank $port
    } elseif {[regexp {^(cfg_in|cfg_out|clk|rst_n|scan)} $name -> group]} {
        set edge west
        set rank [lsearch {scan rst_n clk cfg_in cfg_out} $group]
    } else {
        lappend problems "$name belongs to no edge"
        continue
    }
    set on_edge [dict create south [expr {$y <= [$die yMin] + $dbu}] north [expr {$y >= [$die yMax] - $dbu}] \
        west [expr {$x <= [$die xMin] + $dbu}] east [expr {$x >= [$die xMax] - $dbu}]]
    if {![dict get $on_edge $edge]} { lappend problems "$name is not on the $edge edge" }
    if {$layer ni [dict get $pin_layers $edge]} { lappend problems "$name is on $layer" }
    dict lappend edges $edge [list [expr {$edge in {south north} ? $x : $y}] $rank $name]
}
dict for {edge pins} $edges {
    set previous {}
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin position rank name
        if {[llength $previous] && $rank < [lindex $previous 1]} {
            lappend problems "$name lies beyond [lindex $previous 2] on the $edge edge"
        }
        set previous $pin
    }
}
set clock [pin_place [$block findBTerm clk]]
if {[llength $clock] && abs([lindex $clock 1] - $centre_y) > 0.1 * $dbu} {
    lappend problems [format "clk is %.2f um from mid-height" [um [expr {abs([lindex $clock 1] - $centre_y)}]]]
}
verdict pins $problems

# scan chains from scan_in[k] to scan_out[k]
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    return $found
}

set problems {}
set lengths {}
set stitched 0
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend problems "scan_in\[$chain\] drives nothing"; continue }
    set loads [scan_loads [$bterm getNet]]
    set length 0
    while {1} {
        if {[llength $loads] != 1} {
            lappend problems "chain $chain breaks after $length flops ([llength $loads] next pins)"
            break
        }
        set next [lindex $loads 0]
        if {[string match scan_out* $next]} {
            if {$next ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends on $next" }
            break
        }
        incr length
        if {$length > $flops} { lappend problems "chain $chain loops"; break }
        set output [[$next findITerm QN] getNet]
        set loads [expr {$output eq "NULL" ? {} : [scan_loads $output]}]
    }
    lappend lengths $length
    incr stitched $length
}
if {$stitched != $flops} { lappend problems "$stitched of $flops scan flops are on chains" }
if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] > 0} {
    set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1.1} { lappend problems [format "chain lengths %s differ by %.0f%%" $lengths [expr {100 * ($spread - 1)}]] }
}
puts "chains: $lengths"
verdict chains $problems

# signal layers
set problems {}
set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$top > [[$tech findLayer M7] getRoutingLevel]} { lappend problems "max_routing_layer is $max_routing_layer" }
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $top} {
            lappend problems "[$net getName] has a route guide on [[$guide getLayer] getName]"
            break
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    for {set id 0} {$id < [$wire count]} {incr id} {
        $wire getShape $id $shape
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} {
            lappend problems "[$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}
verdict layers $problems

puts "floorplan checks: $passed passed, $failed failed"
exit [expr {$failed > 0}]
