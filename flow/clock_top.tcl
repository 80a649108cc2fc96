# clock tree built by script, a trial of run 017 (P2PR_CLOCK_TREE=scripted)
# A root buffer at the pin drives a trunk to the die centre, and an H of large buffers reaches one node per
# slice and two taps per region, a region being half a slice. One tap of a region carries its clock gates and
# the other its free-running sinks, so that the free-running side can be delayed to the gated one.

set top_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx24_ASAP7_75t_SL
set mid_buffer BUFx24_ASAP7_75t_SL
set leaf_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_L

# clusters, their diameter as half-perimeter
# Run 015's clusters of 30 sinks within 60 um left 8 to 12 registers over 40 to 64 um on one buffer, with up to
# 104.5 ps of clock-pin slew at TT. A row's registers spread over the staging area, so clusters behind a gate are
# allowed wider, to keep the gate's own load down.
set clock_cluster_size 24
set clock_cluster_diameter 30
set gate_cluster_size 32
set gate_cluster_diameter 50
set mid_cluster_size 8
set mid_cluster_diameter 60
set db [ord::get_db]

set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_w [expr {[um [$core xMax]] - $core_x}]
set core_h [expr {[um [$core yMax]] - $core_y}]
set columns 4
set rows 4

# keep-outs: SRAMs with their halo
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $sram_halo}] [expr {[um [$box yMin]] - $sram_halo}] \
        [expr {[um [$box xMax]] + $sram_halo}] [expr {[um [$box yMax]] + $sram_halo}]]
}

# nearest point beside a keep-out, moving in x only, since the SRAMs stand in columns
proc clear_spot {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 - 1.0 : $x1 + 1.0}]
        }
    }
    return [list $x $y]
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc clock_buffer {name master x y input output} {
    lassign [clear_spot $x $y] x y
    set master [$::db findMaster $master]
    set inst [odb::dbInst_create $::block $master $name]
    set width [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {int($x * $::dbu - $width / 2)}] [expr {int($y * $::dbu - $height / 2)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc region_of {x y} {
    set column [expr {min($::columns - 1, max(0, int(($x - $::core_x) / ($::core_w / $::columns))))}]
    set row [expr {min($::rows - 1, max(0, int(($y - $::core_y) / ($::core_h / $::rows))))}]
    return [list $column $row]
}

proc column_x {column} { expr {$::core_x + ($column + 0.5) * $::core_w / $::columns} }
proc row_y {row} { expr {$::core_y + ($row + 0.5) * $::core_h / $::rows} }

# sinks of the port's net, SRAMs already taken off
set clock_port_net [$block findNet clk]
set sinks {}
foreach iterm [$clock_port_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend sinks $iterm }
}

# root at the pin, trunk to the centre, H to the slice nodes
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {[um [$pin_box xMax]] + 2.0}]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set centre_x [expr {$core_x + $core_w / 2}]
set centre_y [expr {$core_y + $core_h / 2}]

set root_net [clock_net clock_top_root]
set top_insts [list [clock_buffer clock_top_root_buffer $top_buffer $pin_x $pin_y $clock_port_net $root_net]]
set centre_net [clock_net clock_top_centre]
lappend top_insts [clock_buffer clock_top_centre_buffer $top_buffer $centre_x $centre_y $root_net $centre_net]

set tap_nets {}
foreach half {0 1} {
    set half_net [clock_net clock_top_half_$half]
    set half_x [expr {$core_x + (2 * $half + 1) * $core_w / 4}]
    lappend top_insts [clock_buffer clock_top_half_buffer_$half $top_buffer $half_x $centre_y $centre_net $half_net]
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        foreach side {0 1} {
            set slice "${column}_$side"
            set slice_net [clock_net clock_top_slice_$slice]
            set slice_y [expr {$core_y + (2 * $side + 1) * $core_h / 4}]
            lappend top_insts [clock_buffer clock_top_slice_buffer_$slice $top_buffer [column_x $column] $slice_y \
                $half_net $slice_net]
            foreach row [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
                foreach kind {gated free} {
                    set name clock_tap_${column}_${row}_$kind
                    set net [clock_net $name]
                    dict set tap_nets "$column $row $kind" $net
                    set offset [expr {$kind eq "gated" ? -1.0 : 1.0}]
                    lappend top_insts [clock_buffer ${name}_buffer $tap_buffer [expr {[column_x $column] + $offset}] \
                        [row_y $row] $slice_net $net]
                }
            }
        }
    }
}

# sinks onto their region's tap
set moved 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    lassign [region_of [um [expr {$x + [$master getWidth] / 2}]] [um [expr {$y + [$master getHeight] / 2}]]] column row
    set kind [expr {[string match ICG* [$master getName]] ? "gated" : "free"}]
    $iterm disconnect
    $iterm connect [dict get $tap_nets "$column $row $kind"]
    incr moved
}
global_connect
detailed_placement
puts "clock_top: [llength $top_insts] top buffers, $moved sinks on [dict size $tap_nets] taps, [llength $gates] clock gates at their registers' centroid"

# local trees
# The builder's local trees put a root buffer and three or four levels below each tap, so a register sat 450 to
# 520 ps from the pin at SS on placement estimates. Below each tap the script builds two levels instead: on a
# free-running tap, mid buffers over clusters of leaf buffers; behind a clock gate, leaf buffers alone, the gate
# standing in for the mid stage.
proc cluster_span {items} {
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# halves at the median of the longer side until a cluster is small and short enough
proc split_clusters {items size span} {
    lassign [cluster_span $items] width height
    if {[llength $items] <= $size && $width + $height <= $span} { return [list $items] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [split_clusters [lrange $sorted 0 $middle-1] $size $span] \
        [split_clusters [lrange $sorted $middle end] $size $span]]
}

# a buffer for each cluster of the net's sinks, at the cluster's centroid
proc buffer_clusters {net master size span prefix} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] -> x y
        lappend items [list [um $x] [um $y] $iterm]
    }
    if {![llength $items]} { return {} }
    set buffers {}
    set index 0
    foreach cluster [split_clusters $items $size $span] {
        set x 0.0
        set y 0.0
        foreach item $cluster {
            set x [expr {$x + [lindex $item 0]}]
            set y [expr {$y + [lindex $item 1]}]
        }
        set count [llength $cluster]
        set output [clock_net ${prefix}_$index]
        lappend buffers [clock_buffer ${prefix}_buffer_$index $master [expr {$x / $count}] [expr {$y / $count}] \
            $net $output]
        foreach item $cluster {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $output
        }
        incr index
    }
    return $buffers
}

set leaves 0
set mids 0
dict for {key net} $tap_nets {
    if {[lindex $key 2] ne "free"} continue
    set name [$net getName]
    incr leaves [llength [buffer_clusters $net $leaf_buffer $clock_cluster_size $clock_cluster_diameter ${name}_leaf]]
    incr mids [llength [buffer_clusters $net $mid_buffer $mid_cluster_size $mid_cluster_diameter ${name}_mid]]
}

# gates
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set count [llength [buffer_clusters $net $leaf_buffer $gate_cluster_size $gate_cluster_diameter [$net getName]_leaf]]
    incr leaves $count

    # A row spread over the staging area gave its gate 63 fF and 105 ps with fourteen leaves, so a gate with more
    # than four leaves drives them through large buffers over clusters of leaves.
    if {$count > 4} {
        set count [llength [buffer_clusters $net $mid_buffer $mid_cluster_size $mid_cluster_diameter [$net getName]_mid]]
        incr mids $count
    }
    if {$count > 2} { $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_L] }
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock_top: $mids mid buffers and $leaves leaf buffers"

# balance
# Each free-running tap and each clock gate heads a group of registers. A group whose mean latency lies more
# than a third of a stage under the latest group's gets delay buffers ahead of its tap or gate, in two rounds
# against the same target: the first with the stage delay estimated, the second with the stage measured.
proc registers_below {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach n $frontier {
            foreach iterm [$n getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend next $output }
                } else {
                    lappend found [$inst getName]/[[$iterm getMTerm] getName]
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

proc balance_groups {} {
    set groups {}
    dict for {key net} $::tap_nets {
        if {[lindex $key 2] ne "free"} continue
        set pins [registers_below $net]
        if {![llength $pins]} continue
        dict set groups [[[$net getFirstOutput] getInst] getName] [list A [mean_arrival $pins]]
    }
    foreach gate $::gates {
        set pins [registers_below [[$gate findITerm GCLK] getNet]]
        if {![llength $pins]} continue
        dict set groups [$gate getName] [list CLK [mean_arrival $pins]]
    }
    return $groups
}

proc group_range {groups} {
    set latencies {}
    dict for {inst entry} $groups { lappend latencies [lindex $entry 1] }
    return [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

set stage_delay 30.0
set groups [balance_groups]
lassign [group_range $groups] earliest target
puts [format "clock_top: %d groups from %.1f to %.1f ps before balancing" [dict size $groups] $earliest $target]
set ranked {}
dict for {name entry} $groups { lappend ranked [list [lindex $entry 1] $name] }
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
    puts [format "clock_top: late group %s at %.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
for {set round 1} {$round <= 2} {incr round} {
    set inserted 0
    set added {}
    dict for {name entry} $groups {
        lassign $entry pin latency
        set stages [expr {int(($target - $latency) / $stage_delay + 0.33)}]
        if {$stages < 1} continue
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $name/$pin] \
                -location [list [um $x] [um $y]] -buffer_name clock_delay_ -net_name clock_delay_
            incr inserted
        }
        dict set added $name [list $latency $stages]
    }
    if {!$inserted} break
    detailed_placement
    estimate_parasitics -placement
    set groups [balance_groups]
    set gained 0.0
    set count 0
    dict for {name entry} $added {
        lassign $entry before stages
        set gained [expr {$gained + [lindex [dict get $groups $name] 1] - $before}]
        incr count $stages
    }
    lassign [group_range $groups] earliest latest
    puts [format "clock_top: round %d, %d delay buffers at %.1f ps a stage measured, groups from %.1f to %.1f ps" \
        $round $inserted [expr {$gained / $count}] $earliest $latest]
    set stage_delay [expr {max(8.0, $gained / $count)}]
}
