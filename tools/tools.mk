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
