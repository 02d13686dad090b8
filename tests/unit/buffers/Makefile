BUILD ?= ../../../build/buffers
RTL = ../../../rtl
MODELS = ../../../tb/models
# the kit's model of its clock gate cell
CELL_MODEL = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR = verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

WRITE_SOURCES = $(CELL_MODEL) $(MODELS)/fakeram7_64x256.sv $(RTL)/dddc_pkg.sv $(RTL)/dddc_clock_gate.sv \
                $(RTL)/dddc_sram_64x256.sv $(RTL)/dddc_write_buffer.sv write_buffer_tb.sv
READ_SOURCES = $(CELL_MODEL) $(MODELS)/fakeram7_64x256.sv $(RTL)/dddc_pkg.sv $(RTL)/dddc_clock_gate.sv \
               $(RTL)/dddc_sram_64x256.sv $(RTL)/dddc_read_return.sv read_return_tb.sv
RTL_FILES = $(addprefix ../../../,$(shell python3 -c 'import json; print(" ".join(json.load(open("../../../design.json"))["files"]))'))
TOP_SOURCES = $(CELL_MODEL) $(wildcard $(MODELS)/fake*.sv) $(RTL_FILES) dddc_smoke_tb.sv

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ELABORATE_LIBS = $(addprefix $(LIB_DIR)/,fakeram7_64x256.lib fakeram7_256x32.lib fakeram_256x128.lib fakeram7_128x64.lib \
                 asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib)

.PHONY: run faults lint elaborate

run: $(BUILD)/write_buffer_tb $(BUILD)/read_return_tb $(BUILD)/dddc_smoke_tb
	$(BUILD)/write_buffer_tb
	$(BUILD)/read_return_tb
	$(BUILD)/dddc_smoke_tb

$(BUILD)/write_buffer_tb: $(WRITE_SOURCES)
	$(VERILATOR) --top-module write_buffer_tb -Mdir $(BUILD)/write_obj -o ../write_buffer_tb $(WRITE_SOURCES)

$(BUILD)/read_return_tb: $(READ_SOURCES)
	$(VERILATOR) --top-module read_return_tb -Mdir $(BUILD)/read_obj -o ../read_return_tb $(READ_SOURCES)

$(BUILD)/dddc_smoke_tb: $(TOP_SOURCES)
	$(VERILATOR) --top-module dddc_smoke_tb -Mdir $(BUILD)/smoke_obj -o ../dddc_smoke_tb $(TOP_SOURCES)

# each bad input must make its bench fail
faults: $(BUILD)/write_buffer_tb $(BUILD)/read_return_tb $(BUILD)/dddc_smoke_tb
	for bench in write_buffer_tb read_return_tb dddc_smoke_tb; do \
	  if $(BUILD)/$$bench +fault=1 > $(BUILD)/$$bench.fault.log 2>&1; then \
	    echo "$$bench: bad input not detected"; exit 1; \
	  else \
	    grep -m 3 "ERROR\|Assertion" $(BUILD)/$$bench.fault.log; echo "$$bench: bad input detected"; \
	  fi; \
	done

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module dddc $(filter-out dddc_smoke_tb.sv, $(TOP_SOURCES))

# the macros and the kit's clock gate stay black boxes
elaborate:
	yosys -q -l $(BUILD)/elaborate.log -p "$(foreach lib,$(ELABORATE_LIBS),read_liberty -lib $(lib);) \
	  read_slang $(RTL_FILES); hierarchy -check -top dddc; stat"

