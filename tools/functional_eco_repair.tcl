# repair of the functional patch on the routed layout, in the layout tool's own loop of repair, routing and
# extraction; every cell and net outside the patch is dont_touch here
repair_routed_timing -rounds 2 -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -skip_design \
  -extract_args $extraction
