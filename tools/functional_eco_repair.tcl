# repair of the functional patch on the routed layout, in the layout tool's own loop of repair, routing and
# extraction, slew and load limits included; every cell and net outside the patch is dont_touch here
repair_routed_timing -rounds 2 -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args $extraction
