# release 1.1: the RTL and bench changes are patches on a copy of the frozen sources
ECO_STAGES = eco_synth
ECO_SOURCES = build/eco/src
ECO_DESIGN = build/eco/design.json
ECO_RTL_PATCH = eco/rtl.patch
ECO_BENCH_PATCH = eco/bench.patch
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))

ECO_SYNTH_DIR = $(BUILD)/eco_synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_SNAPSHOT = $(ECO_SYNTH_DIR)/sources
ECO_SYNTH_SOURCES = $(patsubst $(ECO_SNAPSHOT)/rtl/dddc_clock_gate.sv,flow/cells/dddc_clock_gate.v,$(addprefix $(ECO_SNAPSHOT)/,$(RTL_FILES)))
eco_synth_files = $(synth_files) $(ECO_RTL_PATCH)
eco_synth_settings = $(synth_settings)

# the released synthesized netlist with the same patch, which the sign-off's equiv compares the layouts with
ECO_PATCHED_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN)_patched.v
ECO_STAGES += eco_netlist
eco_netlist_files = eco/patch.py
eco_netlist_settings = CELL_LEFS MACRO_LEFS SLOW_LIBS ECO_PATTERNS

# the functional ECO on each outline's released layout
ECO_PATCH = $(RUN)/7_0_patch
ECO_LAYOUT = $(RUN)/7_1_eco
ECO_FINAL = $(RUN)/7_final
SPARE_PITCH_UM = 28
SPARE_REACH_UM = 19
export SPARE_PITCH_UM SPARE_REACH_UM
ECO_STAGES += eco_patch eco_layout eco_final eco_gds
eco_patch_files = eco/patch.py
eco_patch_settings = CELL_LEFS MACRO_LEFS SLOW_LIBS ECO_PATTERNS
ECO_PATTERNS = 262144
eco_layout_files = flow/read_corners.tcl flow/functional_eco.tcl flow/checks.tcl $(FUNC_SDC) $(FUNCTIONAL_ECO_REPAIR_HOOK)
eco_layout_settings = $(layout_settings) FAST_LIBS SPARE_PITCH_UM SPARE_REACH_UM ECO_SETUP_MARGIN ECO_HOLD_MARGIN
eco_final_files = $(final_files)
eco_final_settings = $(final_settings)
eco_gds_files = $(gds_files)
eco_gds_settings = $(gds_settings)

# setup and hold slack that the patch's own repair aims for, in ps
ECO_SETUP_MARGIN = 10
export ECO_SETUP_MARGIN
SHIPPED = $(ECO_FINAL)
