# repair on extracted wires, in the router's own loop of repair, routing and extraction
repair_routed_timing -rounds 3 -setup_margin 2 -hold_margin 2 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
