# Synthesis, layout, simulation and equivalence tools
CPUS ?= 8-11
THREADS ?= 4
PIN = taskset -c $(CPUS)

SYNTHESIS = $(PIN) gatesyn tools/synth.tcl
LAYOUT = $(PIN) laypnr -threads $(THREADS) -exit
export LAYOUT_HOOKS = tools/layout_hooks.tcl
include tools/eqcheck.mk
include tools/unit.mk

# Every bench run in the four-state simulator, with the kit's cell models
FOUR_STATE = build/four_state
.PHONY: bench-four-state
bench-four-state:
	@mkdir -p $(FOUR_STATE)
	@{ echo -DFUNCTIONAL; echo -DUNIT_DELAY=; \
	   echo $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v; \
	   echo $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v; \
	   ls tb/models/*.sv; \
	   python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
	 } > $(FOUR_STATE)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(FOUR_STATE)/runs.txt
	@status=0; while read -r run; do \
	    log=$(FOUR_STATE)/$$(echo "$$run" | tr ' +=' '___').log; \
	    $(PIN) poppy sim -f $(FOUR_STATE)/files.f --top stikine_tb --seed 1 $$run +period_ns=12.019 > $$log 2>&1 \
	        && grep -q '^BENCH PASS' $$log && echo "pass $$run" || { echo "FAIL $$run, see $$log"; status=1; }; \
	done < $(FOUR_STATE)/runs.txt; exit $$status

# The flow's first target stays the default goal
.DEFAULT_GOAL :=
