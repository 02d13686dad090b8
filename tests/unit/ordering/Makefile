BUILD ?= ../../../build/ordering
RTL = ../../../rtl
# the kit's model of its clock gate cell
CELL_MODEL = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SOURCES = $(CELL_MODEL) $(RTL)/dddc_pkg.sv $(RTL)/dddc_clock_gate.sv $(RTL)/dddc_tracker.sv $(RTL)/dddc_hazard.sv \
          $(RTL)/dddc_scrub.sv ordering_tb.sv
SEED ?= 1

.PHONY: run faults lint

$(BUILD)/ordering_tb: $(SOURCES)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ordering_tb \
	  -Mdir $(BUILD)/obj -o ../ordering_tb $(SOURCES)

run: $(BUILD)/ordering_tb
	$(BUILD)/ordering_tb +verilator+seed+$(SEED)

# each injected fault must make the bench fail
faults: $(BUILD)/ordering_tb
	for fault in 1 2; do \
	  if $(BUILD)/ordering_tb +fault=$$fault > $(BUILD)/fault$$fault.log 2>&1; then \
	    echo "fault $$fault not detected"; exit 1; \
	  else \
	    grep -m 3 ERROR $(BUILD)/fault$$fault.log; echo "fault $$fault detected"; \
	  fi; \
	done

lint:
	verilator --lint-only -Wall --top-module ordering_tb $(SOURCES)
