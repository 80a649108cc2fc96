# Reorders each scan chain by clock leaf once the tree is built. Every chain keeps its flops, its ports and its
# length; inside a chain the flops that share a leaf net follow one another, and the leaf groups follow the tree,
# siblings side by side. A shift path between two flops of one leaf has no
# uncommon clock path, so it needs no hold buffer; only the steps from one leaf to the next remain to repair.
set block [ord::get_db_block]

proc reorder_fail {message} { error "scan_reorder: $message" }

# SI pins that a net reaches directly or through buffers
proc buffer_outputs {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$iterm getIoType] ne "INPUT"} { return {} }
    set outputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend outputs [$pin getNet] }
    }
    return $outputs
}

proc next_in_chain {net} {
    set found NULL
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach n $frontier {
            foreach iterm [$n getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} {
                    if {$found ne "NULL"} { reorder_fail "net [$net getName] reaches two SI pins" }
                    set found [$iterm getInst]
                }
                lappend next {*}[buffer_outputs $iterm]
            }
        }
        set frontier $next
    }
    return $found
}

# the pin on a net where the path to target begins, or NET when the net is the target itself
proc path_entry {net target} {
    if {$net eq $target} { return NET }
    foreach iterm [$net getITerms] {
        set frontier [buffer_outputs $iterm]
        while {[llength $frontier]} {
            set next {}
            foreach n $frontier {
                if {$n eq $target} { return $iterm }
                foreach pin [$n getITerms] { lappend next {*}[buffer_outputs $pin] }
            }
            set frontier $next
        }
    }
    return {}
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# the nets from the clock port down to a leaf, so that sorting by them puts sibling leaves side by side and a
# link between leaf groups leaves the tree as late as it can
proc ancestry {net_name} {
    if {[info exists ::ancestry_of($net_name)]} { return $::ancestry_of($net_name) }
    set names [list $net_name]
    set net [$::block findNet $net_name]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input NULL
        foreach pin {A CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input [$iterm getNet]; break }
        }
        if {$input eq "NULL"} break
        set net $input
        set names [linsert $names 0 [$net getName]]
    }
    set ::ancestry_of($net_name) $names
    return $names
}

proc compare_ancestry {a b} {
    set path_a [ancestry $a]
    set path_b [ancestry $b]
    set length [expr {min([llength $path_a], [llength $path_b])}]
    for {set k 0} {$k < $length} {incr k} {
        set order [string compare [lindex $path_a $k] [lindex $path_b $k]]
        if {$order} { return $order }
    }
    return [expr {[llength $path_a] - [llength $path_b]}]
}

# every pin but SI keeps its net, which is checked after the restitch
set pin_nets [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" || [$iterm isSpecial]} continue
        set net [$iterm getNet]
        dict set pin_nets [$iterm getId] [expr {$net eq "NULL" ? 0 : [$net getId]}]
    }
}

set instance_count [llength [$block getInsts]]
set chain_file [open $flow_out/scan_chains.txt.partial w]
set total 0
set steps_before 0
set steps_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_port [$block findBTerm scan_in\[$chain\]]
    set out_port [$block findBTerm scan_out\[$chain\]]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { reorder_fail "chain $chain has no scan ports" }
    set out_net [$out_port getNet]

    # trace the chain as stitched
    set flops {}
    set net [$in_port getNet]
    while {1} {
        set inst [next_in_chain $net]
        if {$inst eq "NULL"} break
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { reorder_fail "[$inst getName] ends chain $chain without reaching scan_out" }
        if {[llength $flops] > $instance_count} { reorder_fail "chain $chain loops" }
    }
    set exit_pin [path_entry $net $out_net]
    if {$exit_pin eq ""} { reorder_fail "chain $chain does not end on scan_out\[$chain\]" }
    set last_net $net
    if {![llength $flops]} { reorder_fail "chain $chain is empty" }

    # leaf groups, in order of first appearance
    set order {}
    set previous_leaf ""
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $order $leaf]} { dict set order $leaf {} }
        dict lappend order $leaf $inst
        if {$leaf ne $previous_leaf} { incr steps_before }
        set previous_leaf $leaf
    }
    set reordered {}
    foreach leaf [lsort -command compare_ancestry [dict keys $order]] {
        lappend reordered {*}[dict get $order $leaf]
    }
    incr steps_after [dict size $order]
    if {[llength $reordered] != [llength $flops]} { reorder_fail "chain $chain lost flops" }

    # restitch: the first SI where the old first one was fed, each next SI from the previous flop's QN, and the
    # last QN straight onto scan_out
    # Moving the first pin of the old path to scan_out instead moved functional loads whenever a buffer on that
    # path also drove logic: in run 017 a slew buffer on a staging flop's QN went over to another chain's last flop,
    # and the final netlist failed the bench. The old path's buffers are left idle and removed below.
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    foreach inst $reordered {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
    }
    $out_port disconnect
    $out_port connect $previous
    incr total [llength $reordered]
    puts $chain_file "chain $chain length [llength $reordered]"
    foreach inst $reordered { puts $chain_file [$inst getName] }
}
close $chain_file

set moved {}
dict for {id net_id} $pin_nets {
    set iterm [odb::dbITerm_getITerm $block $id]
    set net [$iterm getNet]
    if {$net_id != ($net eq "NULL" ? 0 : [$net getId])} { lappend moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}
if {[llength $moved]} { reorder_fail "[llength $moved] pins besides SI changed nets, first [lindex $moved 0]" }
file rename -force $flow_out/scan_chains.txt.partial $flow_out/scan_chains.txt

# buffers and nets that carried only a chain link and now drive nothing
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getBTerms]]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} continue
        set inst [[lindex $iterms 0] getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set changed 1
        } elseif {[string match *_scan [$net getName]]} {
            [lindex $iterms 0] disconnect
            odb::dbNet_destroy $net
        }
    }
}
puts "scan_reorder: $total flops in $scan_chains chains, leaf changes along the chains $steps_before before and $steps_after after, $removed idle buffers removed"
