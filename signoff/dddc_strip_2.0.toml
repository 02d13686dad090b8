include = ["signoff/dddc_strip.limits.toml", "signoff/dddc_common.toml", "signoff/modes_2.0.toml", "signoff/outline_strip_2.0.toml"]
name = "dddc-2.0-$variant"
# release 2.0: the RTL of release 1.2 with the read return mend, synthesized and laid out anew
design = "build/v2/design.json"

# A new layout of the same function: the pins, their order, the outline and the ports of this
# outline's releases 1.0 to 1.2 stay as the integration has them. The ECOs of 1.1 and 1.2 kept the pins
# of the 1.0 floorplan, so that floorplan is the reference, and 2.0 builds no layout of 1.1 or 1.2.
[frozen]
start = "$build/strip/2_floorplan.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "release 2.0 keeps the pins, pin order, outline and ports of releases 1.0 to 1.2 in this outline"

[files]
synth = "$build/2.0/synth/dddc.v"
def = "$build/2.0/$variant/6_final.def"
gds = "$build/2.0/$variant/6_final.gds"

# hand-off views of the newest release, committed by make views-commit
[[rebuilt]]
committed = "views/$variant/dddc.lef"
built = "$build/2.0/$variant/views/dddc.lef"

[[rebuilt]]
committed = "views/$variant/dddc_*.lib"
built = "$build/2.0/$variant/views/dddc_*.lib"
