# laypnr settings for the cluster's stages after placement, sourced through PNR_SETTINGS

# No sign-off check times crosstalk, and the router's cures for it buffered some 6,000 nets into
# and over the tiles at global route, so they are left out.
set_signoff_parts -noise_cures 0

# Setup and hold repaired on the routed wires, each round routed and extracted again. The hold
# margin of 5 ps comes on top of the constraints' 10 ps uncertainty: the router's extraction read
# the worst hold of release 1.1 within 0.1 ps of sign-off's, and the margin covers flat timing,
# which reads paths across a tile's boundary a few ps worse than the tile's timing model does.
proc repair_routed {extraction_rules} {
  repair_routed_timing -setup_margin 5 -hold_margin 5 -extract_args [list -ext_model_file $extraction_rules]
}

# the router's rules checked on the final wires, and the wiring's connectivity
proc check_routed_wiring {report} {
  detailed_route -check_only -output_drc $report
  check_wiring
}

# the register tree evened out on the routed wires, each round routed and extracted again
proc repair_routed_clocks {extraction_rules} {
  repair_clock_tree -max_skew 20 -extract_args [list -ext_model_file $extraction_rules]
}
