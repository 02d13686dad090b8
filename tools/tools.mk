SYNTHESIS = gatesyn
PNR = laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck

SYNTH_SCRIPT = tools/synth.tcl
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit

run_synthesis = $(SYNTHESIS) --run-record $(1)/run.json $(SYNTH_SCRIPT) $(1) $(2) > $(1)/synth.log 2>&1
run_layout = $(PNR_RUN) -log $(2).log $(1)
run_equivalence = tools/equivalence.sh $(1) $(2) $(3)

# benches (top, file list, log), netlists without the cells' timing
run_rtl_simulation = tools/simulate.sh $(1) $(2) $(3)
run_netlist_simulation = tools/simulate.sh $(1) $(2) $(3) -nospecify

# steps that use the layout tool's own commands
ROUTE_REPAIR_HOOK = tools/route_repair.tcl
ECO_REPAIR_HOOK = tools/eco_repair.tcl
FUNCTIONAL_ECO_REPAIR_HOOK = tools/functional_eco_repair.tcl
export ROUTE_REPAIR_HOOK ECO_REPAIR_HOOK FUNCTIONAL_ECO_REPAIR_HOOK
run_netlist_equivalence = tools/netlist_equivalence.sh $(1) $(2) $(3)

# the mapper of the spare patch of release 1.2: a function onto the spare cells' Liberty
SPARE_MAPPER = tools/map_spares.sh
export SPARE_MAPPER

# release 2.0: the same synthesis with clock gates on the enables of register banks
SYNTH_GATED_SCRIPT = tools/synth_gated.tcl
run_gated_synthesis = $(SYNTHESIS) --run-record $(1)/run.json $(SYNTH_GATED_SCRIPT) $(1) $(2) > $(1)/synth.log 2>&1
CLOCK_TREE_HOOK = tools/clock_tree.tcl
V2_ROUTE_REPAIR_HOOK = tools/route_repair_2.0.tcl

# trials of the tree builder on the 2.0 placement of VARIANT (or TRIAL_IN), each a short run that
# writes only its log: make clock-tree-trial TRIAL=NAME TRIAL_GATE=SL:x5 TRIAL_OPTIONS='-load_ratio 0.8'
TRIAL_IN = $(V2_PLACE)
TRIAL_GATE =
TRIAL_BUFFERS = BUFx12f_ASAP7_75t_SL
TRIAL_MAX_SKEW = 30
TRIAL_OPTIONS =
TRIAL_THREADS = 2
trial_saved_goal := $(.DEFAULT_GOAL)
clock-tree-trial:
	test -n "$(TRIAL)"
	mkdir -p $(V2_RUN)/trials
	FUNC_SDC=$(V2_FUNC_SDC) IN=$(TRIAL_IN) TRIAL_GATE="$(TRIAL_GATE)" TRIAL_BUFFERS="$(TRIAL_BUFFERS)" TRIAL_MAX_SKEW=$(TRIAL_MAX_SKEW) \
	  TRIAL_OPTIONS="$(TRIAL_OPTIONS)" $(PNR) -threads $(TRIAL_THREADS) -no_init -no_splash -exit \
	  -log $(V2_RUN)/trials/$(TRIAL).log tools/clock_tree_trial.tcl > /dev/null
	grep -h 'CTS-0901\|^RESULT' $(V2_RUN)/trials/$(TRIAL).log
# the trial is never the default goal
.DEFAULT_GOAL := $(trial_saved_goal)
