source [file join [file dirname [info script]] corners.tcl]
load_stage $flow_out/4_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# the platform's clock wire is 51 ohm/um, far above the upper layers' RC
set_wire_rc -clock -layer $clock_wire_layer

proc um {value} { expr {$value / double($::dbu)} }

# nets of the free-running tree, from the clock port through buffers only
proc clock_tree_nets {} {
    set found {}
    set frontier [list [$::block findNet clk]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            lappend found $net
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend next $output }
            }
        }
        set frontier $next
    }
    return $found
}

# SRAM clock pins
# The builder would put the SRAMs on a macro tree of their own, clocked well before the registers, so their clock
# pins are taken off the net here and each gets its own buffer on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm clk]
    if {[[$iterm getNet] getName] ne "clk"} {
        error "cts: [$inst getName] is clocked by [[$iterm getNet] getName], not clk"
    }
    $iterm disconnect
    lappend sram_clocks $iterm
}

# tree
# With M5's clock RC every H-tree level cost a buffer, about ten stages from the pin to a register, and LVT
# buffers put the registers' mean latency near 450 ps at SS. SLVT buffers brought it to about 400 ps, and M7's
# RC to about 360 ps. A top tree built by script (clock_top.tcl, run 017) reached the taps at 235 ps and the
# latest gated registers at 400 to 420 ps, no earlier than the builder's. Clock gates cloned down to clusters of
# their registers (clock_clone.tcl) left no register clock pin over 72 ps at SS at the tree stage, against 207 for
# the builder's tree, with about the same latest latency, so the cloned gates are the flow's tree from run 018.
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_tree_style [expr {[info exists ::env(P2PR_CLOCK_TREE)] ? $::env(P2PR_CLOCK_TREE) : "cloned"}]
if {$clock_tree_style eq "scripted"} {
    # row clock gates at the centroid of their registers
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set xs {}
        set ys {}
        foreach pin [$gated getITerms] {
            if {[$pin getIoType] ne "INPUT"} continue
            lassign [$pin getAvgXY] -> x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set master [$inst getMaster]
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2)}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2)}]
        lappend gates $inst
    }
    detailed_placement
    puts "cts: [llength $gates] clock gates at their registers' centroid"

    source $flow_dir/clock_top.tcl
} elseif {$clock_tree_style eq "cloned"} {
    source $flow_dir/clock_clone.tcl
} else {
    # Clusters of 20 sinks within 40 um, with the row gates at their registers' centroid, put the latest register
    # at 439 ps and left 244 clock pins over 72 ps at SS (run 017), against 400 ps for run 015's settings below.
    # The builder's own rule is left off, since repair after it stops with ODB-0445, and so are its dummy loads,
    # because it looks for them among SLVT inverters and finds no placed master (CTS-0118).
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
        -sink_clustering_size 30 -sink_clustering_max_diameter 60 -repair_clock_nets -apply_ndr none \
        -dont_use_dummy_load
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# mean register latency at the slow corner, clock gates and SRAMs left out
set latencies {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq $sram_master} continue
    lappend latencies [get_property $pin arrival_max_rise]
}
set register_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "cts: %d register clock pins, latency %.1f to %.1f ps, mean %.1f ps" [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $register_latency]

# SRAM clock buffers
# Each SRAM takes the tap of the free-running tree whose arrival plus its own buffer stage comes nearest the
# registers' mean, with 1 ps charged for every 5 um to the tap. The stage is first estimated, then measured on
# the inserted buffer, and the tap chosen again with the measured figure.
proc pick_tap {iterm stage} {
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set best {}
    foreach tap $::taps {
        lassign $tap net arrival points
        set distance Inf
        foreach {x y} $points {
            set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
        set cost [expr {abs($arrival + $stage - $::register_latency) + 0.2 * [um $distance]}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $net $arrival [um $distance]] }
    }
    return [lrange $best 1 end]
}

set taps {}
foreach net [clock_tree_nets] {
    set driver [$net getFirstOutput]
    set arrival [expr {$driver eq "NULL" ? 0.0 : [get_property [get_pins [$driver getName]] arrival_max_rise]}]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] -> x y
        lappend points $x $y
    }
    lappend taps [list $net $arrival $points]
}

set sram_clock_buffer BUFx8_ASAP7_75t_SL
set placements {}
foreach iterm $sram_clocks {
    set inst [$iterm getInst]
    regexp {g_port\\?\[(\d+)\\?\]} [$inst getName] -> port
    lassign [pick_tap $iterm 40.0] net arrival distance
    $iterm connect $net
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    dict set placements $port [list $inst [expr {[um $pin_x] + $side * ($sram_halo + 0.5)}] [um $pin_y]]
}

# insert_buffer refuses to start on the estimate that the odb edits left stale
estimate_parasitics -placement
dict for {port placement} $placements {
    lassign $placement inst x y
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/clk] -location [list $x $y] \
        -buffer_name sram_clock_buffer_${port}_ -net_name sram_clock_${port}_
}
detailed_placement
estimate_parasitics -placement

set tap_arrival {}
foreach tap $taps { dict set tap_arrival [[lindex $tap 0] getName] [lindex $tap 1] }
dict for {port placement} $placements {
    set inst [lindex $placement 0]
    set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set old_net [[$input getNet] getName]
    set stage [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - [dict get $tap_arrival $old_net]}]
    lassign [pick_tap $input $stage] net arrival distance
    if {[$net getName] ne $old_net} {
        $input disconnect
        $input connect $net
    }
    puts [format "cts: SRAM %d on %s, tap arrival %.1f ps, own stage %.1f ps, %.1f um from the tap" \
        $port [$net getName] $arrival $stage $distance]
}
estimate_parasitics -placement
foreach iterm $sram_clocks {
    set name [[$iterm getInst] getName]/clk
    puts [format "cts: %s latency %.1f ps, register mean %.1f ps" $name \
        [get_property [get_pins $name] arrival_max_rise] $register_latency]
}
report_clock_latency
report_clock_sinks 5_cts_tree

# chains by clock leaf, ahead of hold repair
source $flow_dir/scan_reorder.tcl

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $project_dir/constraints/p2pr.sdc
estimate_parasitics -placement
report_corner_slack 5_cts_tree

# repair at both corners, SLVT kept to the clock
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -skip_pin_swap
# Chains cross tree branches, so most SI pins miss hold by a few ps under the 5% derate on the branches that
# differ, and every one of them takes a buffer. The default cap of 20% of instances stops short of that.
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack 5_cts
report_stage 5_cts

# double width and spacing on the trunk, the nets that drive only clock buffers
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set rule [$block findNonDefaultRule clock_trunk]
set trunk 0
foreach net [clock_tree_nets] {
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
    }
    if {!$leaf} {
        $net setNonDefaultRule $rule
        incr trunk
    }
}
puts "cts: clock_trunk rule on $trunk nets"

write_stage $flow_out/5_cts.odb
