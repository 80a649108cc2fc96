# The builder's tree mended before the SRAMs are tapped and timing is repaired (from run 021), sourced by
# clock_clone.tcl once the builder has built its tree. Three steps, measured at SS on placement estimates:
#
# 1. Buffers with a single load are removed where their driver and their load are both tree buffers. The builder
#    puts such a repeater on each segment of its first levels (clkbuf_2_N_0 ahead of clkbuf_2_N_1), and the SRAMs
#    push some off their segments, so that 84 um of wire ran where 39 um would serve; the register tree's own root
#    stood 0.7 um ahead of its first buffer. Each cost a stage of about 27 ps on every register behind it. The
#    long-wire repeater on the trunk from the pin is made SLVT like the rest of the tree.
# 2. Slow stages are split. Around the SRAMs the builder's nodes are pushed off their sub-regions, so that in run
#    020 one fifth-level buffer beside port 6's SRAM drove 16 leaves up to 124 um away, a 90 to 105 ps stage behind
#    which port 7's staging rows came last (410 ps). A buffer whose stage (its input to the latest input among its
#    loads) exceeds split_leaf_ps, where it drives the tree's last levels, or split_upper_ps above them, gets a copy
#    on the same input: its loads are halved at the median of their longer side and each buffer stands at its
#    half's centroid. Up to four rounds, each judged on new estimates.
# 3. Early branches are delayed. A gate copy or leaf buffer whose earliest register lies more than delay_window_ps
#    below the latest register gets a BUFx4 SLVT on its clock input, in up to three rounds.
#
# On run 020's placement the registers moved from 307.3-411.2 ps to 287.9-349.8 ps with a 62 ps window
# (runs/021).
set split_leaf_ps 45.0
set split_upper_ps 55.0
set delay_window_ps 55.0

# nets of the tree from the root buffer's net through buffers
proc clock_buffer_nets {} {
    set found {}
    set frontier [list [$::block findNet clock_root]]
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

proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

# 1. single-load buffers, and the trunk's repeater in SLVT
set repeaters 0
foreach net [clock_buffer_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![is_buffer $inst] || [$inst getName] eq "clock_root_buffer"} continue
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm } }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} continue
    set input [[$inst findITerm A] getNet]
    set upstream [$input getFirstOutput]
    if {$upstream eq "NULL" || ![is_buffer [$upstream getInst]]} continue
    set load [lindex $loads 0]
    $load disconnect
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $load connect $input
    incr repeaters
}
set swapped 0
foreach net [clock_buffer_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[regexp {^(BUFx\d+f?)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base]} {
        set slvt [$db findMaster ${base}_ASAP7_75t_SL]
        if {$slvt eq "NULL"} { error "clock_split: no SLVT master for [[$inst getMaster] getName]" }
        $inst swapMaster $slvt
        incr swapped
    }
}
puts "clock_split: $repeaters single-load buffers removed, $swapped tree buffers made SLVT"

# 2. slow stages
set split_index 0
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set splits {}
    foreach net [clock_buffer_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![is_buffer $inst] || [$inst getName] eq "clock_root_buffer"} continue
        set input [get_property [get_pins [$inst getName]/A] arrival_max_rise]
        set latest 0.0
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
        set items {}
        set upper 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            lassign [$iterm getAvgXY] -> x y
            lappend items [list [um $x] [um $y] $iterm]
            # a load that drives further buffers puts this stage above the last levels
            set load [$iterm getInst]
            if {![is_buffer $load]} continue
            foreach next [[[$load findITerm Y] getNet] getITerms] {
                if {[$next getIoType] eq "INPUT" && [is_buffer [$next getInst]]} { set upper 1 }
            }
        }
        if {[llength $items] < 2} continue
        set stage [expr {$latest - $input}]
        if {$stage > ($upper ? $split_upper_ps : $split_leaf_ps)} { lappend splits [list $inst $net $stage $items] }
    }
    if {![llength $splits]} break
    foreach split $splits {
        lassign $split inst net stage items
        lassign [cluster_span $items] width height
        set axis [expr {$width >= $height ? 0 : 1}]
        set sorted [lsort -real -index $axis $items]
        set middle [expr {[llength $sorted] / 2}]
        set halves [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]]
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split_[incr split_index]]
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        set output [odb::dbNet_create $block [$net getName]_split_$split_index]
        $output setSigType CLOCK
        [$copy findITerm Y] connect $output
        foreach item [lindex $halves 1] {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $output
        }
        foreach buffer [list $inst $copy] half $halves {
            set x 0.0
            set y 0.0
            foreach item $half {
                set x [expr {$x + [lindex $item 0]}]
                set y [expr {$y + [lindex $item 1]}]
            }
            place_at $buffer [expr {$x / [llength $half]}] [expr {$y / [llength $half]}]
        }
        puts [format "clock_split: round %d, %s: %.1f ps over %d loads, split" $round [$inst getName] $stage \
            [llength $items]]
    }
    global_connect
    detailed_placement
}
puts "clock_split: $split_index copies of slow stages"

# 3. early branches
set delay_index 0
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set latest 0.0
    set earliest {}
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master] || $master eq $sram_master} continue
        set arrival [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {![dict exists $earliest $net] || $arrival < [dict get $earliest $net]} { dict set earliest $net $arrival }
    }
    set low [expr {$latest - $delay_window_ps}]
    set delayed 0
    dict for {net arrival} $earliest {
        if {$arrival >= $low} continue
        set driver [[$net getFirstOutput] getInst]
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        set upstream [$input getNet]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] clock_delay_[incr delay_index]]
        set middle [odb::dbNet_create $block clock_delay_net_$delay_index]
        $middle setSigType CLOCK
        $input disconnect
        $input connect $middle
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $middle
        lassign [$input getAvgXY] -> x y
        place_at $buffer [um $x] [um $y]
        incr delayed
    }
    puts [format "clock_split: round %d, latest register %.1f ps, %d branches below %.1f ps delayed" $round \
        $latest $delayed $low]
    if {!$delayed} break
    global_connect
    detailed_placement
}
estimate_parasitics -placement
