# ==============================================================================
# pnr_hooks.tcl : layout steps on laypnr's own commands
# ==============================================================================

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
