# Layout steps that need the router's own commands

# Wire estimates that foretell the extraction from the kit's rules. Call it
# after set_wire_rc and set_layer_rc, which would otherwise take over again.
proc estimate_like_extraction {rules} {
    set_extraction_rules_file $rules
}

# Opens, shorts and dangling wires of the routed nets
proc wiring_faults {} {
    check_wiring
}
