DESIGN = stikine_demod
BUILD ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
MODE_SDCS ?= constraints/hprf.sdc constraints/bprf.sdc constraints/scan_shift.sdc
PLACE_SDCS ?= $(filter-out %scan_shift.sdc,$(MODE_SDCS))
MACRO_DIR = build/macros
MACRO_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
# Transistor-level SRAM figures of the revision with derived views (eco/eco.mk)
SRAM_CHARACTERIZED =

# rtl/, tb/, model/, constraints/ and flow/ hold the design of the release
# 1.1 base layers. The metal revisions in eco/ patch a copy of it, and inside
# a revision's own make ECO names it (see eco/eco.mk).
ECO ?=
ifneq ($(ECO),)
BUILD = build/eco/$(ECO)
DESIGN_JSON = $(BUILD)/design.json
endif
include eco/eco.mk

include tools/tools.mk

RTL_FILES = $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))
STAMPS = $(BUILD)/stamps

SYNTH_SDC = $(firstword $(PLACE_SDCS))
SDC_FILES = $(PLACE_SDCS) $(wildcard $(addsuffix *.tcl,$(sort $(dir $(PLACE_SDCS)))))
export DESIGN BUILD THREADS MACRO_DIR PLACE_SDCS RTL_FILES SYNTH_SDC

.PHONY: synth floorplan place FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/3_pdn.odb
place: $(BUILD)/6_dplace.odb

# A stamp holds the hash of a step's inputs and is rewritten only when that
# hash changes, so a step reruns on new content, never on a new date.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Macro views
$(STAMPS)/macros: flow/macro_views.tcl $(if $(MACRO_CORNER_VIEWS),scripts/sram_corners.py scripts/sram_views.py scripts/liberty_arcs.py $(SRAM_CHARACTERIZED)) FORCE
	$(call stamp,$(strip $(MACRO_MASTERS) $(MACRO_CORNER_VIEWS)))

$(MACRO_DIR)/views.done: $(STAMPS)/macros
	tclsh flow/macro_views.tcl $(MACRO_DIR) $(MACRO_MASTERS)
	$(if $(MACRO_CORNER_VIEWS),$(CORNER_VIEWS))
	cd $(MACRO_DIR) && sha256sum *.lib *.lef > views.done

# SRAM views at the slow and fast corners, derived from the typical ones with
# the factors of the kit's sibling macro: the flow's copies beside the
# typical ones, and the sign-off's under signoff/
SRAM_KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
define CORNER_VIEWS
mkdir -p $(MACRO_DIR)/signoff
	python3 scripts/sram_corners.py --factors $(MACRO_DIR)/factors.txt > $(MACRO_DIR)/derivation.txt
	for master in $(MACRO_MASTERS); do for corner in $(MACRO_CORNER_VIEWS); do \
	    python3 scripts/sram_views.py $(SRAM_KIT_LIB)/$${master}_TT_1p8V_25C.lib $$corner $(MACRO_DIR)/factors.txt \
	        $(MACRO_DIR)/signoff/$${master}_$$corner.lib --characterized $(SRAM_CHARACTERIZED) || exit 1; \
	    python3 scripts/sram_views.py $(SRAM_KIT_LIB)/$${master}_TT_1p8V_25C.lib $$corner $(MACRO_DIR)/factors.txt \
	        $(MACRO_DIR)/$${master}_$$corner.lib --characterized $(SRAM_CHARACTERIZED) --flow > /dev/null || exit 1; \
	done; done
	sed -n '/^term/,$$p' $(MACRO_DIR)/derivation.txt
endef

# Synthesis
$(STAMPS)/synth: tools/synth.tcl tools/tools.mk flow/settings.tcl $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) $(MACRO_DIR)/views.done FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SDC))

ifneq ($(ECO_LAYOUT_FROM),)
$(BUILD)/synth.v: $(BUILD)/final.def
else
$(BUILD)/synth.v: $(STAMPS)/synth
	$(SYNTHESIS) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@awk '/ cells$$/ && !total {cells = $$1; total = $$2} /sky130_sram_/ {macros += $$1; macro_area += $$2} \
	    END {printf "synth: %d cells, %.0f um2 of standard cells, %d macros\n", cells - macros, total - macro_area, macros}' \
	    $(BUILD)/synth.cells.rpt | tee $(BUILD)/synth.record
endif

# Floorplan, scan swap and power grid
LAYOUT_COMMON = tools/tools.mk tools/layout_hooks.tcl flow/settings.tcl flow/scan.tcl flow/timing.tcl

$(STAMPS)/1_floorplan: flow/1_floorplan.tcl $(LAYOUT_COMMON) $(BUILD)/synth.v $(MACRO_DIR)/views.done FORCE
	$(call stamp)

$(BUILD)/1_floorplan.odb: $(STAMPS)/1_floorplan
	$(LAYOUT) flow/1_floorplan.tcl > $(BUILD)/1_floorplan.log 2>&1 || { tail -20 $(BUILD)/1_floorplan.log; exit 1; }
	@grep -E '^(floorplan|macro|pins)' $(BUILD)/1_floorplan.log

$(STAMPS)/2_scan_swap: flow/2_scan_swap.tcl $(LAYOUT_COMMON) $(BUILD)/1_floorplan.odb FORCE
	$(call stamp)

$(BUILD)/2_scan_swap.odb: $(STAMPS)/2_scan_swap
	$(LAYOUT) flow/2_scan_swap.tcl > $(BUILD)/2_scan_swap.log 2>&1 || { tail -20 $(BUILD)/2_scan_swap.log; exit 1; }
	@grep -E '^scan' $(BUILD)/2_scan_swap.log

$(STAMPS)/3_pdn: flow/3_pdn.tcl $(LAYOUT_COMMON) $(BUILD)/2_scan_swap.odb FORCE
	$(call stamp)

$(BUILD)/3_pdn.odb: $(STAMPS)/3_pdn
	$(LAYOUT) flow/3_pdn.tcl > $(BUILD)/3_pdn.log 2>&1 || { tail -20 $(BUILD)/3_pdn.log; exit 1; }

# Placement, stitching and legalization
$(STAMPS)/4_gplace: flow/4_gplace.tcl $(LAYOUT_COMMON) $(SDC_FILES) $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(PLACE_SDCS))

$(BUILD)/4_gplace.odb: $(STAMPS)/4_gplace
	$(LAYOUT) flow/4_gplace.tcl > $(BUILD)/4_gplace.log 2>&1 || { tail -20 $(BUILD)/4_gplace.log; exit 1; }
	@grep -E '^(gplace: starting|wns|tns)|GPL-0047' $(BUILD)/4_gplace.log
	DEF=$(BUILD)/4_gplace.def IMAGE=$(BUILD)/4_gplace.png QT_QPA_PLATFORM=offscreen \
	    $(PIN) openroad -no_init -exit flow/picture.tcl > $(BUILD)/4_gplace.picture.log 2>&1

$(STAMPS)/5_stitch: flow/5_stitch.tcl $(LAYOUT_COMMON) $(BUILD)/4_gplace.odb FORCE
	$(call stamp)

$(BUILD)/5_stitch.odb: $(STAMPS)/5_stitch
	$(LAYOUT) flow/5_stitch.tcl > $(BUILD)/5_stitch.log 2>&1 || { tail -20 $(BUILD)/5_stitch.log; exit 1; }
	@grep -E '^stitch' $(BUILD)/5_stitch.log

$(STAMPS)/6_dplace: flow/6_dplace.tcl flow/spares.tcl $(LAYOUT_COMMON) $(SDC_FILES) $(BUILD)/5_stitch.odb FORCE
	$(call stamp,$(PLACE_SDCS))

$(BUILD)/6_dplace.odb: $(STAMPS)/6_dplace
	$(LAYOUT) flow/6_dplace.tcl > $(BUILD)/6_dplace.log 2>&1 || { tail -20 $(BUILD)/6_dplace.log; exit 1; }
	@grep -E '^(wns|tns|worst|Design area)' $(BUILD)/6_dplace.log

# Floorplan and scan check
CHECK_FLOORPLAN = $(LAYOUT) scripts/check_floorplan.tcl
SETTINGS ?= flow/settings.tcl
export MACRO_DIR

# run_check: DEF, stage, settings, log
define run_check
	DEF=$(1) STAGE=$(2) SETTINGS=$(3) $(CHECK_FLOORPLAN) > $(4) 2>&1; status=$$?; \
	grep -E '^(ok|FAIL|check_floorplan)' $(4); exit $$status
endef

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(BUILD)/6_dplace.odb
	@$(call run_check,$(BUILD)/3_pdn.def,start,$(SETTINGS),$(BUILD)/check_floorplan.start.log)
	@$(call run_check,$(BUILD)/6_dplace.def,placed,$(SETTINGS),$(BUILD)/check_floorplan.placed.log)

# The check must fail, for the right reason, on each doctored input
FAULTS = orientation:'not R0 or MX' keepout:'within the keep-out' chain:'chain 1 forks'
check-floorplan-fails: $(BUILD)/6_dplace.odb
	@mkdir -p $(BUILD)/tests
	@! ( $(call run_check,$(BUILD)/6_dplace.def,placed,tests/flow/met5_settings.tcl,$(BUILD)/tests/met5.log) ) > /dev/null
	@grep -q 'signal_max_layer is met5' $(BUILD)/tests/met5.log
	@echo "fails as expected: met5 settings"
	@for entry in $(FAULTS); do \
	    fault=$${entry%%:*}; reason=$${entry#*:}; \
	    DEF=$(BUILD)/6_dplace.def FAULT=$$fault OUT=$(BUILD)/tests/$$fault.def $(LAYOUT) tests/flow/doctor.tcl > $(BUILD)/tests/$$fault.doctor.log 2>&1 || exit 1; \
	    if DEF=$(BUILD)/tests/$$fault.def STAGE=placed SETTINGS=$(SETTINGS) $(CHECK_FLOORPLAN) > $(BUILD)/tests/$$fault.log 2>&1; then \
	        echo "check passed a DEF with fault $$fault"; exit 1; fi; \
	    grep -q "$$reason" $(BUILD)/tests/$$fault.log || { echo "fault $$fault failed for another reason"; exit 1; }; \
	    echo "fails as expected: $$fault"; \
	done

include flow/backend.mk
include flow/handoff.mk
include scripts/checks.mk

# The finish stage writes the database beside its DEF
$(BUILD)/final.odb: $(BUILD)/final.def

# The scan check reads the stitched netlist
$(BUILD)/5_stitch.v: $(BUILD)/5_stitch.odb

# Sign-off runs, each with its own folder. The base layers and each metal
# revision have a configuration of their own, and the latest revision is the
# release.
SIGNOFF_RUN = signoff run signoff/$(DESIGN).toml -j $(THREADS)
RELEASE_CONFIG = signoff/$(DESIGN)_$(RELEASE_ECO).toml
RELEASE_SRC = build/eco/$(RELEASE_ECO)/src.done

.PHONY: model-test function function-base early ci prove-scrambler prove-scrambler-fails

# The release's model and its tests, beside a copy of the cases
model-test: $(RELEASE_SRC)
	cd build/eco/$(RELEASE_ECO)/src && python3 -m unittest discover -s model -p 'test_*.py'

# The release's function checks, and the base's design check
function: $(RELEASE_SRC)
	signoff run $(RELEASE_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function

function-base:
	$(SIGNOFF_RUN) --only design --out build/signoff/function-base

# Any target on the release's patched sources and build, as release-TARGET
release-%: $(RELEASE_SRC)
	@$(MAKE) --no-print-directory ECO=$(RELEASE_ECO) $*

# The scrambler's arm for a take of two lanes in HPRF changes no output: a
# proof on the release's sequencer and rake, and the same proof failing on a
# copy that holds the scrambler on a take of three
FORMAL = FORMAL_WORK=$(abspath $(BUILD))/formal FORMAL_CPUS=$(CPUS) \
    FORMAL_RTL=$(abspath build/eco/$(RELEASE_ECO)/src/rtl) tests/formal/run.sh

prove-scrambler: $(RELEASE_SRC)
	@mkdir -p $(BUILD)
	@$(FORMAL) > $(BUILD)/formal.log 2>&1; status=$$?; grep '^run.sh' $(BUILD)/formal.log; exit $$status

prove-scrambler-fails: $(RELEASE_SRC)
	@mkdir -p $(BUILD)
	@if $(FORMAL) --alt held3 > $(BUILD)/formal_fails.log 2>&1; then echo "proof passed a changed take of three"; exit 1; fi
	@grep -q 'seq_take_held3_kind: sby rc=[1-9]' $(BUILD)/formal_fails.log || { tail -5 $(BUILD)/formal_fails.log; exit 1; }
	@echo "fails as expected: scrambler held on a take of three"

early: $(RELEASE_SRC)
	@$(MAKE) --no-print-directory ECO=$(RELEASE_ECO) build/eco/$(RELEASE_ECO)/6_dplace.odb
	signoff run $(RELEASE_CONFIG) -j $(THREADS) --early build/eco/$(RELEASE_ECO)/6_dplace.def --out build/signoff/early

# Continuous integration: the release's function checks, unit benches and
# seed sweep, its flow through placement with the floorplan check,
# equivalence of the placed netlist, early sign-off in every mode, and the
# project's own checks. Each step runs even where an earlier one failed, and
# the count is of the steps run here.
CI_STEPS = model-test release-unit release-unit-fails function prove-scrambler prove-scrambler-fails \
    release-check-bench-seeds release-check-bench-seeds-fails release-place release-check-floorplan \
    release-check-floorplan-fails release-equivalence release-equivalence-fails early release-checks-placed \
    release-checks-fail

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Everything from a clean checkout: the release's sources, synthesis and
# layout to GDS, its hand-off views and pictures, the project's own checks on
# its routed netlist, its SRAM slack, and its whole sign-off, with the BPRF
# power from its own run. The releases before 2.0 (the base layers of
# release 1.1 and the metal revisions in eco/metal1 to metal3) are built by
# make gds metal1 metal2 metal3 and judged by their own configurations.
RELEASE_MAKE = $(MAKE) --no-print-directory ECO=$(RELEASE_ECO)
RELEASE_NETLIST = build/eco/$(RELEASE_ECO)/final.v

.PHONY: signoff
signoff: $(RELEASE_ECO)
	@status=0; \
	$(RELEASE_MAKE) handoff picture || status=1; \
	$(RELEASE_MAKE) checks CHECK_NETLIST=$(RELEASE_NETLIST) SCAN_NETLIST=$(RELEASE_NETLIST) || status=1; \
	$(RELEASE_MAKE) checks-fail checks-fail-routed clock-report clock-stages handoff-check pin-skew || status=1; \
	$(RELEASE_MAKE) check-reset-sweep check-reset-sweep-fails || status=1; \
	$(RELEASE_MAKE) check-presetn-window check-presetn-window-fails || status=1; \
	$(RELEASE_MAKE) sram-slack sram-view-check-fails || status=1; \
	signoff run $(RELEASE_CONFIG) -j $(THREADS) || status=1; \
	signoff run signoff/$(DESIGN)_bprf_power.toml -j $(THREADS) --only power || status=1; \
	exit $$status
