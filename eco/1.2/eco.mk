# release 1.2: patches on the sources of release 1.1
SIGNOFF_RELEASE ?= 1.2
SHIPPED_1.0 = $(FINAL)
SHIPPED_1.1 = $(ECO_FINAL)
SHIPPED_1.2 = $(METAL_FINAL)
SHIPPED = $(SHIPPED_$(SIGNOFF_RELEASE))

ECO12_SOURCES = build/eco12/src
ECO12_DESIGN = build/eco12/design.json
ECO12_RTL_PATCH = eco/1.2/rtl.patch
ECO12_BENCH_PATCH = eco/1.2/bench.patch
ECO12_RTL_FILES = $(addprefix $(ECO12_SOURCES)/,$(RTL_FILES))

ECO12_SYNTH_DIR = $(BUILD)/eco12_synth
ECO12_NETLIST = $(ECO12_SYNTH_DIR)/$(DESIGN).v
ECO12_SNAPSHOT = $(ECO12_SYNTH_DIR)/sources
ECO12_SYNTH_SOURCES = $(patsubst $(ECO12_SNAPSHOT)/rtl/dddc_clock_gate.sv,flow/cells/dddc_clock_gate.v,$(addprefix $(ECO12_SNAPSHOT)/,$(RTL_FILES)))
ECO_STAGES += eco12_synth
eco12_synth_files = $(synth_files) $(ECO_RTL_PATCH) $(ECO12_RTL_PATCH)
eco12_synth_settings = $(synth_settings)

# the spare patch on the synthesized netlist of 1.1, which the sign-off's equiv compares the layouts with
ECO12_PATCHED_NETLIST = $(ECO12_SYNTH_DIR)/$(DESIGN)_patched.v
ECO_STAGES += eco12_netlist
eco12_netlist_files = eco/patch.py eco/1.2/spare_patch.py $(SPARE_MAPPER)
eco12_netlist_settings = CELL_LEFS MACRO_LEFS SLOW_LIBS ECO12_PATTERNS SPARE_MAPPER
ECO12_PATTERNS = 262144

# the metal-only ECO on each outline's layout of release 1.1
METAL_PATCH = $(RUN)/8_0_patch
METAL_EDIT = $(RUN)/8_1_edit
METAL_ROUTE = $(RUN)/8_2_route
METAL_SPLICE = $(RUN)/8_3_splice
METAL_FINAL = $(RUN)/8_final
ECO_BOTTOM_LAYER = M2
ECO_TOP_LAYER = M4
export ECO_BOTTOM_LAYER ECO_TOP_LAYER
ECO_STAGES += metal_patch metal_edit metal_route metal_splice metal_final metal_gds
metal_patch_files = eco/patch.py eco/1.2/spare_patch.py $(SPARE_MAPPER)
metal_patch_settings = CELL_LEFS MACRO_LEFS SLOW_LIBS ECO12_PATTERNS ECO_TOP_LAYER SPARE_MAPPER
metal_edit_files = flow/read_corners.tcl flow/metal_eco.tcl flow/checks.tcl $(FUNC_SDC)
metal_edit_settings = $(layout_settings)
metal_route_files = flow/metal_eco_route.tcl
metal_route_settings = $(layout_settings) ECO_BOTTOM_LAYER ECO_TOP_LAYER
metal_splice_files = scripts/splice_routes.py
metal_splice_settings = ECO_TOP_LAYER
metal_final_files = flow/read_corners.tcl flow/metal_final.tcl flow/checks.tcl $(FUNC_SDC)
metal_final_settings = $(layout_settings)
metal_gds_files = $(gds_files)
metal_gds_settings = $(gds_settings)

# The patch points and the scan chain link of the new flop are chosen once, from the setup slack of the
# base's 1.1 layout and the wires of both outlines' 1.1 layouts (make eco12-points), and committed, so
# that the synthesized netlist and both outlines take the same logical patch and keep one chain order.
ECO12_POINTS = eco/1.2/patch_points.txt
METAL_SLACK = $(RUN)/8_0_patch.slack
ECO_STAGES += metal_slack
metal_slack_files = flow/read_corners.tcl scripts/pin_slack.tcl $(FUNC_SDC)
metal_slack_settings = $(layout_settings) SLACK_CELLS
SLACK_CELLS = eco_* u_registers.* u_apb_bridge.*
export SLACK_CELLS
eco12_netlist_files += $(ECO12_POINTS)
metal_patch_files += $(ECO12_POINTS)
