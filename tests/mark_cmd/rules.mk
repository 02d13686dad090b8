MARK_CMD = $(BUILD)/checks/mark_cmd
MARK_CMD_CASES = events blocked
MARK_CMD_BAD = $(MARK_CMD)/bad
mark_cmd_files = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) $(addprefix $(1)/,$(RTL_FILES)) \
  tb/dddc_tb_pkg.sv tests/mark_cmd/dddc_mark_cmd_tb.sv

# mark table commands while the table's engine is at work, each case on the RTL of release 2.0; every case
# runs and must pass
mark-cmd: $(V2_DESIGN)
	mkdir -p $(MARK_CMD)/2.0
	status=0; \
	for name in $(MARK_CMD_CASES); do \
	  run=$(MARK_CMD)/2.0/$$name; \
	  printf '%s\n' $(call mark_cmd_files,$(V2_SOURCES)) +case=$$name +seed=1 > $$run.f; \
	  $(call run_rtl_simulation,dddc_mark_cmd_tb,$$run.f,$$run.log) || status=1; \
	done; \
	exit $$status

# The bad input: the register block clears a waiting MARK_CMD in the cycles in which the engine does not take
# it, and keeps it while the engine does, so a command that meets a busy engine is lost. Each case must fail,
# and say why.
mark-cmd-bad: $(V2_DESIGN)
	rm -rf $(MARK_CMD_BAD)
	mkdir -p $(MARK_CMD_BAD)
	sed 's/end else if (mark_cmd_ready) begin/end else if (!(mark_cmd_ready)) begin/' $(V2_SOURCES)/rtl/dddc_registers.sv \
	  > $(MARK_CMD_BAD)/dddc_registers.sv
	test "$$(diff $(V2_SOURCES)/rtl/dddc_registers.sv $(MARK_CMD_BAD)/dddc_registers.sv | grep -c '^>')" = 1
	for name in $(MARK_CMD_CASES); do \
	  run=$(MARK_CMD_BAD)/$$name; \
	  printf '%s\n' $(patsubst $(V2_SOURCES)/rtl/dddc_registers.sv,$(MARK_CMD_BAD)/dddc_registers.sv, \
	    $(call mark_cmd_files,$(V2_SOURCES))) +case=$$name +seed=1 > $$run.f; \
	  ! $(call run_rtl_simulation,dddc_mark_cmd_tb,$$run.f,$$run.log) || exit 1; \
	done
	grep -q "^FAIL  events: [0-9]* mark entry reads differ from the entries written" $(MARK_CMD_BAD)/events.log
	grep -q "^FAIL  events: .*lines at written entries were not decoded with the entry written" $(MARK_CMD_BAD)/events.log
	grep -q "^FAIL  blocked: .*a read command read not busy while every cycle had a lookup" $(MARK_CMD_BAD)/blocked.log

.PHONY: mark-cmd mark-cmd-bad
