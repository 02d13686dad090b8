# rules of release 2.0

.PHONY: v2-synth v2-floorplan v2-place v2-cts v2-grt v2-route v2-eco v2-final
v2-synth: $(V2_NETLIST)
v2-floorplan: $(V2_FLOORPLAN).odb
v2-place: $(V2_PLACE).odb
v2-cts: $(V2_CTS).odb
v2-grt: $(V2_GLOBAL_ROUTE).odb
v2-route: $(V2_ROUTE).odb
v2-eco: $(V2_ECO).odb
v2-final: $(V2_FINAL).gds

# the sources of 1.2 with the patches of 2.0, as a copy with its own design description
$(V2_DESIGN): $(ECO12_DESIGN) $(V2_RTL_PATCH) $(V2_BENCH_PATCH)
	rm -rf $(V2_SOURCES)
	mkdir -p $(V2_SOURCES)
	cd $(ECO12_SOURCES) && tar cf - rtl tb tests | tar xf - -C $(abspath $(V2_SOURCES))
	for patch in $(V2_RTL_PATCH) $(V2_BENCH_PATCH); do \
	  test ! -s $$patch || patch -d $(V2_SOURCES) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design_json.py design.json $(V2_SOURCES) > $@

# the functional constraints of 2.0
$(V2_FUNC_SDC): $(FUNC_SDC) $(V2_CONSTRAINTS_PATCH)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp $< $@
	patch $@ --forward --no-backup-if-mismatch < $(V2_CONSTRAINTS_PATCH)

.PHONY: v2-sources
v2-sources: $(V2_DESIGN) $(V2_FUNC_SDC)

# every stage of 2.0 reads the constraints of 2.0
$(V2_NETLIST) $(V2_FLOORPLAN).odb $(V2_PLACE).odb $(V2_CTS).odb $(V2_SCAN_HOLD).odb $(V2_GLOBAL_ROUTE).odb \
  $(V2_ROUTE).odb $(V2_ECO).odb $(V2_FINAL).def: FUNC_SDC = $(V2_FUNC_SDC)

# the sources of 2.0 synthesized with clock gates on the enables
$(V2_NETLIST): $(V2_DESIGN) $(call stamp,v2_synth) | $(v2_synth_files) $(V2_FUNC_SDC)
	rm -rf $(V2_SNAPSHOT)
	mkdir -p $(V2_SNAPSHOT)
	cd $(V2_SOURCES) && tar cf - $(RTL_FILES) | tar xf - -C $(abspath $(V2_SNAPSHOT))
	$(call run_gated_synthesis,$(V2_SYNTH_DIR),$(V2_SYNTH_SOURCES))
	python3 scripts/cell_counts.py $(V2_NETLIST) > $(V2_SYNTH_DIR)/cells_by_unit.tsv
	cat $(V2_SYNTH_DIR)/cells_by_unit.tsv

$(V2_FLOORPLAN).odb: $(V2_NETLIST) $(call stamp,v2_floorplan) | $(v2_floorplan_files)
	mkdir -p $(V2_RUN)
	NETLIST=$(V2_NETLIST) OUT=$(V2_FLOORPLAN) $(call run_layout,flow/2.0/floorplan.tcl,$(V2_FLOORPLAN))

$(V2_PLACE).odb: $(V2_FLOORPLAN).odb $(call stamp,v2_place) | $(v2_place_files)
	IN=$(V2_FLOORPLAN) OUT=$(V2_PLACE) SCAN_ORDER=$(V2_SCAN_ORDER) $(call run_layout,flow/2.0/place.tcl,$(V2_PLACE))

$(V2_CTS).odb: $(V2_PLACE).odb $(call stamp,v2_cts) | $(v2_cts_files)
	IN=$(V2_PLACE) OUT=$(V2_CTS) $(call run_layout,flow/2.0/cts.tcl,$(V2_CTS))

$(V2_SCAN_HOLD).odb: $(V2_CTS).odb $(call stamp,v2_scan_hold) | $(v2_scan_hold_files)
	IN=$(V2_CTS) OUT=$(V2_SCAN_HOLD) $(call run_layout,flow/2.0/scan_hold.tcl,$(V2_SCAN_HOLD))

$(V2_GLOBAL_ROUTE).odb: $(V2_SCAN_HOLD).odb $(call stamp,v2_global_route) | $(v2_global_route_files)
	IN=$(V2_SCAN_HOLD) OUT=$(V2_GLOBAL_ROUTE) $(call run_layout,flow/2.0/global_route.tcl,$(V2_GLOBAL_ROUTE))

$(V2_ROUTE).odb: $(V2_GLOBAL_ROUTE).odb $(call stamp,v2_route) | $(v2_route_files)
	IN=$(V2_GLOBAL_ROUTE) OUT=$(V2_ROUTE) ROUTE_REPAIR_HOOK=$(V2_ROUTE_REPAIR_HOOK) $(call run_layout,flow/2.0/detail_route.tcl,$(V2_ROUTE))

$(V2_ECO).odb: $(V2_ROUTE).odb $(call stamp,v2_eco) | $(v2_eco_files)
	IN=$(V2_ROUTE) OUT=$(V2_ECO) $(call run_layout,flow/2.0/eco.tcl,$(V2_ECO))

$(V2_FINAL).def: $(V2_ECO).odb $(call stamp,v2_final) | $(v2_final_files)
	IN=$(V2_ECO) OUT=$(V2_FINAL) $(call run_layout,flow/2.0/final.tcl,$(V2_FINAL))

$(V2_FINAL).gds: $(V2_FINAL).def $(call stamp,v2_gds) | $(v2_gds_files)
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(V2_FINAL).def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty 'fakeram.*' -o $@

# the synthesized netlist against the RTL of 1.2 from reset, in functional mode, with the clock gates
# taken as enables; the placed netlist is then held to it by the sign-off's equiv
.PHONY: v2-equivalence v2-equivalence-bad v2-chain-order
v2-equivalence: $(V2_NETLIST)
	STAGES=$(V2_SYNTH_DIR)/stages $(call run_equivalence,$(V2_NETLIST),$(V2_SYNTH_DIR)/equivalence,$(addprefix $(V2_SNAPSHOT)/,$(RTL_FILES)))

# the proof must refuse the netlist with the inverter that drives irq_ce turned into a buffer
v2-equivalence-bad: $(V2_NETLIST)
	mkdir -p $(V2_SYNTH_DIR)/equivalence_bad
	python3 -c "import re, sys; text, count = re.subn(r'INVx\w+(\s+\S+\s*\(\s*\.Y\(irq_ce\))', r'BUFx2_ASAP7_75t_L\1', sys.stdin.read()); \
	  sys.stdout.write(text) if count == 1 else sys.exit('no single inverter drives irq_ce')" \
	  < $(V2_NETLIST) > $(V2_SYNTH_DIR)/equivalence_bad/candidate.v
	! STAGES=$(V2_SYNTH_DIR)/stages $(call run_equivalence,$(V2_SYNTH_DIR)/equivalence_bad/candidate.v,$(V2_SYNTH_DIR)/equivalence_bad/proof,$(addprefix $(V2_SNAPSHOT)/,$(RTL_FILES))) \
	  > $(V2_SYNTH_DIR)/equivalence_bad.txt
	grep -q 'NOT-EQUIVALENT (exit 1)' $(V2_SYNTH_DIR)/equivalence_bad.txt

# the second outline's chains, as stitched after its clock tree, are the base's
v2-chain-order:
	cmp $(BUILD)/2.0/base/4_cts.chains $(V2_RUN)/4_cts.chains
	@echo "chain order: the chains of $(VARIANT) equal the base's"

# the checks of CI on the placed layout of 2.0: the placed netlist against the synthesized one, the early
# sign-off, and the floorplan and scan check
.PHONY: v2-equivalence-synthesis v2-early v2-check
v2-equivalence-synthesis: $(V2_PLACE).odb
	mkdir -p $(V2_RUN)/equivalence_synthesis
	python3 tools/drop_port.py scan_out < $(V2_NETLIST) > $(V2_RUN)/equivalence_synthesis/synthesized.v
	python3 tools/drop_port.py scan_out < $(V2_PLACE).v > $(V2_RUN)/equivalence_synthesis/placed.v
	$(call run_netlist_equivalence,$(V2_RUN)/equivalence_synthesis/synthesized.v,$(V2_RUN)/equivalence_synthesis/placed.v,$(V2_RUN)/equivalence_synthesis/proof)

v2-early: $(V2_PLACE).odb
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -D build=$(BUILD) --early $(V2_PLACE).def

v2-check: $(V2_PLACE).odb
	python3 scripts/check_floorplan.py --def $(V2_PLACE).def --variant $(VARIANT) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --flow flow/2.0
