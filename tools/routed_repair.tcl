# Timing repair on a routed layout, sourced by the detailed-route stage: the layout tool's own command,
# which extracts, repairs and reroutes the changed nets in one step.
proc repair_routed_layout {setup_margin hold_margin rcx_rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rcx_rules]
}
