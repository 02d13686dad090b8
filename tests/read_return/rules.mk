READ_RETURN = $(BUILD)/checks/read_return
READ_RETURN_CASES = always_ready slow_fabric single_line random:1 random:2
read_return_files = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) $(addprefix $(1)/,$(RTL_FILES)) \
  tb/dddc_tb_pkg.sv tests/read_return/dddc_read_return_tb.sv

# order of waiting lines at the fabric port, each case on the RTL of release 2.0; every case runs and must pass
# A case written NAME:SEED runs with that seed, any other with seed 1.
read-return: $(V2_DESIGN)
	mkdir -p $(READ_RETURN)/2.0
	status=0; \
	for entry in $(READ_RETURN_CASES); do \
	  name=$${entry%%:*}; seed=$${entry#$$name}; seed=$${seed#:}; run=$(READ_RETURN)/2.0/$$(echo $$entry | tr : -); \
	  printf '%s\n' $(call read_return_files,$(V2_SOURCES)) +case=$$name +seed=$${seed:-1} > $$run.f; \
	  $(call run_rtl_simulation,dddc_read_return_tb,$$run.f,$$run.log) || status=1; \
	done; \
	exit $$status

# release 1.2 keeps waiting lines back in cycles without a fresh line, which each case must report
read-return-bad: $(ECO12_DESIGN)
	mkdir -p $(READ_RETURN)/1.2
	for entry in $(READ_RETURN_CASES); do \
	  name=$${entry%%:*}; seed=$${entry#$$name}; seed=$${seed#:}; run=$(READ_RETURN)/1.2/$$(echo $$entry | tr : -); \
	  printf '%s\n' $(call read_return_files,$(ECO12_SOURCES)) +case=$$name +seed=$${seed:-1} > $$run.f; \
	  ! $(call run_rtl_simulation,dddc_read_return_tb,$$run.f,$$run.log) || exit 1; \
	  grep -q "^FAIL  $$name: [0-9]* cycles in which a waiting line could leave and did not" $$run.log || exit 1; \
	done

.PHONY: read-return read-return-bad
