# Equivalence of the synthesized and placed netlists with the RTL
EQ_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
EQ_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
EQ_DIR = $(BUILD)/eqcheck
EQ_BUDGET ?= 900
EQ_SCAN_OUTPUTS = scan_out

# Libraries by real path, since eqcheck refuses a path through a symbolic link
EQ_CELL_LIB = $(shell echo 'source flow/settings.tcl; puts $$slow_lib' | tclsh)
EQ_LIB_FILES = $(EQ_CELL_LIB) $(foreach master,$(MACRO_MASTERS),$(MACRO_DIR)/$(master).lib)
EQ_LIBS = $(realpath $(EQ_LIB_FILES))
EQ_EMPTY :=
EQ_LIB_LIST = $(subst $(EQ_EMPTY) $(EQ_EMPTY),$(EQ_COMMA) ,$(patsubst %,'%',$(EQ_LIBS)))
EQ_COMMA := ,

# eq_reference: output, extra options
define eq_reference
	$(PIN) gatesyn ref --top $(EQ_TOP) $(addprefix --lib ,$(EQ_LIB_FILES)) --threads $(THREADS) $(2) \
	    -o $(EQ_DIR)/$(1) --findings $(EQ_DIR)/$(1).findings $(EQ_RTL) \
	    > $(EQ_DIR)/$(1).log 2>&1 || { tail -20 $(EQ_DIR)/$(1).log; exit 1; }
endef

# eq_job: name, reference, netlist
define eq_job
	test $(words $(EQ_LIBS)) -eq $(words cells $(MACRO_MASTERS)) || { echo "eqcheck: missing library among $(EQ_LIB_FILES)"; exit 1; }
	sed -e 's|@REFERENCE@|$(2)|g; s|@NETLIST@|$(3)|g; s|@NAME@|$(1)|g; s|@TOP@|$(EQ_TOP)|g' \
	    -e "s|@THREADS@|$(THREADS)|; s|@BUDGET@|$(EQ_BUDGET)|; s|@LIBRARIES@|$(EQ_LIB_LIST)|" \
	    tools/eqcheck.job > $(EQ_DIR)/$(1).job
endef

# eq_check: name. eqcheck refuses inputs in its working folder, so it runs in
# the real build folder with its files one level down, and its exit status is
# the recipe's (0 equivalent, 1 different, 2 no answer, 3 to 5 refused or not run).
eq_check = cd $$(realpath $(BUILD)) && start=$$(date +%s); \
	$(PIN) eqcheck --config eqcheck/$(1).job > eqcheck/$(1).log 2>&1; status=$$?; \
	grep -h 'Verdict' eqcheck/$(1).log || tail -5 eqcheck/$(1).log; \
	echo "eqcheck $(1): exit $$status after $$(( $$(date +%s) - start )) s"

.PHONY: eqcheck eqcheck-synth eqcheck-place eqcheck-fails

eqcheck: eqcheck-synth eqcheck-place

# References, netlist copies and jobs are rewritten on every run, since a
# reference older than the RTL would prove the wrong design.

# Synthesized netlist, scan outputs still tied off
eqcheck-synth: $(BUILD)/synth.v
	@mkdir -p $(EQ_DIR)
	@$(call eq_reference,reference.v)
	@cp $< $(EQ_DIR)/synth.v
	@$(call eq_job,synth,reference.v,synth.v)
	@$(call eq_check,synth); exit $$status

# Placed netlist. The stitched chains drive the scan outputs, which the RTL
# ties off, so both sides lose them.
eqcheck-place: $(BUILD)/6_dplace.odb | eqcheck-synth
	@$(call eq_reference,reference_placed.v,$(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)))
	@NETLIST=$(EQ_DIR)/placed_full.v $(LAYOUT) flow/write_netlist.tcl > $(EQ_DIR)/write_netlist.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/write_netlist.log; exit 1; }
	@python3 tools/drop_ports.py $(EQ_DIR)/placed_full.v $(EQ_DIR)/placed.v $(EQ_TOP) $(EQ_SCAN_OUTPUTS)
	@$(call eq_job,placed,reference_placed.v,placed.v)
	@$(call eq_check,placed); exit $$status

# The check must find the first gate of the register read decode swapped for
# its dual (NAND for NOR, AND for OR) in a copy of the placed netlist
eqcheck-fails: eqcheck-place
	@python3 tools/mutate_gate.py $(EQ_DIR)/placed.v $(EQ_DIR)/mutant.v apb_paddr
	@$(call eq_job,mutant,reference_placed.v,mutant.v)
	@$(call eq_check,mutant); \
	if [ $$status -ne 1 ]; then echo "eqcheck-fails: expected exit 1, got $$status"; exit 1; fi; \
	echo "fails as expected: one read decode gate swapped"

# Metal revision: the netlist of the layout it starts from with the table
# of eco/NAME/metal_eco.txt applied, new cells standing in for the spares,
# against the revision's RTL (make ECO=NAME). The hints are the base
# synthesis's, which made the base netlist. Registers pair one to one, the
# tree step's copies of clock gates taken as their gate, and a spare flop
# that the table uses is named after its register (ECO_FLOP_NAMES); the free
# spare flops, inputs tied and outputs open, stay out of the copy, since no
# register of the RTL pairs with them.
EQ_HINTS = build/$(DESIGN)/stages

# eq_metal: name, table
define eq_metal
	@python3 scripts/apply_metal_eco.py --without-unused-spare-flops --flop-names '$(ECO_FLOP_NAMES)' $(ECO_START)/final.v $(2) $(EQ_DIR)/$(1)_full.v
	@python3 tools/drop_ports.py $(EQ_DIR)/$(1)_full.v $(EQ_DIR)/$(1).v $(EQ_TOP) $(EQ_SCAN_OUTPUTS)
	@$(call eq_job,$(1),reference_placed.v,$(1).v)
	@sed -i "s|^hints: .*|hints: ['base_stages']|" $(EQ_DIR)/$(1).job
	@printf 'registers: paired\ncloned_gates: allow\n' >> $(EQ_DIR)/$(1).job
endef

eqcheck-metal: $(ECO_START)/final.v $(METAL_TABLE) scripts/apply_metal_eco.py $(MACRO_DIR)/views.done
	@mkdir -p $(EQ_DIR)
	@$(call eq_reference,reference_placed.v,$(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)))
	@rm -rf $(BUILD)/base_stages && cp -r $(EQ_HINTS) $(BUILD)/base_stages
	$(call eq_metal,metal,$(METAL_TABLE))
	@$(call eq_check,metal); exit $$status

# The check must find a table with one change of its own (ECO_WRONG, a sed
# command on the table) and say what ECO_WRONG_POINT matches in its
# diagnosis (a point that differs, or the cell it suspects); it may then give no answer (exit 2) once the registers behind the
# difference lose their partners.
eqcheck-metal-fails: eqcheck-metal
	@sed '$(ECO_WRONG)' $(METAL_TABLE) > $(EQ_DIR)/metal_wrong.txt
	@! cmp -s $(METAL_TABLE) $(EQ_DIR)/metal_wrong.txt || { echo "eqcheck-metal-fails: the table was not changed"; exit 1; }
	$(call eq_metal,wrong,$(EQ_DIR)/metal_wrong.txt)
	@$(call eq_check,wrong); \
	if [ $$status -eq 0 ]; then echo "eqcheck-metal-fails: the wrong table passed"; exit 1; fi; \
	grep -q '$(ECO_WRONG_POINT)' $(abspath $(EQ_DIR))/wrong.detail.log \
	    || { echo "eqcheck-metal-fails: exit $$status without a line matching $(ECO_WRONG_POINT)"; exit 1; }; \
	echo "fails as expected: $(ECO_WRONG_WHAT)"

# The next revision's routed netlist with the pins that it moves back on
# their nets here (eco/NEXT/revert.txt) and its spare flops left out,
# against this revision's RTL: outside the changed cone nothing differs
# (make ECO=metal1 equivalence-outside NEXT=metal2). The fail test leaves
# the first pin moved, which must differ.
eq_outside = python3 scripts/apply_metal_eco.py --without-spare-flops build/eco/$(NEXT)/final.v $(2) $(EQ_DIR)/$(1)_full.v \
	&& python3 tools/drop_ports.py $(EQ_DIR)/$(1)_full.v $(EQ_DIR)/$(1).v $(EQ_TOP) $(EQ_SCAN_OUTPUTS)

eqcheck-outside: build/eco/$(NEXT)/final.v eco/$(NEXT)/revert.txt scripts/apply_metal_eco.py $(MACRO_DIR)/views.done
	@mkdir -p $(EQ_DIR)
	@$(call eq_reference,reference_placed.v,$(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)))
	@rm -rf $(BUILD)/base_stages && cp -r $(EQ_HINTS) $(BUILD)/base_stages
	@$(call eq_outside,outside,eco/$(NEXT)/revert.txt)
	@$(call eq_job,outside,reference_placed.v,outside.v)
	@sed -i "s|^hints: .*|hints: ['base_stages']|" $(EQ_DIR)/outside.job
	@printf 'registers: paired\ncloned_gates: allow\n' >> $(EQ_DIR)/outside.job
	@$(call eq_check,outside); exit $$status

eqcheck-outside-fails: eqcheck-outside
	@grep '^rewire' eco/$(NEXT)/revert.txt | tail -n +2 > $(EQ_DIR)/revert_short.txt
	@$(call eq_outside,outside_short,$(EQ_DIR)/revert_short.txt)
	@$(call eq_job,outside_short,reference_placed.v,outside_short.v)
	@sed -i "s|^hints: .*|hints: ['base_stages']|" $(EQ_DIR)/outside_short.job
	@printf 'registers: paired\ncloned_gates: allow\n' >> $(EQ_DIR)/outside_short.job
	@$(call eq_check,outside_short); \
	if [ $$status -eq 0 ]; then echo "eqcheck-outside-fails: a moved pin left in place passed"; exit 1; fi; \
	if [ $$status -ge 3 ]; then echo "eqcheck-outside-fails: exit $$status, refused or not run"; exit 1; fi; \
	grep -q 'points that differ' $(abspath $(EQ_DIR))/outside_short.detail.log \
	    || { echo "eqcheck-outside-fails: exit $$status without points that differ"; exit 1; }; \
	echo "fails as expected: the first pin of eco/$(NEXT)/revert.txt left moved (exit $$status, points differ)"

.PHONY: eqcheck-outside eqcheck-outside-fails
equivalence-outside: eqcheck-outside
equivalence-outside-fails: eqcheck-outside-fails
.PHONY: equivalence-outside equivalence-outside-fails

.PHONY: eqcheck-metal eqcheck-metal-fails

# Tool-neutral names for the project's make file
.PHONY: equivalence equivalence-fails
equivalence: eqcheck
equivalence-fails: eqcheck-fails
equivalence-metal: eqcheck-metal
equivalence-metal-fails: eqcheck-metal-fails
.PHONY: equivalence-metal equivalence-metal-fails

# The flow's first target stays the default goal
.DEFAULT_GOAL :=
