# Layout steps of the slice that need laypnr's own commands and options, sourced by flow/srf_slice/setup.tcl

# Estimates from the placement and the global routes that follow the extraction rules
# Without the rules laypnr's estimates go by set_wire_rc and set_layer_rc alone. With the platform's
# figures they put the slice's clock tree 17 ps later at FF after global routing than the extraction of
# the routed slice, and more so behind the clock gates (runs/slice-10-estimate.rst).
proc estimates_from_rules {rules} {
    set_extraction_rules_file $rules
}

# Hold repair of the ends that miss the margin, and of no others
# By default laypnr's hold repair also pads ends that meet the margin narrowly: on the slice's global
# routes 31 failing ends took 393 buffers, most of them on return bits that met the margin.
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
