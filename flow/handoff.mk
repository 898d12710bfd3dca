# Hand-off views of the finished block
HANDOFF_FROM ?= $(BUILD)/final.odb
HANDOFF_GDS ?= $(BUILD)/final.gds
HANDOFF_MODE ?= hprf
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_TIMING_SDC = $(BUILD)/handoff_sdc/$(HANDOFF_MODE).sdc
HANDOFF_SDC_INPUTS = flow/handoff_sdc.tcl $(MODE_SDCS) $(wildcard $(addsuffix *.tcl,$(sort $(dir $(MODE_SDCS)))))
HANDOFF_SCRIPTS = flow/settings.tcl flow/macro_libs.tcl flow/backend_settings.tcl flow/corner_rc.tcl flow/handoff_corners.tcl \
    tools/tools.mk tools/layout_hooks.tcl
HANDOFF_RUN = HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF) $(LAYOUT)
HANDOFF_MODES = $(basename $(notdir $(MODE_SDCS)))
HANDOFF_SETUP_CORNER = ss_100C_1v60
HANDOFF_HOLD_CORNER = ff_n40C_1v95
HANDOFF_ARRIVALS = $(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_SETUP_CORNER) $(HANDOFF_HOLD_CORNER),$(BUILD)/handoff_sdc/$(mode).$(corner).arrival))

# A revision with derived SRAM views hands them over too, for timing the
# netlist flat
HANDOFF_MACRO_VIEWS = $(foreach master,$(MACRO_MASTERS),$(foreach corner,$(MACRO_CORNER_VIEWS),$(HANDOFF)/$(master)_$(corner).lib))
HANDOFF_FILES = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
    $(addprefix $(HANDOFF)/,$(notdir $(MODE_SDCS))) $(HANDOFF_MACRO_VIEWS)

.PHONY: handoff
.SECONDARY: $(HANDOFF_TIMING_SDC) $(foreach corner,$(HANDOFF_CORNERS),$(STAMPS)/handoff_$(corner).lib) \
    $(HANDOFF_ARRIVALS) $(patsubst $(BUILD)/handoff_sdc/%.arrival,$(STAMPS)/handoff_arrival_%,$(HANDOFF_ARRIVALS))

handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF) && ls -l $(notdir $^) | awk '{printf "handoff: %-36s %12d bytes\n", $$NF, $$5}'

# Layout
$(STAMPS)/handoff_gds: $(HANDOFF_GDS) FORCE
	$(call stamp)

$(HANDOFF)/$(DESIGN).gds: $(STAMPS)/handoff_gds
	@mkdir -p $(dir $@)
	cp $(HANDOFF_GDS) $@

ifneq ($(HANDOFF_MACRO_VIEWS),)
$(HANDOFF_MACRO_VIEWS): $(HANDOFF)/%.lib: $(MACRO_DIR)/views.done
	@mkdir -p $(dir $@)
	cp $(MACRO_DIR)/signoff/$*.lib $@
endif

# Mode constraints, each in one file: for the hand-off with the budgets that
# count from the mean register arrival resolved to numbers, and without the
# driving cells for the timing views, since a view would count the driver
# into every arc
$(STAMPS)/handoff_sdc: $(HANDOFF_SDC_INPUTS) FORCE
	$(call stamp)

# Mean register arrival of each clock on the routed block, one mode and one
# corner in each session: at ss for the budgets of setup (-max) and at ff
# for those of hold (-min), the corners at which each is signed off
$(STAMPS)/handoff_arrival_%: flow/handoff_arrival.tcl $(HANDOFF_SCRIPTS) $(MODE_SDC_FILES) $(HANDOFF_FROM) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) $(MACRO_DIR)/views.done FORCE
	$(call stamp,$(HANDOFF_FROM) $*)

$(BUILD)/handoff_sdc/%.arrival: $(STAMPS)/handoff_arrival_%
	@mkdir -p $(dir $@)
	CORNER=$(subst .,,$(suffix $*)) MODE_SDC=$(filter %/$(basename $*).sdc,$(MODE_SDCS)) ARRIVAL=$@ \
	    HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(subst .,,$(suffix $*)).spef $(HANDOFF_RUN) flow/handoff_arrival.tcl \
	    > $(BUILD)/handoff_arrival_$*.log 2>&1 || { tail -20 $(BUILD)/handoff_arrival_$*.log; exit 1; }
	@grep -E '^arrival:' $(BUILD)/handoff_arrival_$*.log | sed 's/^/$(basename $*): /'

$(HANDOFF)/%.sdc: $(STAMPS)/handoff_sdc $(BUILD)/handoff_sdc/%.$(HANDOFF_SETUP_CORNER).arrival \
    $(BUILD)/handoff_sdc/%.$(HANDOFF_HOLD_CORNER).arrival
	@mkdir -p $(dir $@)
	tclsh flow/handoff_sdc.tcl $(filter %/$*.sdc,$(MODE_SDCS)) $@ \
	    -max_arrivals $(BUILD)/handoff_sdc/$*.$(HANDOFF_SETUP_CORNER).arrival \
	    -min_arrivals $(BUILD)/handoff_sdc/$*.$(HANDOFF_HOLD_CORNER).arrival

$(BUILD)/handoff_sdc/%.sdc: $(STAMPS)/handoff_sdc
	@mkdir -p $(dir $@)
	tclsh flow/handoff_sdc.tcl $(filter %/$*.sdc,$(MODE_SDCS)) $@ -no_driving_cell

# Abstract and netlist
$(STAMPS)/handoff_abstract: flow/handoff_views.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_FROM) FORCE
	$(call stamp,$(HANDOFF_FROM))

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v &: $(STAMPS)/handoff_abstract
	@mkdir -p $(HANDOFF)
	VIEW=abstract $(HANDOFF_RUN) flow/handoff_views.tcl > $(BUILD)/handoff_abstract.log 2>&1 \
	    || { tail -20 $(BUILD)/handoff_abstract.log; exit 1; }
	@grep -E '^views:' $(BUILD)/handoff_abstract.log

# Timing views, one corner in each session
$(STAMPS)/handoff_%.lib: flow/handoff_views.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_FROM) $(HANDOFF_TIMING_SDC) \
    $(MACRO_DIR)/views.done FORCE
	$(call stamp,$(HANDOFF_FROM) $*)

$(HANDOFF)/$(DESIGN)_%.lib: $(STAMPS)/handoff_%.lib
	@mkdir -p $(HANDOFF)
	VIEW=$* HANDOFF_SDC=$(HANDOFF_TIMING_SDC) $(HANDOFF_RUN) flow/handoff_views.tcl > $(BUILD)/handoff_$*.log 2>&1 \
	    || { tail -20 $(BUILD)/handoff_$*.log; exit 1; }
	@grep -E '^(views:|wns|worst)' $(BUILD)/handoff_$*.log | sed 's/^/$*: /'

# Parasitics, all corners in one session
$(STAMPS)/handoff_spef: flow/handoff_spef.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_FROM) FORCE
	$(call stamp,$(HANDOFF_FROM) $(HANDOFF_CORNERS))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) &: $(STAMPS)/handoff_spef
	@mkdir -p $(HANDOFF)
	$(HANDOFF_RUN) flow/handoff_spef.tcl > $(BUILD)/handoff_spef.log 2>&1 \
	    || { tail -20 $(BUILD)/handoff_spef.log; exit 1; }
	@grep -E '^spef:' $(BUILD)/handoff_spef.log

# The abstract must refuse a database with more than supply straps on met5
.PHONY: handoff-fails
handoff-fails: $(HANDOFF_FROM)
	@mkdir -p $(BUILD)/tests/handoff
	@OUT=$(BUILD)/tests/handoff_met5.odb HANDOFF_FROM=$(HANDOFF_FROM) $(LAYOUT) flow/handoff_doctor.tcl \
	    > $(BUILD)/tests/handoff_doctor.log 2>&1 || { tail -5 $(BUILD)/tests/handoff_doctor.log; exit 1; }
	@if VIEW=abstract HANDOFF_FROM=$(BUILD)/tests/handoff_met5.odb HANDOFF_DIR=$(BUILD)/tests/handoff \
	    $(LAYOUT) flow/handoff_views.tcl > $(BUILD)/tests/handoff_met5.log 2>&1; then \
	    echo "abstract passed a blockage on met5"; exit 1; fi
	@grep -q 'met5 carries more than the supply pins: {routing blockage}' $(BUILD)/tests/handoff_met5.log \
	    || { echo "abstract failed for another reason"; exit 1; }
	@echo "fails as expected: met5 blockage"

# The views in an integrator's tools alone: each hand-off SDC in a plain
# timing session with the netlist, Liberty and SPEF, at the setup and hold
# corners and in the first mode at the others, and the abstract's outline,
# pins, obstructions and supply pins against the layout's die and the netlist
HANDOFF_DEF ?= $(BUILD)/final.def
HANDOFF_CHECKS = $(foreach corner,$(HANDOFF_SETUP_CORNER) $(HANDOFF_HOLD_CORNER),$(addsuffix :$(corner),$(HANDOFF_MODES))) \
    $(addprefix $(firstword $(HANDOFF_MODES)):,$(filter-out $(HANDOFF_SETUP_CORNER) $(HANDOFF_HOLD_CORNER),$(HANDOFF_CORNERS)))
HANDOFF_TIMING_CHECK = HANDOFF_DIR=$(HANDOFF) $(PIN) sta -no_init -exit scripts/handoff_check.tcl
HANDOFF_PIN_SKEW = HANDOFF_DIR=$(HANDOFF) $(PIN) sta -no_init -exit scripts/pin_skew.tcl
HANDOFF_LEF_CHECK = HANDOFF_DIR=$(HANDOFF) DEF=$(HANDOFF_DEF) $(PIN) openroad -no_init -exit scripts/handoff_lef_check.tcl

.PHONY: handoff-check handoff-check-fails handoff-table pin-skew

# How far apart the clk_hi and clk_lo pins may be, from the hold margins of
# the paths between them at ff
pin-skew: $(HANDOFF_FILES)
	@mkdir -p $(BUILD)/handoff_check
	@$(HANDOFF_PIN_SKEW) > $(BUILD)/handoff_check/pin_skew.log 2>&1; status=$$?; \
	grep -E '^pin_skew: ' $(BUILD)/handoff_check/pin_skew.log; exit $$status
handoff-check: $(HANDOFF_FILES) $(HANDOFF_DEF)
	@mkdir -p $(BUILD)/handoff_check
	@status=0; \
	for entry in $(HANDOFF_CHECKS); do \
	    mode=$${entry%%:*}; corner=$${entry#*:}; log=$(BUILD)/handoff_check/$$mode.$$corner.log; \
	    CORNER=$$corner SDC=$(HANDOFF)/$$mode.sdc $(HANDOFF_TIMING_CHECK) > $$log 2>&1 || status=1; \
	    grep -E '^handoff_check: ' $$log || { echo "handoff_check: FAIL $$mode at $$corner, see $$log"; status=1; }; \
	done; \
	log=$(BUILD)/handoff_check/lef.log; \
	LEF=$(HANDOFF)/$(DESIGN).lef $(HANDOFF_LEF_CHECK) > $$log 2>&1 || status=1; \
	grep -E '^handoff_lef: ' $$log || { echo "handoff_lef: FAIL, see $$log"; status=1; }; \
	exit $$status

# The check must fail, for the right reason, on each doctored view: an SDC
# that names a missing pin, one that sources the sign-off helper again, an
# abstract without met4 supply pins and one without the met2 cover
HANDOFF_DOCTORED = $(BUILD)/tests/handoff_check
handoff-check-fails: $(HANDOFF_FILES) $(HANDOFF_DEF)
	@mkdir -p $(HANDOFF_DOCTORED)
	@mode=$(firstword $(HANDOFF_MODES)); \
	{ cat $(HANDOFF)/$$mode.sdc; echo 'set_case_analysis 0 [get_pins {u_clocks.u_missing/B}]'; } \
	    > $(HANDOFF_DOCTORED)/missing.sdc; \
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF)/$$mode.sdc; } > $(HANDOFF_DOCTORED)/helper.sdc; \
	for entry in "missing:pin 'u_clocks.u_missing/B' not found" "helper:does not stand alone"; do \
	    fault=$${entry%%:*}; reason=$${entry#*:}; log=$(HANDOFF_DOCTORED)/$$fault.log; \
	    if CORNER=$(HANDOFF_SETUP_CORNER) SDC=$(HANDOFF_DOCTORED)/$$fault.sdc $(HANDOFF_TIMING_CHECK) > $$log 2>&1; then \
	        echo "check passed the doctored SDC $$fault"; exit 1; fi; \
	    grep -q "$$reason" $$log || { echo "doctored SDC $$fault failed for another reason, see $$log"; exit 1; }; \
	    echo "fails as expected: SDC $$fault"; \
	done
	@awk '/^  PIN vccd1$$/ {pin = 1} /^  END vccd1$$/ {pin = 0} pin {sub(/LAYER met4 ;/, "LAYER met3 ;")} 1' \
	    $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_DOCTORED)/supply.lef; \
	awk '/^  OBS$$/ {obs = 1} obs && /LAYER met2 ;/ {getline; next} 1' \
	    $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_DOCTORED)/cover.lef; \
	for entry in "supply:vccd1 has no shape on met4" "cover:no obstruction over the whole outline on met2"; do \
	    fault=$${entry%%:*}; reason=$${entry#*:}; log=$(HANDOFF_DOCTORED)/$$fault.lef.log; \
	    if LEF=$(HANDOFF_DOCTORED)/$$fault.lef $(HANDOFF_LEF_CHECK) > $$log 2>&1; then \
	        echo "check passed the doctored abstract $$fault"; exit 1; fi; \
	    grep -q "$$reason" $$log || { echo "doctored abstract $$fault failed for another reason, see $$log"; exit 1; }; \
	    echo "fails as expected: abstract $$fault"; \
	done

# Clock-to-output and clock latency of the timing views beside the block's
# own timing of the same paths, for the integration notes
handoff-table: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
	@python3 scripts/liberty_table.py $^ --block $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/handoff_$(corner).paths)
