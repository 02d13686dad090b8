# hold repair on the routed design in the layout tool's own loop of repair, routing and extraction. Only
# the ends short of the margin are padded, so that the rest of the routed layout stays as it was. Slew
# and load limits were met at routing.
repair_routed_timing -rounds 2 -hold_margin $::env(ECO_HOLD_MARGIN) -skip_design -extract_args $extraction \
  -hold_args [list -hold_missed_only]
