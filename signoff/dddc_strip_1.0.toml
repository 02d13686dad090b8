include = ["signoff/dddc_strip.limits.toml", "signoff/dddc_common.toml", "signoff/modes.toml", "signoff/outline_strip.toml"]
name = "dddc-1.0-$variant"
# release 1.0: the frozen sources as they stand
design = "design.json"

# the second outline keeps the base's ports and the order of its pins on each edge. Its logic is the
# base's netlist, whose routed copy the repairs restructure in both outlines, so that is proved by the
# project's netlist equivalence, register by register (make netlist-equivalence).
[frozen]
start = "$build/base/6_final.def"
keep = ["ports", "pin_order"]
reason = "the second revision moves only the north edge, with the base's ports and pin order"

[files]
synth = "$build/synth/dddc.v"
def = "$build/$variant/6_final.def"
gds = "$build/$variant/6_final.gds"
