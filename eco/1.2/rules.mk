# rules of release 1.2

# the sources of 1.1 with the patches of 1.2, as a copy with its own design description
$(ECO12_DESIGN): design.json eco/design_json.py $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO12_RTL_PATCH) $(ECO12_BENCH_PATCH) \
  $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) tests/fourstate/dddc_fourstate_tb.sv
	rm -rf $(ECO12_SOURCES)
	mkdir -p $(ECO12_SOURCES)/tests
	cp -R rtl tb $(ECO12_SOURCES)/
	cp -R tests/fourstate $(ECO12_SOURCES)/tests/
	for patch in $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO12_RTL_PATCH) $(ECO12_BENCH_PATCH); do \
	  test ! -s $$patch || patch -d $(ECO12_SOURCES) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design_json.py design.json $(ECO12_SOURCES) > $@

.PHONY: eco12-sources
eco12-sources: $(ECO12_DESIGN)

# the RTL of 1.2 synthesized as the frozen one was, to find the cones that the change touches
.PHONY: eco12-synth
eco12-synth: $(ECO12_NETLIST)

$(ECO12_NETLIST): $(call stamp,eco12_synth) | $(eco12_synth_files)
	rm -rf $(ECO12_SNAPSHOT)
	mkdir -p $(ECO12_SNAPSHOT)
	tar cf - $(RTL_FILES) | tar xf - -C $(ECO12_SNAPSHOT)
	for patch in $(ECO_RTL_PATCH) $(ECO12_RTL_PATCH); do \
	  patch -d $(ECO12_SNAPSHOT) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(call run_synthesis,$(ECO12_SYNTH_DIR),$(ECO12_SYNTH_SOURCES))
	python3 scripts/cell_counts.py $(ECO12_NETLIST) > $(ECO12_SYNTH_DIR)/cells_by_unit.tsv

$(ECO12_PATCHED_NETLIST): $(ECO_PATCHED_NETLIST) $(ECO12_NETLIST) $(call stamp,eco12_netlist) | $(eco12_netlist_files)
	python3 eco/1.2/spare_patch.py --old $(ECO_PATCHED_NETLIST) --new $(ECO12_NETLIST) --target $(ECO_PATCHED_NETLIST) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(SLOW_LIBS) --patterns $(ECO12_PATTERNS) --work $(ECO12_SYNTH_DIR)/mapper \
	  --plan-in $(ECO12_POINTS) --netlist-out $@ --report $(ECO12_SYNTH_DIR)/patch.txt

.PHONY: eco12-patched-netlist metal-patch metal-edit metal-route metal-final
eco12-patched-netlist: $(ECO12_PATCHED_NETLIST)
metal-patch: $(METAL_PATCH).tcl
metal-edit: $(METAL_EDIT).odb
metal-route: $(METAL_ROUTE).def
metal-final: $(METAL_FINAL).gds

# the spare patch of one outline: the same logic as the synthesized netlist's, on its own nearest spares
# setup slack of the 1.1 layout at the pins of the cones that the patch may touch
$(METAL_SLACK): $(ECO_FINAL).def $(call stamp,metal_slack) | $(metal_slack_files)
	IN=$(ECO_FINAL) OUT=$@ $(call run_layout,scripts/pin_slack.tcl,$(METAL_SLACK))

# the patch points from the base's slack; the file is committed
.PHONY: eco12-points
eco12-points: $(METAL_SLACK) $(ECO_PATCHED_NETLIST) $(ECO12_NETLIST)
	test "$(VARIANT)" = base
	python3 eco/1.2/spare_patch.py --old $(ECO_PATCHED_NETLIST) --new $(ECO12_NETLIST) --target $(ECO_FINAL).v \
	  --def $(ECO_FINAL).def --chains $(ECO_LAYOUT).chains --slack $(METAL_SLACK) \
	  --route-defs $(BUILD)/base/$(notdir $(ECO_FINAL)).def $(BUILD)/strip/$(notdir $(ECO_FINAL)).def \
	  --top-layer $(ECO_TOP_LAYER) --plan-out $(ECO12_POINTS) --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(SLOW_LIBS) \
	  --patterns $(ECO12_PATTERNS) --work $(RUN)/mapper --report $(RUN)/eco12_points.txt

$(METAL_PATCH).tcl: $(ECO_PATCHED_NETLIST) $(ECO12_NETLIST) $(ECO_FINAL).def $(call stamp,metal_patch) | $(metal_patch_files)
	python3 eco/1.2/spare_patch.py --old $(ECO_PATCHED_NETLIST) --new $(ECO12_NETLIST) --target $(ECO_FINAL).v \
	  --def $(ECO_FINAL).def --chains $(ECO_LAYOUT).chains --plan-in $(ECO12_POINTS) \
	  --names-out $(METAL_PATCH).names --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(SLOW_LIBS) \
	  --patterns $(ECO12_PATTERNS) --work $(RUN)/mapper -o $@ --report $(METAL_PATCH).txt

$(METAL_EDIT).odb: $(ECO_FINAL).def $(METAL_PATCH).tcl $(call stamp,metal_edit) | $(metal_edit_files)
	IN=$(ECO_FINAL) OUT=$(METAL_EDIT) SPARE_PATCH=$(METAL_PATCH).tcl CHAINS_IN=$(ECO_LAYOUT).chains \
	  $(call run_layout,flow/metal_eco.tcl,$(METAL_EDIT))

$(METAL_ROUTE).def: $(METAL_EDIT).odb $(call stamp,metal_route) | $(metal_route_files)
	IN=$(METAL_EDIT) OUT=$(METAL_ROUTE) $(call run_layout,flow/metal_eco_route.tcl,$(METAL_ROUTE))

$(METAL_SPLICE).def: $(METAL_ROUTE).def $(call stamp,metal_splice) | $(metal_splice_files)
	python3 scripts/splice_routes.py --patched $(METAL_EDIT).def --routed $(METAL_ROUTE).def --nets $(METAL_EDIT).nets \
	  --top-layer $(ECO_TOP_LAYER) -o $@

$(METAL_FINAL).def: $(METAL_SPLICE).def $(call stamp,metal_final) | $(metal_final_files)
	IN=$(METAL_SPLICE) OUT=$(METAL_FINAL) $(call run_layout,flow/metal_final.tcl,$(METAL_FINAL))

$(METAL_FINAL).gds: $(METAL_FINAL).def $(call stamp,metal_gds) | $(metal_gds_files)
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(METAL_FINAL).def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty 'fakeram.*' -o $@

# Proofs of release 1.2, register by register with scan_en low and the scan outputs taken off. The used
# spare flop takes its register's name in a copy of each routed netlist, so that the proofs can pair it.
ECO12_PROOF = $(RUN)/eco12_proof
ECO12_NAMED = $(RUN)/8_final.named.v

$(ECO12_NAMED): $(METAL_FINAL).def
	python3 eco/1.2/rename_registers.py --names $(METAL_PATCH).names < $(METAL_FINAL).v > $@

# the patched routed netlist against the synthesis of the RTL of 1.2
eco12-proof: $(ECO12_NAMED) $(ECO12_NETLIST)
	mkdir -p $(ECO12_PROOF)
	python3 tools/drop_port.py scan_out < $(ECO12_NETLIST) > $(ECO12_PROOF)/synthesized.v
	python3 tools/drop_port.py scan_out < $(ECO12_NAMED) > $(ECO12_PROOF)/patched.v
	$(call run_netlist_equivalence,$(ECO12_PROOF)/synthesized.v,$(ECO12_PROOF)/patched.v,$(ECO12_PROOF)/proof)

# the same with the patch's first AO22 turned into an OA22, with the same pins, must differ
eco12-proof-bad: $(ECO12_NAMED) $(ECO12_NETLIST)
	mkdir -p $(ECO12_PROOF)_bad
	python3 tools/drop_port.py scan_out < $(ECO12_NETLIST) > $(ECO12_PROOF)_bad/synthesized.v
	python3 -c "import re, sys; text, count = re.subn(r'AO22x1_ASAP7_75t_L(\s+spare_\d+_10_AO22x1\s*\(\s*\.A1\(eco12_|\s+spare_\d+_10_AO22x1\s*\([^;]*eco12_)', r'OA22x2_ASAP7_75t_L\1', sys.stdin.read(), count=1); \
	  sys.stdout.write(text) if count == 1 else sys.exit('no AO22 of the patch')" < $(ECO12_NAMED) \
	  | python3 tools/drop_port.py scan_out > $(ECO12_PROOF)_bad/candidate.v
	! $(call run_netlist_equivalence,$(ECO12_PROOF)_bad/synthesized.v,$(ECO12_PROOF)_bad/candidate.v,$(ECO12_PROOF)_bad/proof) \
	  > $(ECO12_PROOF)_bad.txt
	grep -q 'NOT-EQUIVALENT (exit 1)' $(ECO12_PROOF)_bad.txt

# the synthesis of 1.2 against its RTL from reset, in functional mode, and the patched synthesized
# netlist of 1.1 against that synthesis
eco12-equivalence: $(ECO12_NETLIST) $(ECO12_DESIGN)
	STAGES=$(ECO12_SYNTH_DIR)/stages $(call run_equivalence,$(ECO12_NETLIST),$(BUILD)/eco12_equivalence,$(ECO12_RTL_FILES))
	for file in $(RTL_FILES); do cmp $(ECO12_SOURCES)/$$file $(ECO12_SNAPSHOT)/$$file || exit 1; done

eco12-netlist-proof: $(ECO12_PATCHED_NETLIST)
	mkdir -p $(ECO12_SYNTH_DIR)/proof
	python3 tools/drop_port.py scan_out < $(ECO12_NETLIST) > $(ECO12_SYNTH_DIR)/proof/synthesized.v
	python3 tools/drop_port.py scan_out < $(ECO12_PATCHED_NETLIST) > $(ECO12_SYNTH_DIR)/proof/patched.v
	$(call run_netlist_equivalence,$(ECO12_SYNTH_DIR)/proof/synthesized.v,$(ECO12_SYNTH_DIR)/proof/patched.v,$(ECO12_SYNTH_DIR)/proof/run)

# the second outline's patched routed netlist against the base's, and its chains against the base's
eco12-netlist-equivalence: $(ECO12_NAMED)
	$(call run_netlist_equivalence,$(BUILD)/base/$(notdir $(ECO12_NAMED)),$(ECO12_NAMED),$(RUN)/eco12_netlist_equivalence)

eco12-chain-order:
	cmp $(BUILD)/base/$(notdir $(METAL_EDIT)).chains.logical $(METAL_EDIT).chains.logical
	@echo "chain order: the chains of $(VARIANT) equal the base's, the used spare flop under its register's name"

.PHONY: eco12-proof eco12-proof-bad eco12-equivalence eco12-netlist-proof eco12-netlist-equivalence eco12-chain-order

# the proof must refuse the second outline's named netlist with its first AND2x2 turned into an OR2x2
eco12-netlist-equivalence-bad: $(ECO12_NAMED)
	mkdir -p $(RUN)/eco12_netlist_equivalence_bad
	awk '!done && /AND2x2_ASAP7_75t_L / { sub("AND2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L"); done = 1 } { print }' \
	  $(ECO12_NAMED) > $(RUN)/eco12_netlist_equivalence_bad/candidate.v
	! $(call run_netlist_equivalence,$(BUILD)/base/$(notdir $(ECO12_NAMED)),$(RUN)/eco12_netlist_equivalence_bad/candidate.v,$(RUN)/eco12_netlist_equivalence_bad) \
	  > $(RUN)/eco12_netlist_equivalence_bad.txt
	grep -q 'NOT-EQUIVALENT (exit 1)' $(RUN)/eco12_netlist_equivalence_bad.txt

.PHONY: eco12-netlist-equivalence-bad
