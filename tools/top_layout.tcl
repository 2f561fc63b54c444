# Layout steps of the top that need laypnr's own options, sourced by flow/srf_top/*.tcl

# Clock tree with a bound on skew: $skew in ps, the rest clock_tree_synthesis's options
# Without the bound laypnr's tree builder spends skew on timing (219 ps at a trial on the top).
proc bounded_clock_tree {skew args} {
    clock_tree_synthesis {*}$args -max_skew $skew
}

# Markers that detailed routing left, mended in place; returns the count that remains
proc mend_route {} {
    finish_route
}

# Opens, dead ends and rings of the routed metal; returns the fault count
proc wiring_faults {} {
    check_wiring
}

# Repairs that answer to the limits and the clocks alone
# laypnr's repairs also buffer nets into and over hardened blocks against crosstalk, which no limit of
# this design asks for. On the top's first global route that took 32,662 buffers and left 2,152 tracks
# of overflow.
proc limits_only_repair {} {
    set_signoff_parts -noise_cures 0
}

# Hold repair of the ends that miss the margin, and of no others
# By default laypnr's hold repair also pads ends that meet the margin narrowly: on the top's global
# routes four failing ends took 4,519 buffers.
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Tree on the named nets alone, with a bound on skew, that no later tree holds back
# laypnr delays a tree that would arrive ahead of the rest (CTS-0957), which would undo an early branch.
proc early_clock_tree {skew nets args} {
    clock_tree_synthesis {*}$args -clk_nets $nets -max_skew $skew -no_tree_balance
}

# Estimates from the placement and the global routes that follow the extraction rules
# Without the rules laypnr's estimates go by set_wire_rc and set_layer_rc alone.
proc estimates_from_rules {rules} {
    set_extraction_rules_file $rules
}
