# repair on extracted wires, in the router's own loop of repair, routing and extraction, to the margins of
# release 2.0's routed stage
repair_routed_timing -rounds 3 -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
