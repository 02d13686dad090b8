include = ["signoff/dddc.limits.toml", "signoff/dddc_common.toml", "signoff/modes.toml", "signoff/outline_base.toml"]
name = "dddc-1.0-$variant"
# release 1.0: the frozen sources as they stand
design = "design.json"


[files]
synth = "$build/synth/dddc.v"
def = "$build/$variant/6_final.def"
gds = "$build/$variant/6_final.gds"
