# ABC script
# The platform's speed script restructures the logic five times over, and left 151,840 cells against the
# ceiling of 150,000. One pass of choice computation and area-aware mapping gave 141,223 cells with about the
# same unplaced slack (run 015). Yosys's -import keeps a command that already exists, so this abc runs in
# place of the pass and only swaps the script.
proc abc {args} {
    set index [lsearch -exact $args -script]
    if {$index < 0} { error "synth: abc was called without -script: $args" }
    lset args [expr {$index + 1}] $::env(P2PR_ABC_SCRIPT)
    yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
