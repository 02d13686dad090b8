DESIGN = dddc
VARIANT ?= base
THREADS ?= 8
BUILD ?= build/flow
RUN = $(BUILD)/$(VARIANT)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = constraints/dddc_func.sdc
SHIFT_SDC = constraints/dddc_shift.sdc

# cells: LVT first, SLVT for late paths, no RVT
VT_FLAVOURS = LVT SLVT
define corner_libs
$(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
endef
MACROS = fakeram7_64x256 fakeram7_256x32 fakeram_256x128 fakeram7_128x64
MACRO_LIBS = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
SLOW_LIBS = $(call corner_libs,SS) $(MACRO_LIBS)
FAST_LIBS = $(call corner_libs,FF) $(MACRO_LIBS)

# the equivalence reference reads the clock gate of the RTL, which is RVT
RVT_SEQ_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
CELL_GDS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

# barred cells: the platform's weak sizes, scan flops until the swap, clock gates but the wrapper's,
# the only flop with a Q output, which has no scan twin, and the full adder, whose sum output made a
# slow three-input XOR in the encoder's parity trees
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3* FAx1*

# hold slack that the last repair on the routed layout aims for at the fast corner, in ps
ECO_HOLD_MARGIN = 2

export DESIGN VARIANT THREADS PLATFORM_DIR ECO_HOLD_MARGIN
export SLOW_LIBS FAST_LIBS RVT_SEQ_LIB TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE
