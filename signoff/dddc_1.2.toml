include = ["signoff/dddc.limits.toml", "signoff/dddc_common.toml", "signoff/modes.toml", "signoff/outline_base.toml"]
name = "dddc-1.2-$variant"
# release 1.2: the sources of 1.1 with the patches of eco/1.2/, copied by make eco12-sources
design = "build/eco12/design.json"

# Release 1.2 is a metal-only ECO on this outline's layout of release 1.1: every cell and filler stays
# where it is, and the layers that the patch's routes do not touch keep every wire and via.
[frozen]
start = "$build/base/7_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.2 is a metal-only ECO on the spare cells of release 1.1"
# the spare flop that holds IRQ_STATUS bit 4 joins the clock tree as a new sink
except = ["spare_95_11_SDFHx1"]

# The synthesized netlist is that of release 1.1 with the same spare patch, which make signoff proves
# equal to a synthesis of the RTL of 1.2 with the equivalence checker.
[files]
synth = "$build/eco12_synth/dddc_patched.v"
def = "$build/$variant/8_final.def"
gds = "$build/$variant/8_final.gds"

# hand-off views of release 1.2, committed by make views-commit at that release and kept under views/1.2
[[rebuilt]]
committed = "views/1.2/$variant/dddc.lef"
built = "$build/$variant/views/dddc.lef"

[[rebuilt]]
committed = "views/1.2/$variant/dddc_*.lib"
built = "$build/$variant/views/dddc_*.lib"
