# Clock tree, routing, finish and GDS, after the detailed placement
BACKEND_COMMON = $(LAYOUT_COMMON) flow/backend_settings.tcl flow/corner_rc.tcl
MODE_SDC_FILES = $(MODE_SDCS) $(wildcard $(addsuffix *.tcl,$(sort $(dir $(MODE_SDCS)))))
KIT = $(PDK_ROOT)/sky130A
PLATFORM = $(FLOW_HOME)/platforms/sky130hd
GDS_LEFS = $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
    $(addprefix $(MACRO_DIR)/,$(addsuffix .lef,$(MACRO_MASTERS)))
GDS_LAYOUTS = $(KIT)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
    $(addprefix $(KIT)/libs.ref/sky130_sram_macros/gds/,$(addsuffix .gds,$(MACRO_MASTERS)))

# Every mode is timed from the tree on, scan shift included
BACKEND = PLACE_SDCS='$(MODE_SDCS)' $(LAYOUT)

.PHONY: cts groute route eco final gds clock-report clock-report-fails clock-stages

cts: $(BUILD)/7_cts.odb
groute: $(BUILD)/8_groute.odb
route: $(BUILD)/9_droute.odb
eco: $(BUILD)/11_eco.odb
final: $(BUILD)/final.def
gds: $(BUILD)/final.gds $(BUILD)/final.checked

# Clock tree and repair after it
$(STAMPS)/7_cts: flow/7_cts.tcl flow/clock_roots.tcl flow/scan.tcl $(BACKEND_COMMON) $(MODE_SDC_FILES) $(BUILD)/6_dplace.odb FORCE
	$(call stamp,$(MODE_SDCS))

$(BUILD)/7_cts.odb: $(STAMPS)/7_cts
	$(BACKEND) flow/7_cts.tcl > $(BUILD)/7_cts.log 2>&1 || { tail -20 $(BUILD)/7_cts.log; exit 1; }
	@grep -E '^(cts:|wns|tns|worst|Design area)' $(BUILD)/7_cts.log

# Global route and antenna repair; overflow stops the step
$(STAMPS)/8_groute: flow/8_groute.tcl $(BACKEND_COMMON) $(MODE_SDC_FILES) $(BUILD)/7_cts.odb FORCE
	$(call stamp,$(MODE_SDCS))

$(BUILD)/8_groute.odb: $(STAMPS)/8_groute
	$(BACKEND) flow/8_groute.tcl > $(BUILD)/8_groute.log 2>&1 || { tail -20 $(BUILD)/8_groute.log; exit 1; }
	@grep -E 'GRT-0096|Total +[0-9]|^(wns|tns|worst|Design area)' $(BUILD)/8_groute.log | tail -8

# Detailed route, then timing on extracted wires at both corners
$(STAMPS)/9_droute: flow/9_droute.tcl $(BACKEND_COMMON) $(MODE_SDC_FILES) $(BUILD)/8_groute.odb FORCE
	$(call stamp,$(MODE_SDCS))

$(BUILD)/9_droute.odb: $(STAMPS)/9_droute
	$(BACKEND) flow/9_droute.tcl > $(BUILD)/9_droute.log 2>&1 || { tail -20 $(BUILD)/9_droute.log; exit 1; }
	@grep -E 'DRT-0199|violations|^(wns|tns|worst)' $(BUILD)/9_droute.log | tail -6

# ECO on the routed database for the last misses, if any
$(STAMPS)/11_eco: flow/11_eco.tcl flow/clock_trim.tcl flow/trim_settings.tcl flow/clock_roots.tcl flow/scan.tcl $(BACKEND_COMMON) $(MODE_SDC_FILES) $(BUILD)/9_droute.odb FORCE
	$(call stamp,$(MODE_SDCS))

$(BUILD)/11_eco.odb: $(STAMPS)/11_eco
	$(BACKEND) flow/11_eco.tcl > $(BUILD)/11_eco.log 2>&1 || { tail -20 $(BUILD)/11_eco.log; exit 1; }
	@grep -E '^(eco|clock_trim):|DRT-0199|violations' $(BUILD)/11_eco.log | tail -12

# Fill and the final views of a layout made by the whole flow (the release
# 1.1 base layers, or new base layers in eco/), which is built at four
# threads whatever THREADS says, the thread count of its recorded layout, and
# checked against the routed DEF's checksum in that run's record
ifneq ($(if $(ECO),$(FULL_FLOW_$(ECO)),base),)
BASE_DEF_SHA256 = $(if $(ECO),eco/$(ECO)/final.sha256,flow/base-1.1.sha256)
BASE_NAME = $(if $(ECO),$(ECO),release 1.1)

$(STAMPS)/10_finish: flow/10_finish.tcl flow/settings.tcl flow/backend_settings.tcl $(BUILD)/11_eco.odb FORCE
	$(call stamp)

$(BUILD)/final.def: $(STAMPS)/10_finish
	$(LAYOUT) flow/10_finish.tcl > $(BUILD)/10_finish.log 2>&1 || { tail -20 $(BUILD)/10_finish.log; exit 1; }

$(BUILD)/final.checked: $(BUILD)/final.def $(BASE_DEF_SHA256)
	@cd $(BUILD) && sha256sum --check --quiet $(CURDIR)/$(BASE_DEF_SHA256) \
	    || { echo "base: the routed DEF is not that of $(BASE_NAME)"; exit 1; }
	@echo "base: routed DEF of $(BASE_NAME), checksum as recorded"
	@touch $@

$(BUILD)/%.odb $(BUILD)/final.def: override THREADS = 4
else ifneq ($(ECO_LAYOUT_FROM),)

# A revision of views alone takes the layout, its netlists and its
# parasitics as they are
LAYOUT_COPIED = final.def final.odb final.v synth.v $(ECO_START_SPEF).slow.spef $(ECO_START_SPEF).fast.spef

$(STAMPS)/layout_copy: $(addprefix $(ECO_LAYOUT_FROM)/,$(LAYOUT_COPIED)) FORCE
	$(call stamp)

$(BUILD)/final.def: $(STAMPS)/layout_copy $(MACRO_DIR)/views.done
	cp $(addprefix $(ECO_LAYOUT_FROM)/,$(LAYOUT_COPIED)) $(BUILD)/
	@echo "eco: layout of $(ECO) copied from $(ECO_LAYOUT_FROM)"

$(BUILD)/final.checked: $(BUILD)/final.def $(ECO_DEF_SHA256)
	@cd $(BUILD) && sha256sum --check --quiet $(CURDIR)/$(ECO_DEF_SHA256) \
	    || { echo "eco: the routed DEF of $(ECO) is not that of its record"; exit 1; }
	@echo "eco: routed DEF of $(ECO), checksum as recorded"
	@touch $@

# Each copied file and the GDS are those of the layout copied, and the
# check must see a file that differs: those of the layout before it
LAYOUT_SAME = $(LAYOUT_COPIED) final.gds
.PHONY: layout-same layout-same-fails
layout-same: $(BUILD)/final.gds
	@cd $(ECO_LAYOUT_FROM) && sha256sum $(LAYOUT_SAME) > $(CURDIR)/$(BUILD)/layout_same.sha256
	@cd $(BUILD) && sha256sum --check --quiet layout_same.sha256 \
	    || { echo "layout_same: FAIL, $(ECO) differs from $(ECO_LAYOUT_FROM)"; exit 1; }
	@echo "layout_same: $(words $(LAYOUT_SAME)) files of $(ECO) equal to those of $(ECO_LAYOUT_FROM)"

layout-same-fails: $(BUILD)/final.gds
	@mkdir -p $(BUILD)/tests
	@cd $(START_$(notdir $(ECO_LAYOUT_FROM))) && sha256sum $(filter-out synth.v,$(LAYOUT_SAME)) > $(CURDIR)/$(BUILD)/tests/layout_before.sha256
	@if (cd $(BUILD) && sha256sum --check --quiet tests/layout_before.sha256) > /dev/null 2>&1; then \
	    echo "layout_same passed the layout before $(notdir $(ECO_LAYOUT_FROM))"; exit 1; fi
	@echo "fails as expected: the files of $(notdir $(START_$(notdir $(ECO_LAYOUT_FROM)))) differ"
else

# Metal revision on the layout it starts from: spares and wiring only, routed
# at four threads so that it comes out the same from any command line
$(STAMPS)/12_metal_eco: eco/metal_eco.tcl $(METAL_TABLE) $(BACKEND_COMMON) $(MODE_SDC_FILES) $(MACRO_DIR)/views.done FORCE
	$(call stamp,$(MODE_SDCS) $(ECO_START)/final.def $(ECO_START)/final.odb)

$(BUILD)/final.def: override THREADS = 4
$(BUILD)/final.def: $(STAMPS)/12_metal_eco
	$(BACKEND) eco/metal_eco.tcl > $(BUILD)/12_metal_eco.log 2>&1 || { tail -20 $(BUILD)/12_metal_eco.log; exit 1; }
	@grep -E '^metal_eco: (group|spare|rewire|[0-9]+ (spares|cells))' $(BUILD)/12_metal_eco.log

$(BUILD)/final.checked: $(BUILD)/final.def $(ECO_DEF_SHA256)
	@cd $(BUILD) && sha256sum --check --quiet $(CURDIR)/$(ECO_DEF_SHA256) \
	    || { echo "eco: the routed DEF of $(ECO) is not that of its record"; exit 1; }
	@echo "eco: routed DEF of $(ECO), checksum as recorded"
	@touch $@
endif

$(STAMPS)/gds: scripts/gds_merge.py $(BUILD)/final.def $(GDS_LEFS) $(GDS_LAYOUTS) FORCE
	$(call stamp)

$(BUILD)/final.gds: $(STAMPS)/gds
	$(PIN) $(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD)/final.def \
	    --map $(KIT)/libs.tech/klayout/tech/sky130A.map \
	    --lef $(GDS_LEFS) --gds $(GDS_LAYOUTS) --out $(BUILD)/final.part.gds > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@mv $(BUILD)/final.part.gds $@
	@tail -1 $(BUILD)/gds.log

# Insertion and skew by mode on the routed layout
CLOCK_REPORT = DB=$(BUILD)/final.odb $(BACKEND) scripts/clock_report.tcl

clock-report: $(BUILD)/final.def
	@$(CLOCK_REPORT) > $(BUILD)/clock_report.log 2>&1; status=$$?; \
	grep -E '^(mode|hprf|bprf|scan_shift|clock_report)' $(BUILD)/clock_report.log; exit $$status

# Share of registers behind a clock gate, on any database (DB=...)
GATED_DB ?= $(BUILD)/final.odb

.PHONY: gated-flops
gated-flops:
	@DB=$(GATED_DB) $(LAYOUT) scripts/gated_flops.tcl > $(BUILD)/gated_flops.log 2>&1 || { tail -20 $(BUILD)/gated_flops.log; exit 1; }
	@grep '^gated_flops' $(BUILD)/gated_flops.log

# Latency by stage of the earliest and latest sink of each root, on any
# database (DB=...), by default the routed one
STAGES_DB ?= $(BUILD)/final.odb

clock-stages:
	@DB=$(STAGES_DB) $(BACKEND) scripts/clock_stages.tcl > $(BUILD)/clock_stages.log 2>&1 || { tail -20 $(BUILD)/clock_stages.log; exit 1; }
	@sed -n '/^clock_stages: /,$$p' $(BUILD)/clock_stages.log

# The report must fail on a skew limit that no tree meets
clock-report-fails: $(BUILD)/final.def
	@mkdir -p $(BUILD)/tests
	@if SKEW_MAX=0.001 $(CLOCK_REPORT) > $(BUILD)/tests/clock_report.log 2>&1; then \
	    echo "clock report passed a skew limit of 1 ps"; exit 1; fi
	@grep -q 'clock_report: FAIL .*skew' $(BUILD)/tests/clock_report.log || { echo "clock report failed for another reason"; exit 1; }
	@echo "fails as expected: skew limit of 1 ps"

# Layout picture of the routed block, large for the run records and small for the README
CLOCK_PORTS = clk_hi clk_lo clk_scan pclk

.PHONY: picture
picture: $(BUILD)/layout.png $(BUILD)/layout_small.png

$(BUILD)/layout.png $(BUILD)/layout_small.png &: scripts/layout_picture.py $(BUILD)/final.def
	$(PIN) $(PYTHON_EXE) scripts/layout_picture.py --def $(BUILD)/final.def --lef $(GDS_LEFS) \
	    --clocks $(CLOCK_PORTS) --image $(BUILD)/layout.png 1600 --image $(BUILD)/layout_small.png 500 --spares \
	    > $(BUILD)/layout_picture.log 2>&1 || { tail -20 $(BUILD)/layout_picture.log; exit 1; }
	@tail -4 $(BUILD)/layout_picture.log

# Masks made again for a metal revision: the GDS layers whose shapes
# differ from those of the layout it starts from, which may be metal and via layers only
# (mcon, met1 to met4 and the vias between them, drawn, pin and label)
MASK_ALLOWED = 67/44 68/20 68/44 69/20 69/44 70/20 70/44 71/20 \
    67/16 68/16 69/16 70/16 71/16 67/5 68/5 69/5 70/5 71/5
MASK_DIFF = $(PIN) $(PYTHON_EXE) scripts/mask_diff.py --top $(DESIGN) --allowed "$(MASK_ALLOWED)"

.PHONY: mask-diff mask-diff-fails
mask-diff: $(BUILD)/final.gds
	@$(MASK_DIFF) --base $(ECO_START)/final.gds --new $(BUILD)/final.gds > $(BUILD)/mask_diff.log 2>&1; status=$$?; \
	grep '^mask_diff' $(BUILD)/mask_diff.log; exit $$status

# The check must fail on the same layout with one standard cell moved by a site
mask-diff-fails: $(BUILD)/final.gds
	@mkdir -p $(BUILD)/tests
	@$(MASK_DIFF) --base $(ECO_START)/final.gds --new $(BUILD)/final.gds --move-cell $(BUILD)/tests/moved.gds
	@if $(MASK_DIFF) --base $(ECO_START)/final.gds --new $(BUILD)/tests/moved.gds > $(BUILD)/tests/mask_diff.log 2>&1; then \
	    echo "mask diff passed a layout with a moved cell"; exit 1; fi
	@grep -q 'FAIL, base layers differ' $(BUILD)/tests/mask_diff.log || { echo "mask diff failed for another reason"; exit 1; }
	@grep 'FAIL' $(BUILD)/tests/mask_diff.log
	@echo "fails as expected: one cell moved by a site"
