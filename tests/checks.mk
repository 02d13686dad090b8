CHECKS = $(RUN)/checks
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS = $(wildcard tb/models/*.sv)

# reset check on the RTL of release 1.1 with its bench, with the kit's model of the clock gate cell
fourstate_sources = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) $(addprefix $(1)/,$(RTL_FILES)) \
  $(2)/tests/fourstate/dddc_fourstate_tb.sv
FOURSTATE_SOURCES = $(call fourstate_sources,$(ECO_SOURCES),$(ECO_SOURCES))
FOURSTATE_BAD = $(CHECKS)/fourstate_bad

fourstate: $(ECO_DESIGN)
	mkdir -p $(CHECKS)/fourstate
	printf '%s\n' $(FOURSTATE_SOURCES) > $(CHECKS)/fourstate/files.f
	$(call run_rtl_simulation,dddc_fourstate_tb,$(CHECKS)/fourstate/files.f,$(CHECKS)/fourstate/run.log)

# the bench must see apb_pready unknown once the bridge no longer resets it
fourstate-bad: $(ECO_DESIGN)
	rm -rf $(FOURSTATE_BAD)
	mkdir -p $(FOURSTATE_BAD)
	sed "/if (!apb_rst_n) begin/,/end else begin/{/apb_pready <= 1'b0;/d}" $(ECO_SOURCES)/rtl/dddc_apb_bridge.sv \
	  > $(FOURSTATE_BAD)/dddc_apb_bridge.sv
	! cmp -s $(ECO_SOURCES)/rtl/dddc_apb_bridge.sv $(FOURSTATE_BAD)/dddc_apb_bridge.sv
	printf '%s\n' $(patsubst $(ECO_SOURCES)/rtl/dddc_apb_bridge.sv,$(FOURSTATE_BAD)/dddc_apb_bridge.sv,$(FOURSTATE_SOURCES)) \
	  > $(FOURSTATE_BAD)/files.f
	! $(call run_rtl_simulation,dddc_fourstate_tb,$(FOURSTATE_BAD)/files.f,$(FOURSTATE_BAD)/run.log)
	grep -q "^unknown  apb_pready" $(FOURSTATE_BAD)/run.log

# The bench of 2.0 must see cmd_rd_credit unknown in the first closed cycles once the tracker no longer
# resets its credit pulse. The bench of 1.2 passes that RTL, because it checks only from the opening on.
FOURSTATE_OPEN_BAD = $(CHECKS)/fourstate_open_bad
open_bad_sources = $(patsubst $(V2_SOURCES)/rtl/dddc_tracker.sv,$(FOURSTATE_OPEN_BAD)/dddc_tracker.sv, \
  $(call fourstate_sources,$(V2_SOURCES),$(1)))

fourstate-open-bad: $(V2_DESIGN) $(ECO12_DESIGN)
	rm -rf $(FOURSTATE_OPEN_BAD)
	mkdir -p $(FOURSTATE_OPEN_BAD)
	sed "/if (!core_rst_n) begin/,/end else begin/{/credit_pulse <= 1'b0;/d}" $(V2_SOURCES)/rtl/dddc_tracker.sv \
	  > $(FOURSTATE_OPEN_BAD)/dddc_tracker.sv
	! cmp -s $(V2_SOURCES)/rtl/dddc_tracker.sv $(FOURSTATE_OPEN_BAD)/dddc_tracker.sv
	printf '%s\n' $(call open_bad_sources,$(ECO12_SOURCES)) > $(FOURSTATE_OPEN_BAD)/files_1.2.f
	printf '%s\n' $(call open_bad_sources,$(V2_SOURCES)) > $(FOURSTATE_OPEN_BAD)/files.f
	$(call run_rtl_simulation,dddc_fourstate_tb,$(FOURSTATE_OPEN_BAD)/files_1.2.f,$(FOURSTATE_OPEN_BAD)/run_1.2.log)
	! $(call run_rtl_simulation,dddc_fourstate_tb,$(FOURSTATE_OPEN_BAD)/files.f,$(FOURSTATE_OPEN_BAD)/run.log)
	grep -q "^unknown  cmd_rd_credit" $(FOURSTATE_OPEN_BAD)/run.log
	grep -q "^not low  cmd_rd_credit" $(FOURSTATE_OPEN_BAD)/run.log

# scan shift through every chain of the placed netlist. The routed one is checked with
# SCAN_NETLIST=$(FINAL).v SCAN_CHAINS=$(CTS).log, because the clock tree stage reorders the chains.
SCAN_NETLIST ?= $(PLACE).v
SCAN_CHAINS ?= $(PLACE).log
SCAN_MODELS = $(addprefix $(CELL_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
SCAN_BAD = $(CHECKS)/scan_shift_bad
scan_bench = python3 scripts/scan_shift.py --netlist $(1) --chains $(SCAN_CHAINS) --models $(SCAN_MODELS) \
  --macros $(MACRO_MODELS) --work $(2)

scan-shift:
	$(call scan_bench,$(SCAN_NETLIST),$(CHECKS)/scan_shift)
	$(call run_netlist_simulation,scan_shift_tb,$(CHECKS)/scan_shift/files.f,$(CHECKS)/scan_shift/run.log)

# chains 3 and 20 crossed must fail, and only they
scan-shift-bad:
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
	python3 -B scripts/scan_cross.py --netlist $(SCAN_NETLIST) --chains 3 20 --out $(SCAN_BAD)/crossed.v
	$(call scan_bench,$(SCAN_BAD)/crossed.v,$(SCAN_BAD))
	! $(call run_netlist_simulation,scan_shift_tb,$(SCAN_BAD)/files.f,$(SCAN_BAD)/run.log)
	grep -q "^chain 3 .*FAIL$$" $(SCAN_BAD)/run.log
	grep -q "^chain 20 .*FAIL$$" $(SCAN_BAD)/run.log
	test "$$(grep -c ' pass$$' $(SCAN_BAD)/run.log)" -eq 30

.PHONY: fourstate fourstate-bad fourstate-open-bad scan-shift scan-shift-bad

# the port check must name the one input that meets logic directly, and pass the buffered, registered and clock ports
port-buffers-bad:
	mkdir -p $(CHECKS)
	! CASE=tests/cases/port_buffers_bad.def $(call run_layout,tests/port_buffers.tcl,$(CHECKS)/port_buffers_bad)
	grep -q "ports meet logic without a buffer: bare_in$$" $(CHECKS)/port_buffers_bad.log

.PHONY: port-buffers-bad
