# clock gates cloned down to clusters of their registers, the flow's tree from run 018 (P2PR_CLOCK_TREE=builder or
# scripted selects the trials of run 017)
# Each gate behind which registers spread over more than one cluster is copied once for each cluster, with the
# same clock, enable and test enable, and each copy drives its cluster directly. The builder then builds one tree
# to the gates and the free-running registers, and no tree behind a gate.
set db [ord::get_db]
set gate_cluster_size 24
set gate_cluster_diameter 30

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

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x * $::dbu - [$master getWidth] / 2)}] [expr {int($y * $::dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

set clones 0
set gate_count 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    incr gate_count
    set items {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] -> x y
        lappend items [list [um $x] [um $y] $iterm]
    }
    set index 0
    foreach cluster [split_clusters $items $gate_cluster_size $gate_cluster_diameter] {
        set x 0.0
        set y 0.0
        foreach item $cluster {
            set x [expr {$x + [lindex $item 0]}]
            set y [expr {$y + [lindex $item 1]}]
        }
        set x [expr {$x / [llength $cluster]}]
        set y [expr {$y / [llength $cluster]}]
        set cell [expr {[llength $cluster] > 8 ? "ICGx4_ASAP7_75t_L" : "ICGx2_ASAP7_75t_L"}]
        if {$index == 0} {
            set copy $gate
            if {[$master getName] ne $cell} { $gate swapMaster [$db findMaster $cell] }
        } else {
            set copy [odb::dbInst_create $block [$db findMaster $cell] [$gate getName]_clone_$index]
            foreach pin {CLK ENA SE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
            }
            set output [odb::dbNet_create $block [$gated getName]_clone_$index]
            $output setSigType CLOCK
            [$copy findITerm GCLK] connect $output
            foreach item $cluster {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $output
            }
            incr clones
        }
        place_at $copy $x $y
        incr index
    }
}
global_connect
detailed_placement
puts "clock_clone: $gate_count clock gates, $clones copies added"

# root buffer at the pin
# Left to the builder, the port's driving cell and a repeater on the 180 um wire to the root took 120 ps.
set port_net [$block findNet clk]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clock_root_buffer]
place_at $root [expr {[um [$pin_box xMax]] + 2.0}] [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
global_connect
detailed_placement

# the builder would move the root buffer to the middle of its sinks
$root setPlacementStatus LOCKED

estimate_parasitics -placement
clock_tree_synthesis -clk_nets clock_root -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -macro_clustering_size 10 -macro_clustering_max_diameter 40 -balance_levels \
    -sink_clustering_size 30 -sink_clustering_max_diameter 60 -repair_clock_nets -apply_ndr none \
    -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the builder's tree mended: single-load repeaters, slow stages, early branches
source $flow_dir/clock_split.tcl
