include = ["signoff/dddc_strip.limits.toml", "signoff/dddc_common.toml", "signoff/modes.toml", "signoff/outline_strip.toml"]
name = "dddc-1.2-$variant"
# release 1.2: the sources of 1.1 with the patches of eco/1.2/, copied by make eco12-sources
design = "build/eco12/design.json"

# Release 1.2 is a metal-only ECO on this outline's layout of release 1.1: every cell and filler stays
# where it is, and the layers that the patch's routes do not touch keep every wire and via. M5, M6, V4
# and V5 change here, not in the base: the net into the irq_ce_level patch point (eco_127/A3) runs on
# M5 in this outline and is routed again whole, and the stub to a new pin of net16659, which already
# ran above M4, was routed over M5 and M6. The base's pins and chains are held by the pin comparison
# and the chain order check, and its logic by the netlist equivalence (make signoff).
[frozen]
start = "$build/strip/7_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8", "V9"]
reason = "release 1.2 is a metal-only ECO on the spare cells of release 1.1"
# the spare flop that holds IRQ_STATUS bit 4 joins the clock tree as a new sink
except = ["spare_41_11_SDFHx1"]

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
