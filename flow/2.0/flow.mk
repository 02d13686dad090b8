# release 2.0: the RTL of release 1.2 with the read return mend, synthesized and laid out anew in both
# outlines, with the pins of 1.2
SIGNOFF_RELEASE ?= 2.0

V2_SOURCES = build/v2/src
V2_DESIGN = build/v2/design.json
V2_RTL_PATCH = eco/2.0/rtl.patch
V2_BENCH_PATCH = eco/2.0/bench.patch
V2_CONSTRAINTS_PATCH = eco/2.0/constraints.patch
V2_FUNC_SDC = build/v2/constraints/dddc_func.sdc
RELEASE_FUNC_SDC_2.0 = $(V2_FUNC_SDC)
RELEASE_SDC_PATCH_2.0 = $(V2_CONSTRAINTS_PATCH)

V2_SYNTH_DIR = $(BUILD)/2.0/synth
V2_NETLIST = $(V2_SYNTH_DIR)/$(DESIGN).v
V2_SNAPSHOT = $(V2_SYNTH_DIR)/sources
V2_SYNTH_SOURCES = $(patsubst $(V2_SNAPSHOT)/rtl/dddc_clock_gate.sv,flow/cells/dddc_clock_gate.v,$(addprefix $(V2_SNAPSHOT)/,$(RTL_FILES)))

# clock gates on register enables of four bits or more, of one size; the design's own gates stay as written
CLOCK_GATE = ICGx2_ASAP7_75t_L
CLOCK_GATE_MIN_BITS = 4
# Input registers keep their enable multiplexer, whose delay holds their data after the clock; gated, they
# took D straight from the port and needed hold buffers at every bit.
CLOCK_GATE_EXCEPT = u_syndrome/in_* u_write_buffer/east_* u_write_buffer/read_slot* u_write_buffer/corrected_slot* \
  u_hazard/demand_* u_hazard/cancel_seen* u_tracker/request_* u_scrub/cmd_scrub_addr*
SYNTH_DONT_USE = $(filter-out ICG*,$(DONT_USE)) ICGx1* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx2_ASAP7_75t_SL
export CLOCK_GATE CLOCK_GATE_MIN_BITS CLOCK_GATE_EXCEPT SYNTH_DONT_USE

V2_RUN = $(BUILD)/2.0/$(VARIANT)
V2_FLOORPLAN = $(V2_RUN)/2_floorplan
V2_PLACE = $(V2_RUN)/3_place
V2_CTS = $(V2_RUN)/4_cts
V2_SCAN_HOLD = $(V2_RUN)/4_2_scan_hold
V2_GLOBAL_ROUTE = $(V2_RUN)/5_1_grt
V2_ROUTE = $(V2_RUN)/5_2_route
V2_ECO = $(V2_RUN)/5_3_eco
V2_FINAL = $(V2_RUN)/6_final
SHIPPED_2.0 = $(V2_FINAL)

# the second outline keeps the base's chains of this release, flop for flop
ifeq ($(VARIANT),strip)
V2_SCAN_ORDER = $(BUILD)/2.0/base/4_cts.chains
else
V2_SCAN_ORDER =
endif

V2_STAGES = v2_synth v2_floorplan v2_place v2_cts v2_scan_hold v2_global_route v2_route v2_eco v2_final v2_gds

v2_synth_files = $(RTL_FILES) $(ECO_RTL_PATCH) $(ECO12_RTL_PATCH) $(V2_RTL_PATCH) flow/cells/dddc_clock_gate.v $(FUNC_SDC) $(V2_CONSTRAINTS_PATCH) \
  $(SYNTH_GATED_SCRIPT)
v2_synth_settings = $(synth_settings) SYNTH_DONT_USE CLOCK_GATE CLOCK_GATE_MIN_BITS CLOCK_GATE_EXCEPT run_gated_synthesis

v2_floorplan_files = flow/read_design.tcl flow/2.0/floorplan.tcl flow/pins.tcl flow/2.0/pdn.tcl \
  flow/2.0/scan_swap.tcl flow/checks.tcl $(FUNC_SDC) $(V2_CONSTRAINTS_PATCH)
v2_floorplan_settings = $(layout_settings)

v2_place_files = flow/read_design.tcl flow/2.0/place.tcl flow/scan_stitch.tcl flow/2.0/spares.tcl \
  flow/2.0/spare_reach.tcl flow/checks.tcl $(FUNC_SDC) $(V2_CONSTRAINTS_PATCH) $(V2_SCAN_ORDER)
v2_place_settings = $(layout_settings) V2_SCAN_ORDER SPARE_PITCH_UM SPARE_REACH_UM

v2_cts_files = flow/read_corners.tcl flow/2.0/cts.tcl flow/scan_reorder.tcl flow/checks.tcl \
  $(FUNC_SDC) $(V2_CONSTRAINTS_PATCH) $(CLOCK_TREE_HOOK)
v2_cts_settings = $(layout_settings) CLOCK_TREE_BUFFER CLOCK_GATE_TREE CLOCK_TREE_HOOK CTS_HOLD_MARGIN

v2_scan_hold_files = flow/read_corners.tcl flow/2.0/scan_hold.tcl flow/checks.tcl $(SHIFT_SDC)
v2_scan_hold_settings = $(layout_settings) SCAN_HOLD_MARGIN

v2_global_route_files = flow/read_corners.tcl flow/2.0/global_route.tcl flow/checks.tcl $(FUNC_SDC) $(V2_CONSTRAINTS_PATCH)
v2_global_route_settings = $(layout_settings) GRT_HOLD_MARGIN

v2_route_files = flow/read_corners.tcl flow/2.0/detail_route.tcl flow/checks.tcl $(FUNC_SDC) $(V2_CONSTRAINTS_PATCH) $(V2_ROUTE_REPAIR_HOOK)
v2_route_settings = $(layout_settings) ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN

v2_eco_files = flow/2.0/eco.tcl flow/checks.tcl $(FUNC_SDC) $(V2_CONSTRAINTS_PATCH) $(ECO_REPAIR_HOOK)
v2_eco_settings = $(layout_settings) FAST_LIBS ECO_HOLD_MARGIN

v2_final_files = flow/read_corners.tcl flow/2.0/final.tcl flow/2.0/vt_recover.tcl flow/2.0/spare_reach.tcl flow/checks.tcl $(FUNC_SDC) $(V2_CONSTRAINTS_PATCH)
v2_final_settings = $(layout_settings) SPARE_REACH_UM VT_RECOVERY_KEEP

v2_gds_files = $(gds_files)
v2_gds_settings = $(gds_settings)

# the clock tree: SLVT buffers of one size, from the root to the leaves
CLOCK_TREE_BUFFER = BUFx12f_ASAP7_75t_SL
# and every clock gate resized to one strong SLVT gate before the tree is built
CLOCK_GATE_TREE = ICGx5_ASAP7_75t_SL
# SLVT cells of the data paths go back to LVT at the final stage where setup slack stays above this (ps)
VT_RECOVERY_KEEP = 30
export VT_RECOVERY_KEEP
export CLOCK_TREE_BUFFER CLOCK_GATE_TREE CLOCK_TREE_HOOK

# hold is padded mostly on routed wires: on the estimates of the tree only the ends that miss by far
CTS_HOLD_MARGIN = -10
SCAN_HOLD_MARGIN = 3
GRT_HOLD_MARGIN = 0
ROUTE_SETUP_MARGIN = 2
ROUTE_HOLD_MARGIN = 4
export CTS_HOLD_MARGIN SCAN_HOLD_MARGIN GRT_HOLD_MARGIN ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN

CONGESTION_ROUTE_2.0 = $(V2_GLOBAL_ROUTE)
