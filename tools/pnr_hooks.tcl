# ==============================================================================
# pnr_hooks.tcl : layout steps on laypnr's own commands
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree builder bounds the whole skew, its own and a reserve for routing,
# and aims at a slew at the register pins. Without the skew bound it spends
# skew on timing.
proc build_clock_tree {root buffers max_skew max_slew args} {
    clock_tree_synthesis \
        -root_buf      $root \
        -buf_list      $buffers \
        -max_skew      $max_skew \
        -max_sink_slew $max_slew \
        {*}$args
}

# ------------------------------------------------------------------------------
# Clock tree balance on global routes
# ------------------------------------------------------------------------------
# The tree is built on estimated wires. Once the global routes stand, the
# branches behind clock gates come out up to 50 ps apart at FF, which the
# scan shift hops then pay for in hold cells. repair_clock_tree evens the
# trees out on the routes' wires and keeps a round only where it pays.
proc balance_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Global routing with the given options. Returns the overflow in tracks that
# the router reports last, or an empty string.
proc global_route_overflow {args} {
    tee -variable log [list global_route {*}$args]
    return [lindex [regexp -all -inline -line {Overflow: (\d+) tracks} $log] end]
}

# Detailed routing with the given options, stopped after a time limit in
# seconds so that a route that does not converge ends with its violations.
proc detailed_route_within {seconds args} {
    detailed_route {*}$args -droute_time_limit $seconds
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The routed wires go to the timer directly, without a SPEF file between.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# ------------------------------------------------------------------------------
# Constraint messages
# ------------------------------------------------------------------------------
# Notes that the timer prints while a mode's constraints are read in a
# session of several modes, and that are expected: a mode with several
# scenes, and tile pins that are tied or share a net.
proc expected_constraint_note {line} {
    regexp {STA-1556|STA-3792|STA-3793} $line
}
