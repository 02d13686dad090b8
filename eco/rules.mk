# rules of release 1.1
.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

# Release 1.0 signs off with the frozen sources in place (ECO_SOURCES=.), which no rule may rebuild: the
# copy below would start by removing the checkout.
ifneq ($(ECO_SOURCES),.)
$(ECO_DESIGN): design.json eco/design_json.py $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) \
  tests/fourstate/dddc_fourstate_tb.sv
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -R rtl tb $(ECO_SOURCES)/
	mkdir -p $(ECO_SOURCES)/tests
	cp -R tests/fourstate $(ECO_SOURCES)/tests/
	patch -d $(ECO_SOURCES) -p1 --forward --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	patch -d $(ECO_SOURCES) -p1 --forward --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	python3 eco/design_json.py design.json $(ECO_SOURCES) > $@
endif

# the new RTL synthesized as the frozen one was; the ECO copies cones of this netlist into the 1.0 layouts
.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(call stamp,eco_synth) | $(eco_synth_files)
	rm -rf $(ECO_SNAPSHOT)
	mkdir -p $(ECO_SNAPSHOT)
	tar cf - $(RTL_FILES) | tar xf - -C $(ECO_SNAPSHOT)
	patch -d $(ECO_SNAPSHOT) -p1 --forward --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	$(call run_synthesis,$(ECO_SYNTH_DIR),$(ECO_SYNTH_SOURCES))
	python3 scripts/cell_counts.py $(ECO_NETLIST) > $(ECO_SYNTH_DIR)/cells_by_unit.tsv

.PHONY: eco-patch eco-layout eco-final
eco-patch: $(ECO_PATCH).tcl
eco-layout: $(ECO_LAYOUT).odb
eco-final: $(ECO_FINAL).gds

# the same method on the released synthesized netlist, written out as Verilog
$(ECO_PATCHED_NETLIST): $(NETLIST) $(ECO_NETLIST) $(call stamp,eco_netlist) | $(eco_netlist_files)
	python3 eco/patch.py --old $(NETLIST) --new $(ECO_NETLIST) --routed $(NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --liberty $(SLOW_LIBS) --patterns $(ECO_PATTERNS) -o $(ECO_SYNTH_DIR)/patch.tcl --report $(ECO_SYNTH_DIR)/patch.txt \
	  --netlist-out $@

# the patched synthesized netlist against the new RTL's synthesized netlist
eco-netlist-proof: $(ECO_PATCHED_NETLIST)
	mkdir -p $(ECO_SYNTH_DIR)/proof
	python3 tools/drop_port.py scan_out < $(ECO_NETLIST) > $(ECO_SYNTH_DIR)/proof/synthesized.v
	python3 tools/drop_port.py scan_out < $(ECO_PATCHED_NETLIST) > $(ECO_SYNTH_DIR)/proof/patched.v
	$(call run_netlist_equivalence,$(ECO_SYNTH_DIR)/proof/synthesized.v,$(ECO_SYNTH_DIR)/proof/patched.v,$(ECO_SYNTH_DIR)/proof/run)

.PHONY: eco-netlist-proof

# the edits that take the released routed netlist to the new RTL, from both synthesized netlists
$(ECO_PATCH).tcl: $(NETLIST) $(ECO_NETLIST) $(FINAL).def $(call stamp,eco_patch) | $(eco_patch_files)
	python3 eco/patch.py --old $(NETLIST) --new $(ECO_NETLIST) --routed $(FINAL).v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --liberty $(SLOW_LIBS) --patterns $(ECO_PATTERNS) -o $@ --report $(ECO_PATCH).txt

$(ECO_LAYOUT).odb: $(FINAL).def $(ECO_PATCH).tcl $(call stamp,eco_layout) | $(eco_layout_files)
	IN=$(FINAL) OUT=$(ECO_LAYOUT) ECO_PATCH=$(ECO_PATCH).tcl CHAINS_IN=$(CTS).chains \
	  $(call run_layout,flow/functional_eco.tcl,$(ECO_LAYOUT))

$(ECO_FINAL).def: $(ECO_LAYOUT).odb $(call stamp,eco_final) | $(eco_final_files)
	IN=$(ECO_LAYOUT) OUT=$(ECO_FINAL) $(call run_layout,flow/final.tcl,$(ECO_FINAL))

$(ECO_FINAL).gds: $(ECO_FINAL).def $(call stamp,eco_gds) | $(eco_gds_files)
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(ECO_FINAL).def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty 'fakeram.*' -o $@

# the patched routed netlist against the new RTL's synthesized netlist, register by register with scan_en
# low and the scan outputs taken off both
ECO_PROOF = $(RUN)/eco_proof

eco-proof: $(ECO_FINAL).def $(ECO_NETLIST)
	mkdir -p $(ECO_PROOF)
	python3 tools/drop_port.py scan_out < $(ECO_NETLIST) > $(ECO_PROOF)/synthesized.v
	python3 tools/drop_port.py scan_out < $(ECO_FINAL).v > $(ECO_PROOF)/patched.v
	$(call run_netlist_equivalence,$(ECO_PROOF)/synthesized.v,$(ECO_PROOF)/patched.v,$(ECO_PROOF)/proof)

# the patched netlist with its first inverter of the patch turned into a buffer must differ
eco-proof-bad: $(ECO_FINAL).def $(ECO_NETLIST)
	mkdir -p $(ECO_PROOF)_bad
	python3 tools/drop_port.py scan_out < $(ECO_NETLIST) > $(ECO_PROOF)_bad/synthesized.v
	python3 -c "import re, sys; text, count = re.subn(r'INVx\w+(\s+eco_\d+\s)', r'BUFx2_ASAP7_75t_L\1', sys.stdin.read(), count=1); \
	  sys.stdout.write(text) if count == 1 else sys.exit('no inverter in the patch')" < $(ECO_FINAL).v \
	  | python3 tools/drop_port.py scan_out > $(ECO_PROOF)_bad/candidate.v
	! $(call run_netlist_equivalence,$(ECO_PROOF)_bad/synthesized.v,$(ECO_PROOF)_bad/candidate.v,$(ECO_PROOF)_bad/proof) \
	  > $(ECO_PROOF)_bad.txt
	grep -q 'NOT-EQUIVALENT (exit 1)' $(ECO_PROOF)_bad.txt

# the new RTL's synthesized netlist against the new RTL from reset, in functional mode
eco-equivalence: $(ECO_NETLIST) $(ECO_DESIGN)
	STAGES=$(ECO_SYNTH_DIR)/stages $(call run_equivalence,$(ECO_NETLIST),$(BUILD)/eco_equivalence,$(ECO_RTL_FILES))
	for file in $(RTL_FILES); do cmp $(ECO_SOURCES)/$$file $(ECO_SNAPSHOT)/$$file || exit 1; done

.PHONY: eco-proof eco-proof-bad eco-equivalence

# The new bench on the frozen 1.0 RTL must fail the registers run on the new register and interrupt. The
# configuration is the shipping one with the design description of that copy.
ECO_BENCH_BAD = build/eco/bench_bad

eco-bench-bad:
	rm -rf $(ECO_BENCH_BAD)
	mkdir -p $(ECO_BENCH_BAD)/src
	cp -R rtl tb $(ECO_BENCH_BAD)/src/
	mkdir -p $(ECO_BENCH_BAD)/src/tests
	cp -R tests/fourstate $(ECO_BENCH_BAD)/src/tests/
	patch -d $(ECO_BENCH_BAD)/src -p1 --forward --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	python3 eco/design_json.py design.json $(ECO_BENCH_BAD)/src > $(ECO_BENCH_BAD)/design.json
	printf '%s\n' 'include = ["signoff/dddc.limits.toml", "signoff/dddc_common.toml", "signoff/modes.toml"]' 'name = "dddc-bench-bad"' \
	  'design = "$(ECO_BENCH_BAD)/design.json"' '[vars]' 'variant = "base"' 'build = "$(BUILD)"' > $(ECO_BENCH_BAD)/bench.toml
	! signoff run $(ECO_BENCH_BAD)/bench.toml -j 6 --out $(ECO_BENCH_BAD)/signoff --only design,bench > $(ECO_BENCH_BAD)/result.txt
	grep -q "APB read of 4c: pslverr" $(ECO_BENCH_BAD)/signoff/bench/run.test=registers.log
	grep -q "with the log at LOG_THRESHOLD" $(ECO_BENCH_BAD)/signoff/bench/run.test=registers.log

.PHONY: eco-bench-bad
