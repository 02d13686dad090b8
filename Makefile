include flow/config.mk
include tools/tools.mk
include flow/2.0/flow.mk
include eco/eco.mk
include eco/1.2/eco.mk
include eco/1.2/bench.mk
-include model/model.mk

# read the design's file list once
RTL_FILES := $(RTL_FILES)

SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
SNAPSHOT = $(SYNTH_DIR)/sources
SYNTH_SOURCES = $(patsubst $(SNAPSHOT)/rtl/dddc_clock_gate.sv,flow/cells/dddc_clock_gate.v,$(addprefix $(SNAPSHOT)/,$(RTL_FILES)))
FLOORPLAN = $(RUN)/2_floorplan
PLACE = $(RUN)/3_place
CTS = $(RUN)/4_cts
SCAN_HOLD = $(RUN)/4_2_scan_hold
GLOBAL_ROUTE = $(RUN)/5_1_grt
ROUTE = $(RUN)/5_2_route
ECO = $(RUN)/5_3_eco
FINAL = $(RUN)/6_final
PICTURE = doc/images/$(DESIGN)_$(VARIANT).png
CONGESTION_PICTURE = runs/images/$(DESIGN)_$(VARIANT)_congestion.png
CONGESTION_ROUTE = $(or $(CONGESTION_ROUTE_$(SIGNOFF_RELEASE)),$(GLOBAL_ROUTE))
# the folder of the signed-off layout of this release and outline, and of the base's
SHIPPED_RUN = $(patsubst %/,%,$(dir $(SHIPPED)))
SHIPPED_BASE = $(subst /$(VARIANT)/,/base/,$(SHIPPED))
VIEWS = $(SHIPPED_RUN)/views/$(DESIGN)
VIEW_CORNERS = SS TT FF
OUTLINES = base strip
SIGNOFF_CONFIG_base = signoff/dddc_$(SIGNOFF_RELEASE).toml
SIGNOFF_CONFIG_strip = signoff/dddc_strip_$(SIGNOFF_RELEASE).toml
SIGNOFF_CONFIG = $(SIGNOFF_CONFIG_$(VARIANT))

export FUNC_SDC SHIFT_SDC

# stage inputs
# A stage reruns when the content of one of its files or the value of one of its settings changes, not
# when a file's date does. The files must exist before make starts, such as sources or what a run of the
# other outline wrote; a file that a stage of this run writes is an ordinary prerequisite instead.
synth_files = $(RTL_FILES) flow/cells/dddc_clock_gate.v $(FUNC_SDC) $(SYNTH_SCRIPT)
synth_settings = DESIGN RTL_FILES THREADS SLOW_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE SYNTHESIS run_synthesis

layout_settings = DESIGN VARIANT THREADS PLATFORM_DIR SLOW_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE \
  run_layout

floorplan_files = flow/read_design.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/checks.tcl \
  $(FUNC_SDC)
floorplan_settings = $(layout_settings)

place_files = flow/read_design.tcl flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl $(FUNC_SDC)
place_settings = $(layout_settings) SCAN_ORDER

# the second outline keeps the base's scan chains, flop for flop
ifeq ($(VARIANT),strip)
SCAN_ORDER = $(BUILD)/base/4_cts.chains
place_files += $(SCAN_ORDER)
else
SCAN_ORDER =
endif
export SCAN_ORDER

cts_files = flow/read_corners.tcl flow/cts.tcl flow/scan_reorder.tcl flow/checks.tcl $(FUNC_SDC)
cts_settings = $(layout_settings)

scan_hold_files = flow/read_corners.tcl flow/scan_hold.tcl flow/checks.tcl $(SHIFT_SDC)
scan_hold_settings = $(layout_settings)

global_route_files = flow/read_corners.tcl flow/global_route.tcl flow/checks.tcl $(FUNC_SDC)
global_route_settings = $(layout_settings)

route_files = flow/read_corners.tcl flow/detail_route.tcl flow/checks.tcl $(FUNC_SDC) $(ROUTE_REPAIR_HOOK)
route_settings = $(layout_settings)

eco_files = flow/eco.tcl flow/checks.tcl $(FUNC_SDC) $(ECO_REPAIR_HOOK)
eco_settings = $(layout_settings) FAST_LIBS ECO_HOLD_MARGIN

final_files = flow/read_corners.tcl flow/final.tcl flow/checks.tcl $(FUNC_SDC)
final_settings = $(layout_settings)

gds_files = scripts/def_to_gds.py
gds_settings = TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS PYTHON_EXE

picture_files = scripts/layout_image.tcl
picture_settings = VARIANT

congestion_files = scripts/congestion_data.tcl scripts/congestion_image.tcl
congestion_settings = VARIANT

# the functional constraints of the release: 2.0 patches those of the earlier releases
RELEASE_FUNC_SDC = $(or $(RELEASE_FUNC_SDC_$(SIGNOFF_RELEASE)),$(FUNC_SDC))
views_files = flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(RELEASE_SDC_PATCH_$(SIGNOFF_RELEASE))
views_settings = $(layout_settings) VIEW_CORNERS corner_libs MACRO_LIBS

# stamps, rewritten by scripts/stamp.py only when a stage's inputs change
STAGES = synth floorplan place cts scan_hold global_route route eco final gds picture congestion views $(ECO_STAGES) \
  $(V2_STAGES)
STAMP_MANIFEST = $(RUN)/stamps.manifest
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
stamp_folder = $(if $(filter v2_synth,$(1)),$(V2_SYNTH_DIR),$(if $(filter v2_%,$(1)),$(V2_RUN),$(if $(filter synth,$(1)),$(SYNTH_DIR),$(if \
  $(filter eco_synth eco_netlist,$(1)),$(ECO_SYNTH_DIR),$(if $(filter eco12_synth eco12_netlist,$(1)),$(ECO12_SYNTH_DIR),$(RUN))))))
real_stamp = $(call stamp_folder,$(1))/$(1).stamp
stamp = $(call stamp_folder,$(1))/$(if $(DRY_RUN),dry_run/)$(1).stamp

define newline


endef
stage_record = stamp $(call real_stamp,$(stage))$(newline)$(foreach path,$($(stage)_files),file $(path)$(newline))$(foreach \
  name,$($(stage)_settings),setting $(name) = $(subst $(newline), ,$($(name)))$(newline))

$(shell mkdir -p $(RUN) $(SYNTH_DIR) $(ECO_SYNTH_DIR) $(ECO12_SYNTH_DIR) $(V2_RUN) $(V2_SYNTH_DIR))
$(file >$(STAMP_MANIFEST),$(foreach stage,$(STAGES),$(stage_record)))
stamp_output := $(shell python3 scripts/stamp.py $(if $(DRY_RUN),--dry-run) $(STAMP_MANIFEST))
ifneq ($(.SHELLSTATUS),0)
$(error the stages' input stamps could not be written: $(stamp_output))
endif

# after a clean in the same call the stamps are gone, and their stages run
$(foreach stage,$(STAGES),$(call stamp,$(stage))): ;

.PHONY: synth floorplan place cts grt route eco final picture congestion-picture views views-commit pin-compare pin-compare-bad pin-tables \
  chain-order netlist-equivalence netlist-equivalence-bad bench equivalence equivalence-bad equivalence-synthesis early check check-bad-case ci ci-flow \
  check-views check-views-bad top-read top-read-bad hold-buffers power-split power-split-bad clock-report signoff signoff-outline signoff-run check-final clean

synth: $(NETLIST)
floorplan: $(FLOORPLAN).odb
place: $(PLACE).odb
cts: $(CTS).odb
grt: $(GLOBAL_ROUTE).odb
route: $(ROUTE).odb
eco: $(ECO).odb
final: $(FINAL).gds
picture: $(PICTURE)
congestion-picture: $(CONGESTION_PICTURE)
views: $(VIEWS).gds $(VIEWS).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)_$(corner).lib)

# synthesis reads a copy of the sources, which the equivalence check then proves against
$(NETLIST): $(call stamp,synth) | $(synth_files)
	rm -rf $(SNAPSHOT)
	mkdir -p $(SNAPSHOT)
	tar cf - $(RTL_FILES) | tar xf - -C $(SNAPSHOT)
	$(call run_synthesis,$(SYNTH_DIR),$(SYNTH_SOURCES))
	python3 scripts/cell_counts.py $(NETLIST) > $(SYNTH_DIR)/cells_by_unit.tsv
	cat $(SYNTH_DIR)/cells_by_unit.tsv

$(FLOORPLAN).odb: $(NETLIST) $(call stamp,floorplan) | $(floorplan_files)
	mkdir -p $(RUN)
	NETLIST=$(NETLIST) OUT=$(FLOORPLAN) $(call run_layout,flow/floorplan.tcl,$(FLOORPLAN))

$(PLACE).odb: $(FLOORPLAN).odb $(call stamp,place) | $(place_files)
	IN=$(FLOORPLAN) OUT=$(PLACE) $(call run_layout,flow/place.tcl,$(PLACE))

$(CTS).odb: $(PLACE).odb $(call stamp,cts) | $(cts_files)
	IN=$(PLACE) OUT=$(CTS) $(call run_layout,flow/cts.tcl,$(CTS))

$(SCAN_HOLD).odb: $(CTS).odb $(call stamp,scan_hold) | $(scan_hold_files)
	IN=$(CTS) OUT=$(SCAN_HOLD) $(call run_layout,flow/scan_hold.tcl,$(SCAN_HOLD))

$(GLOBAL_ROUTE).odb: $(SCAN_HOLD).odb $(call stamp,global_route) | $(global_route_files)
	IN=$(SCAN_HOLD) OUT=$(GLOBAL_ROUTE) $(call run_layout,flow/global_route.tcl,$(GLOBAL_ROUTE))

$(ROUTE).odb: $(GLOBAL_ROUTE).odb $(call stamp,route) | $(route_files)
	IN=$(GLOBAL_ROUTE) OUT=$(ROUTE) $(call run_layout,flow/detail_route.tcl,$(ROUTE))

$(ECO).odb: $(ROUTE).odb $(call stamp,eco) | $(eco_files)
	IN=$(ROUTE) OUT=$(ECO) $(call run_layout,flow/eco.tcl,$(ECO))

$(FINAL).def: $(ECO).odb $(call stamp,final) | $(final_files)
	IN=$(ECO) OUT=$(FINAL) $(call run_layout,flow/final.tcl,$(FINAL))

# the cells' layouts merged into the routed DEF; the srams have no layout and stay as boxes
$(FINAL).gds: $(FINAL).def $(call stamp,gds) | $(gds_files)
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(FINAL).def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty 'fakeram.*' -o $@

# pictures: the viewer saves full colour, and a palette without dithering keeps the files small
$(PICTURE): $(SHIPPED).def $(call stamp,picture) | $(picture_files)
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DEF=$(SHIPPED).def IMAGE=$(RUN)/picture.png \
	  openroad -gui -no_init -no_splash -exit scripts/layout_image.tcl > $(RUN)/picture.log 2>&1
	magick $(RUN)/picture.png -dither None -colors 24 -strip PNG8:$@

# the viewer can't read the router's database, so the router hands over a DEF and the gcell usage
$(CONGESTION_ROUTE).gcells.tsv: $(CONGESTION_ROUTE).odb $(call stamp,congestion) | $(congestion_files)
	IN=$(CONGESTION_ROUTE) OUT=$(CONGESTION_ROUTE) $(call run_layout,scripts/congestion_data.tcl,$(CONGESTION_ROUTE).gcells)

$(CONGESTION_PICTURE): $(CONGESTION_ROUTE).gcells.tsv
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DEF=$(CONGESTION_ROUTE).def GCELLS=$(CONGESTION_ROUTE).gcells.tsv IMAGE=$(RUN)/congestion.png \
	  openroad -gui -no_init -no_splash -exit scripts/congestion_image.tcl > $(RUN)/congestion.log 2>&1
	magick $(RUN)/congestion.png -dither None -colors 32 -strip PNG8:$@

# hand-off views for integration: abstract LEF, netlist, SDC, and Liberty and SPEF at each corner
$(VIEWS)_%.lib: $(SHIPPED).def $(call stamp,views) | $(views_files) $(RELEASE_FUNC_SDC)
	mkdir -p $(dir $(VIEWS))
	FUNC_SDC=$(RELEASE_FUNC_SDC) IN=$(SHIPPED) OUT=$(VIEWS) VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs,$*) $(MACRO_LIBS)" \
	  $(call run_layout,flow/views.tcl,$(VIEWS)_$*)
	sed -i -e '/^\/\* generated-by: .*\*\/$$/d' -e '1i /* generated by make views VARIANT=$(VARIANT) (flow/views.tcl) from $(notdir $(SHIPPED)).odb */' $@

# the slow session writes the tool's abstract, whose metal layers are then closed
$(VIEWS).lef: $(VIEWS)_SS.lib scripts/abstract_lef.py
	python3 scripts/abstract_lef.py $(VIEWS).abstract.lef -o $@
	sed -i -e '/^# generated-by: /d' -e '1i # generated by make views VARIANT=$(VARIANT) (flow/views.tcl, scripts/abstract_lef.py) from $(notdir $(SHIPPED)).odb' $@

# the abstract and the timing views are committed, and the sign-off's rebuilt check holds them to the built ones
COMMITTED_VIEWS = views/$(VARIANT)

views-commit: $(VIEWS).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)_$(corner).lib)
	mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

$(VIEWS).gds: $(SHIPPED).gds
	mkdir -p $(dir $@)
	cp $< $@

# Releases 1.0 to 1.2 are shipped with supply pins and bump feed points in the keep-out, and their flow is
# frozen. Their checks report those items open under a row of signoff/pending, and 2.0 is held to the rule.
KEEPOUT_ROW = release_1.x_keepout_pins
KEEPOUT_OPEN_1.0 = --open-row $(KEEPOUT_ROW)
KEEPOUT_OPEN_1.1 = $(KEEPOUT_OPEN_1.0)
KEEPOUT_OPEN_1.2 = $(KEEPOUT_OPEN_1.0)

# the views against the final layout and the outline's bump sources
check-views: views
	$(PYTHON_EXE) scripts/check_views.py --def $(SHIPPED).def --lef $(VIEWS).lef \
	  --liberty $(foreach corner,$(VIEW_CORNERS),$(VIEWS)_$(corner).lib) --sources $(SIGNOFF_CONFIG) \
	  $(KEEPOUT_OPEN_$(SIGNOFF_RELEASE))

# the check must refuse each fault of the small case, and pass the one clean view in it; then a clean
# abstract whose supply pins and one bump feed point lie in the keep-out. Under the pending row those two
# are open, but the row must be listed, a signal pin in the keep-out and a feed point off its strap still
# fail, and an abstract cut back at the keep-out leaves nothing under the row.
check-views-bad:
	mkdir -p $(BUILD)
	grep '^$(KEEPOUT_ROW) ' signoff/pending > $(BUILD)/check_views_pending_row
	sed '/^$(KEEPOUT_ROW) /d' signoff/pending > $(BUILD)/check_views_pending_without_row
	! $(PYTHON_EXE) scripts/check_views.py --def tests/cases/views_bad.def --lef tests/cases/views_bad.lef \
	  --liberty tests/cases/views_bad_SS.lib tests/cases/views_bad_FF.lib --sources tests/cases/views_bad.toml \
	  > $(BUILD)/check_views_bad.txt
	for item in "lef size" "pin names" "pin shapes" obstructions "keep-out pins" "supply pins" "bump sources" \
	  "liberty dddc_SS pins" "liberty corners"; do grep -q "^FAIL  $$item:" $(BUILD)/check_views_bad.txt || exit 1; done
	grep -q "^PASS  liberty dddc_FF pins:" $(BUILD)/check_views_bad.txt
	! $(PYTHON_EXE) scripts/check_views.py --def tests/cases/views_keepout.def --lef tests/cases/views_keepout.lef \
	  --sources tests/cases/views_keepout.toml > $(BUILD)/check_views_keepout.txt
	grep -q "^FAIL  keep-out pins: 2 pin shapes .*'LEF VDD M8', 'LEF VDD M9'" $(BUILD)/check_views_keepout.txt
	grep -q "^FAIL  bump sources: .* 1 in the keep-out" $(BUILD)/check_views_keepout.txt
	test "$$(grep -c '^FAIL' $(BUILD)/check_views_keepout.txt)" -eq 2
	$(PYTHON_EXE) scripts/check_views.py --def tests/cases/views_keepout.def --lef tests/cases/views_keepout.lef \
	  --sources tests/cases/views_keepout.toml $(KEEPOUT_OPEN_1.0) --pending $(BUILD)/check_views_pending_row \
	  > $(BUILD)/check_views_open.txt
	grep -q "^OPEN  keep-out pins: 2 pin shapes .* (pending row $(KEEPOUT_ROW))$$" $(BUILD)/check_views_open.txt
	grep -q "^OPEN  bump sources: .* 1 in the keep-out, .* (pending row $(KEEPOUT_ROW))$$" $(BUILD)/check_views_open.txt
	! $(PYTHON_EXE) scripts/check_views.py --def tests/cases/views_keepout.def --lef tests/cases/views_keepout.lef \
	  --sources tests/cases/views_keepout.toml $(KEEPOUT_OPEN_1.0) --pending $(BUILD)/check_views_pending_without_row \
	  > $(BUILD)/check_views_row_missing.txt
	grep -q "^FAIL  pending: $(KEEPOUT_ROW) is not in $(BUILD)/check_views_pending_without_row$$" $(BUILD)/check_views_row_missing.txt
	test "$$(grep -c '^FAIL' $(BUILD)/check_views_row_missing.txt)" -eq 3
	! $(PYTHON_EXE) scripts/check_views.py --def tests/cases/views_bad.def --lef tests/cases/views_bad.lef \
	  --sources tests/cases/views_bad.toml $(KEEPOUT_OPEN_1.0) --pending $(BUILD)/check_views_pending_row \
	  > $(BUILD)/check_views_bad_open.txt
	grep -q "^FAIL  keep-out pins: .*'DEF scan_in\[0\] M7'" $(BUILD)/check_views_bad_open.txt
	! $(PYTHON_EXE) scripts/check_views.py --def tests/cases/views_keepout.def --lef tests/cases/views_keepout.lef \
	  --sources tests/cases/views_keepout_stray.toml $(KEEPOUT_OPEN_1.0) --pending $(BUILD)/check_views_pending_row \
	  > $(BUILD)/check_views_stray.txt
	grep -q "^FAIL  bump sources: .* 1 in the keep-out, .*'VDD M9 (30.0, 150.0)'\]$$" $(BUILD)/check_views_stray.txt
	test "$$(grep -c '^FAIL' $(BUILD)/check_views_stray.txt)" -eq 1
	$(PYTHON_EXE) scripts/check_views.py --def tests/cases/views_keepout.def --lef tests/cases/views_clear.lef \
	  --sources tests/cases/views_clear.toml > $(BUILD)/check_views_clear.txt
	! $(PYTHON_EXE) scripts/check_views.py --def tests/cases/views_keepout.def --lef tests/cases/views_clear.lef \
	  --sources tests/cases/views_clear.toml $(KEEPOUT_OPEN_1.0) --pending $(BUILD)/check_views_pending_row \
	  > $(BUILD)/check_views_row_unused.txt
	grep -q "^FAIL  pending: $(KEEPOUT_ROW) is listed, but nothing fails under it$$" $(BUILD)/check_views_row_unused.txt
	test "$$(grep -c '^FAIL' $(BUILD)/check_views_row_unused.txt)" -eq 1

# a top level that places the block from its abstract and times flops of its own against the block's
# timing views, and again against the block's routed netlist and parasitics
TOP = $(SHIPPED_RUN)/top
TOP_INPUTS = BLOCK=$(VIEWS) LAYOUT=$(TOP)/layout TOP_NETLIST=tests/cases/dddc_top.v TOP_SDC=tests/cases/dddc_top.sdc
BOUNDARY_TOLERANCE = 10

$(TOP)/layout.odb: $(VIEWS).lef $(VIEWS)_SS.lib flow/top_read.tcl tests/cases/dddc_top.v
	mkdir -p $(TOP)
	$(TOP_INPUTS) TOP_LIBS="$(SLOW_LIBS)" OUT=$(TOP)/layout $(call run_layout,flow/top_read.tcl,$(TOP)/layout)
	test ! -s $(TOP)/layout.drc.rpt

$(TOP)/liberty_%.tsv $(TOP)/flat_%.tsv: $(TOP)/layout.odb $(VIEWS)_%.lib flow/top_timing.tcl tests/cases/dddc_top.sdc
	for view in liberty flat; do \
	  $(TOP_INPUTS) TOP_VIEW=$$view TOP_CORNER=$* TOP_LIBS="$(call corner_libs,$*) $(MACRO_LIBS)" OUT=$(TOP)/$${view}_$* \
	    $(call run_layout,flow/top_timing.tcl,$(TOP)/$${view}_$*) || exit 1; \
	done

top-read: $(TOP)/liberty_SS.tsv $(TOP)/liberty_FF.tsv scripts/compare_boundary.py
	python3 scripts/compare_boundary.py --setup $(TOP)/liberty_SS.tsv $(TOP)/flat_SS.tsv \
	  --hold $(TOP)/liberty_FF.tsv $(TOP)/flat_FF.tsv --tolerance $(BOUNDARY_TOLERANCE) > $(TOP)/boundary.txt; \
	  status=$$?; cat $(TOP)/boundary.txt; exit $$status

# the comparison must refuse a path 12 ps apart and a port that one table lacks
top-read-bad:
	mkdir -p $(BUILD)
	! python3 scripts/compare_boundary.py --setup tests/cases/boundary_bad_liberty.tsv tests/cases/boundary_bad_flat.tsv \
	  --hold tests/cases/boundary_bad_liberty.tsv tests/cases/boundary_bad_flat.tsv > $(BUILD)/top_read_bad.txt
	grep -q "^fab_wr_addr\[0\] *setup .*FAIL$$" $(BUILD)/top_read_bad.txt
	grep -q "^FAIL  setup: ports differ" $(BUILD)/top_read_bad.txt

# hold buffers by the stage that inserted them and by the endpoints that they pad
hold-buffers: $(SHIPPED).def scripts/hold_buffers.tcl
	RUN=$(SHIPPED_RUN) IN=$(SHIPPED) OUT=$(SHIPPED_RUN)/hold_buffers.tsv $(call run_layout,scripts/hold_buffers.tcl,$(RUN)/hold_buffers)

# the sign-off's power of a layout by class, and its clock tree at the slow and the fast corner, from the
# output folder of a sign-off run of the power group (SIGNOFF_OUT)
POWER_SPLIT = $(or $(OUT),$(RUN)/power_split.tsv)
CLOCK_REPORT = $(or $(OUT),$(RUN)/clock_tree.txt)

power-split: scripts/power_split.tcl
	test -d "$(SIGNOFF_OUT)"
	mkdir -p $(dir $(POWER_SPLIT))
	SIGNOFF_OUT=$(SIGNOFF_OUT) OUT=$(POWER_SPLIT) openroad -no_init -no_splash -threads 1 -exit scripts/power_split.tcl

clock-report: scripts/clock_tree.tcl
	test -d "$(SIGNOFF_OUT)"
	mkdir -p $(dir $(CLOCK_REPORT))
	for corner in SS FF; do \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_CORNER=$$corner SIGNOFF_MODE=func OUT=$(basename $(CLOCK_REPORT))_$$corner.txt \
	    openroad -no_init -no_splash -threads 1 -exit scripts/clock_tree.tcl || exit 1; \
	done
	cat $(basename $(CLOCK_REPORT))_SS.txt $(basename $(CLOCK_REPORT))_FF.txt > $(CLOCK_REPORT)

# the split must refuse a folder without the workload's activity
power-split-bad: scripts/power_split.tcl
	rm -rf $(BUILD)/power_split_bad
	mkdir -p $(addprefix $(BUILD)/power_split_bad/,power parasitics layout)
	touch $(addprefix $(BUILD)/power_split_bad/,power/power.tcl power/ports.sdc parasitics/TT.spef layout/final.odb report.json)
	! SIGNOFF_OUT=$(BUILD)/power_split_bad OUT=$(BUILD)/power_split_bad/power_split.tsv \
	  openroad -no_init -no_splash -threads 1 -exit scripts/power_split.tcl > $(BUILD)/power_split_bad/power_split.log 2>&1
	grep -q "power_split: missing .*/activity/activity.tcl" $(BUILD)/power_split_bad/power_split.log

# the placed netlist against the synthesized one, register by register with scan_en low and the scan
# outputs taken off both, which the chains change
equivalence-synthesis: $(PLACE).odb
	mkdir -p $(RUN)/equivalence_synthesis
	python3 tools/drop_port.py scan_out < $(NETLIST) > $(RUN)/equivalence_synthesis/synthesized.v
	python3 tools/drop_port.py scan_out < $(PLACE).v > $(RUN)/equivalence_synthesis/placed.v
	$(call run_netlist_equivalence,$(RUN)/equivalence_synthesis/synthesized.v,$(RUN)/equivalence_synthesis/placed.v,$(RUN)/equivalence_synthesis/proof)

# the synthesized netlist against the RTL from reset, in functional mode; equivalence-synthesis carries
# the proof on to the placed netlist
equivalence: $(NETLIST)
	STAGES=$(SYNTH_DIR)/stages $(call run_equivalence,$(NETLIST),$(RUN)/equivalence,$(addprefix $(SNAPSHOT)/,$(RTL_FILES)))
	for file in $(RTL_FILES); do cmp $$file $(SNAPSHOT)/$$file || exit 1; done

# The proof must refuse the synthesized netlist with the inverter that drives irq_ce turned into a
# buffer. A fault deep in the datapath (the first AND2x2 turned into an OR2x2) was still unsettled
# after 27 minutes, so the case sits at a port.
equivalence-bad: $(NETLIST)
	mkdir -p $(RUN)/equivalence_bad
	python3 -c "import re, sys; text, count = re.subn(r'INVx\w+(\s+\S+\s*\(\s*\.Y\(irq_ce\))', r'BUFx2_ASAP7_75t_L\1', sys.stdin.read()); \
	  sys.stdout.write(text) if count == 1 else sys.exit('no single inverter drives irq_ce')" \
	  < $(NETLIST) > $(RUN)/equivalence_bad/candidate.v
	! STAGES=$(SYNTH_DIR)/stages $(call run_equivalence,$(RUN)/equivalence_bad/candidate.v,$(RUN)/equivalence_bad/proof,$(addprefix $(SNAPSHOT)/,$(RTL_FILES))) \
	  > $(RUN)/equivalence_bad.txt
	grep -q 'NOT-EQUIVALENT (exit 1)' $(RUN)/equivalence_bad.txt

early: $(PLACE).odb
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -D build=$(BUILD) --early $(PLACE).def

check: $(PLACE).odb
	python3 scripts/check_floorplan.py --def $(PLACE).def --variant $(VARIANT) --lef $(CELL_LEFS) $(MACRO_LEFS) --flow flow \
	  $(KEEPOUT_OPEN_1.0)

# the check must refuse a floorplan with a cell in the keep-out, a misplaced pin and a turned macro, one
# with supply pins in the keep-out, and a copy of the flow of 2.0 whose global route allows M8 and M9.
# Under the pending row the supply pins are open, but the row must be listed, and it fails on the first
# floorplan, which has no pin in the keep-out.
check-bad-case:
	mkdir -p $(BUILD)
	grep '^$(KEEPOUT_ROW) ' signoff/pending > $(BUILD)/check_bad_pending_row
	sed '/^$(KEEPOUT_ROW) /d' signoff/pending > $(BUILD)/check_bad_pending_without_row
	! python3 scripts/check_floorplan.py --def tests/cases/flow_floorplan_bad.def --variant base \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --flow flow --pending /dev/null > $(BUILD)/check_bad_case.txt
	grep -q "^FAIL  keep-out cells" $(BUILD)/check_bad_case.txt
	grep -q "^FAIL  pin sides and zones" $(BUILD)/check_bad_case.txt
	grep -q "^FAIL  macro orientation" $(BUILD)/check_bad_case.txt
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_keepout_pins.def --variant base \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --flow flow/2.0 --pending /dev/null > $(BUILD)/check_bad_keepout.txt
	grep -q "^FAIL  keep-out pins: 3 pin shapes.*'VDD on M9 (2)', 'VSS on M8 (1)'" $(BUILD)/check_bad_keepout.txt
	grep -q "^PASS  routing layers:" $(BUILD)/check_bad_keepout.txt
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_keepout_pins.def --variant base \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --flow flow/2.0 $(KEEPOUT_OPEN_1.0) --pending $(BUILD)/check_bad_pending_row \
	  > $(BUILD)/check_bad_open.txt
	grep -q "^OPEN  keep-out pins: 3 pin shapes.* (pending row $(KEEPOUT_ROW))$$" $(BUILD)/check_bad_open.txt
	! grep -q "^FAIL  pending:" $(BUILD)/check_bad_open.txt
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_keepout_pins.def --variant base \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --flow flow/2.0 $(KEEPOUT_OPEN_1.0) --pending $(BUILD)/check_bad_pending_without_row \
	  > $(BUILD)/check_bad_row_missing.txt
	grep -q "^FAIL  keep-out pins: 3 pin shapes" $(BUILD)/check_bad_row_missing.txt
	grep -q "^FAIL  pending: $(KEEPOUT_ROW) is not in $(BUILD)/check_bad_pending_without_row$$" $(BUILD)/check_bad_row_missing.txt
	! python3 scripts/check_floorplan.py --def tests/cases/flow_floorplan_bad.def --variant base \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --flow flow $(KEEPOUT_OPEN_1.0) --pending $(BUILD)/check_bad_pending_row \
	  > $(BUILD)/check_bad_row_unused.txt
	grep -q "^PASS  keep-out pins: 0 pin shapes" $(BUILD)/check_bad_row_unused.txt
	grep -q "^FAIL  pending: $(KEEPOUT_ROW) is listed, but nothing fails under it$$" $(BUILD)/check_bad_row_unused.txt
	rm -rf $(BUILD)/flow_routing_bad
	cp -r flow/2.0 $(BUILD)/flow_routing_bad
	sed -i 's/^set_routing_layers -signal M2-M7 /set_routing_layers -signal M2-M9 /' $(BUILD)/flow_routing_bad/global_route.tcl
	grep -q "^set_routing_layers -signal M2-M9 " $(BUILD)/flow_routing_bad/global_route.tcl
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_keepout_pins.def --variant base \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --flow $(BUILD)/flow_routing_bad --pending /dev/null > $(BUILD)/check_bad_routing.txt
	grep -q "^FAIL  routing layers: .*M2-M9 in $(BUILD)/flow_routing_bad/global_route.tcl" $(BUILD)/check_bad_routing.txt

# the sources' checks of the newest release: the bench on the RTL, its mutants and its coverage
bench: $(V2_DESIGN) $(V2_FUNC_SDC)
	signoff run signoff/dddc_2.0.toml -j 6 --out $(BUILD)/signoff/sources --only lock,design,bench,mutants,coverage

# every step runs, so that one landing shows all that fails; the sources' checks go beside the flow
ci:
	$(MAKE) -k -j 2 bench ci-flow

ci-flow:
	status=0; \
	$(MAKE) place || status=1; \
	$(MAKE) -k -j 2 equivalence-synthesis early check check-bad-case fourstate fourstate-bad scan-shift scan-shift-bad \
	  pin-compare-bad check-views-bad top-read-bad port-buffers-bad equivalence equivalence-bad eco-bench-bad \
	  eco12-bench-bad || status=1; \
	$(MAKE) -k fourstate fourstate-bad $(RELEASE_SOURCES_1.2) CHECKS=$(BUILD)/checks/release_1.2 || status=1; \
	$(MAKE) -k fourstate fourstate-bad fourstate-open-bad $(RELEASE_SOURCES_2.0) CHECKS=$(BUILD)/checks/release_2.0 || status=1; \
	$(MAKE) -k read-return read-return-bad mark-cmd mark-cmd-bad || status=1; \
	$(MAKE) floorplan VARIANT=strip || status=1; \
	$(MAKE) pin-compare PIN_BASE=$(BUILD)/base/2_floorplan.def PIN_STRIP=$(BUILD)/strip/2_floorplan.def PIN_RELEASE=1.0 \
	  || status=1; \
	$(MAKE) v2-place || status=1; \
	$(MAKE) -k -j 2 v2-equivalence-synthesis v2-early v2-check v2-equivalence v2-equivalence-bad || status=1; \
	$(MAKE) v2-floorplan VARIANT=strip || status=1; \
	$(MAKE) pin-compare PIN_BASE=$(BUILD)/2.0/base/2_floorplan.def PIN_STRIP=$(BUILD)/2.0/strip/2_floorplan.def PIN_RELEASE=2.0 || status=1; \
	exit $$status

# Both outlines are laid out from the one netlist and signed off one after the other, because a whole
# sign-off run takes up to 36 GB. Every outline and every check runs, and any one failing fails the target.
# SIGNOFF_RELEASE picks the release (1.0, 1.1 or 1.2, the newest by default); each has its configurations
# in signoff/ and its own checks of the project.
SIGNOFF_INPUTS_1.0 = $(NETLIST)
SIGNOFF_INPUTS_1.1 = $(NETLIST) $(ECO_NETLIST) $(ECO_PATCHED_NETLIST) $(ECO_DESIGN)
SIGNOFF_INPUTS_1.2 = $(SIGNOFF_INPUTS_1.1) $(ECO12_NETLIST) $(ECO12_PATCHED_NETLIST) $(ECO12_DESIGN)
SIGNOFF_INPUTS_2.0 = $(V2_DESIGN) $(V2_NETLIST)
signoff: $(SIGNOFF_INPUTS_$(SIGNOFF_RELEASE))
	status=0; \
	for outline in $(OUTLINES); do \
	  $(MAKE) -k signoff-outline VARIANT=$$outline || status=1; \
	done; \
	exit $$status

second_outline = $(filter strip,$(VARIANT))
RELEASE_CHECKS_1.0 = $(if $(second_outline),pin-compare netlist-equivalence netlist-equivalence-bad)
RELEASE_CHECKS_1.1 = eco-proof eco-proof-bad $(if $(second_outline),pin-compare chain-order netlist-equivalence \
  netlist-equivalence-bad)
RELEASE_CHECKS_1.2 = eco12-proof eco12-proof-bad $(if $(second_outline),pin-compare eco12-chain-order \
  eco12-netlist-equivalence eco12-netlist-equivalence-bad)
# the RTL proof of the synthesized netlist, which both outlines share, runs with the base
RELEASE_CHECKS_2.0 = $(if $(second_outline),pin-compare v2-chain-order netlist-equivalence netlist-equivalence-bad, \
  v2-equivalence v2-equivalence-bad)
RELEASE_SOURCES_1.0 = ECO_SOURCES=. ECO_DESIGN=design.json
RELEASE_SOURCES_1.1 =
RELEASE_SOURCES_1.2 = ECO_SOURCES=$(ECO12_SOURCES) ECO_DESIGN=$(ECO12_DESIGN)
RELEASE_SOURCES_2.0 = ECO_SOURCES=$(V2_SOURCES) ECO_DESIGN=$(V2_DESIGN) CHECKS=$(V2_RUN)/checks
RELEASE_CHAINS_1.0 = $(CTS).log
RELEASE_CHAINS_1.1 = $(ECO_LAYOUT).log
RELEASE_CHAINS_1.2 = $(METAL_EDIT).log
RELEASE_CHAINS_2.0 = $(V2_CTS).log

# the whole sign-off of one outline, then the project's own checks on its final layout and netlist; the
# second outline is also held to the base's pins and chains
# release 2.0 holds its pins to this outline's floorplan of 1.0, whose pins the ECOs of 1.1 and 1.2 kept
RELEASE_LAYOUTS_2.0 = $(FLOORPLAN).odb

signoff-outline: $(SHIPPED).gds $(PICTURE) $(CONGESTION_PICTURE) views $(RELEASE_LAYOUTS_$(SIGNOFF_RELEASE))
	$(MAKE) -k signoff-run check-final fourstate scan-shift check-views top-read $(RELEASE_CHECKS_$(SIGNOFF_RELEASE)) \
	  SCAN_NETLIST=$(SHIPPED).v SCAN_CHAINS=$(RELEASE_CHAINS_$(SIGNOFF_RELEASE)) $(RELEASE_SOURCES_$(SIGNOFF_RELEASE))

# pins of the two outlines' final layouts, by edge, held to the keep-out as their release is
PIN_BASE ?= $(SHIPPED_BASE).def
PIN_STRIP ?= $(subst /$(VARIANT)/,/strip/,$(SHIPPED)).def
PIN_RELEASE ?= $(SIGNOFF_RELEASE)

pin-compare:
	mkdir -p $(BUILD)
	python3 -B scripts/compare_pins.py $(KEEPOUT_OPEN_$(PIN_RELEASE)) $(PIN_BASE) $(PIN_STRIP) > $(BUILD)/pin_compare.txt; \
	  status=$$?; cat $(BUILD)/pin_compare.txt; exit $$status

# The comparison must refuse a pair of outlines with supply pins in the keep-out, and the second outline
# with dfi_rddata[100] moved 0.5 um north, each on that rule alone. The moved pin's pair is of release 1.0,
# so its supply pins in the keep-out are open under the pending row, as in any check of 1.0. The row must
# be listed, and it fails on a pair with no pin in the keep-out.
pin-compare-bad: $(BUILD)/base/2_floorplan.odb
	mkdir -p $(BUILD)
	grep '^$(KEEPOUT_ROW) ' signoff/pending > $(BUILD)/pin_compare_pending_row
	sed '/^$(KEEPOUT_ROW) /d' signoff/pending > $(BUILD)/pin_compare_pending_without_row
	! python3 -B scripts/compare_pins.py tests/cases/pins_keepout_base.def tests/cases/pins_keepout_strip.def \
	  > $(BUILD)/pin_compare_keepout.txt
	grep -q '^FAIL  keep-out clear: .*; VDD in base on M9 (1), VSS in strip on M8 (1)$$' $(BUILD)/pin_compare_keepout.txt
	test "$$(grep -c '^FAIL' $(BUILD)/pin_compare_keepout.txt)" -eq 1
	! python3 -B scripts/compare_pins.py $(KEEPOUT_OPEN_1.0) --pending $(BUILD)/pin_compare_pending_row \
	  $(BUILD)/base/2_floorplan.def tests/cases/pins_strip_moved.def > $(BUILD)/pin_compare_bad.txt
	grep -q '^FAIL  west, east and south unchanged: 1 of .*; dfi_rddata\[100\] M4 (0.042, 192.012) -> M4 (0.042, 192.512)$$' \
	  $(BUILD)/pin_compare_bad.txt
	grep -q '^OPEN  keep-out clear: .* (pending row $(KEEPOUT_ROW))$$' $(BUILD)/pin_compare_bad.txt
	test "$$(grep -c '^FAIL' $(BUILD)/pin_compare_bad.txt)" -eq 1
	! python3 -B scripts/compare_pins.py $(KEEPOUT_OPEN_1.0) --pending $(BUILD)/pin_compare_pending_without_row \
	  tests/cases/pins_keepout_base.def tests/cases/pins_keepout_strip.def > $(BUILD)/pin_compare_row_missing.txt
	grep -q '^FAIL  keep-out clear: ' $(BUILD)/pin_compare_row_missing.txt
	grep -q '^FAIL  pending: $(KEEPOUT_ROW) is not in $(BUILD)/pin_compare_pending_without_row$$' $(BUILD)/pin_compare_row_missing.txt
	! python3 -B scripts/compare_pins.py $(KEEPOUT_OPEN_1.0) --pending $(BUILD)/pin_compare_pending_row \
	  tests/cases/views_keepout.def tests/cases/views_keepout.def > $(BUILD)/pin_compare_row_unused.txt
	grep -q '^PASS  keep-out clear: ' $(BUILD)/pin_compare_row_unused.txt
	grep -q '^FAIL  pending: $(KEEPOUT_ROW) is listed, but nothing fails under it$$' $(BUILD)/pin_compare_row_unused.txt

pin-tables:
	python3 -B scripts/pin_table.py $(PIN_BASE) $(PIN_STRIP) -o doc/pins.rst

# the second outline's routed netlist against the base's, register by register with scan_en low
netlist-equivalence:
	$(call run_netlist_equivalence,$(SHIPPED_BASE).v,$(SHIPPED).v,$(RUN)/netlist_equivalence)

# the proof must refuse the second outline's netlist with its first AND2x2 turned into an OR2x2
netlist-equivalence-bad:
	mkdir -p $(RUN)/netlist_equivalence_bad
	awk '!done && /AND2x2_ASAP7_75t_L / { sub("AND2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L"); done = 1 } { print }' \
	  $(SHIPPED).v > $(RUN)/netlist_equivalence_bad/candidate.v
	! $(call run_netlist_equivalence,$(SHIPPED_BASE).v,$(RUN)/netlist_equivalence_bad/candidate.v,$(RUN)/netlist_equivalence_bad) \
	  > $(RUN)/netlist_equivalence_bad.txt
	grep -q 'NOT-EQUIVALENT (exit 1)' $(RUN)/netlist_equivalence_bad.txt

# the second outline's chains, as stitched after its clock tree, are the base's
chain-order:
	cmp $(BUILD)/base/$(notdir $(ECO_LAYOUT)).chains $(ECO_LAYOUT).chains
	@echo "chain order: the chains of $(VARIANT) equal the base's"

# RELEASE=1 holds each run to the release bars, with nothing open. A release run compares its figures
# with the committed record and can't write it, so it replaces --record.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -D build=$(BUILD) $(if $(RELEASE),--release,--record) $(SIGNOFF_ARGS)

check-final: $(SHIPPED).def
	python3 scripts/check_floorplan.py --def $(SHIPPED).def --variant $(VARIANT) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --flow $(if $(filter 2.0,$(SIGNOFF_RELEASE)),flow/2.0,flow) $(KEEPOUT_OPEN_$(SIGNOFF_RELEASE))

clean:
	rm -rf $(BUILD)

include tests/checks.mk
include tests/read_return/rules.mk
include tests/mark_cmd/rules.mk
include eco/rules.mk
include eco/1.2/rules.mk
include flow/2.0/rules.mk
