# Metal revisions on the base layers of release 1.1
#
# make NAME (metal1, ...) patches a copy of rtl/, tb/, model/, tests/cases and
# design.json under build/eco/NAME/src with the patches of every revision up
# to NAME, in order, synthesizes the copy and runs the metal stage on the
# layout of the revision before it. Inside a revision's own make, ECO names
# it and BUILD is its folder.

# Revisions in order, each with its patches and the layout it starts from
ECOS = metal1 metal2 metal3

# The release: release 3.0, new base layers (below)
RELEASE_ECO = base3

# Revisions that are built and timed but not released (make NAME), each
# with a configuration of its own
CANDIDATES = metal3v
REVISIONS = $(ECOS) $(CANDIDATES) $(BASES)

PATCHES_metal1 = eco/metal1/rtl.patch eco/metal1/bench.patch
START_metal1 = build/$(DESIGN)
START_SPEF_metal1 = 11_eco
WRONG_metal1 = s/A0=@HI A1=net11343/A0=net11343 A1=@HI/
WRONG_POINT_metal1 = points that differ.*apb_prdata\[0\]
WRONG_WHAT_metal1 = the ID mux with its inputs swapped

PATCHES_metal2 = $(PATCHES_metal1) eco/metal2/rtl.patch eco/metal2/bench.patch eco/metal2/model.patch
START_metal2 = build/eco/metal1
START_SPEF_metal2 = 12_metal_eco
WRONG_metal2 = /refused_next/s/A0=eco_refuse_set A1=\([^ ]*\)/A0=\1 A1=eco_refuse_set/
WRONG_POINT_metal2 = suspect: spare_for_refused_next (
WRONG_WHAT_metal2 = the refused flag's hold mux with its inputs swapped
WINDOW_FLOPS_metal2 = spare_26_7 spare_18_7
FLOP_NAMES_metal2 = valid=u_capture.valid_q,start_valid=u_capture.start_valid_q,refused=u_capture.refused_q

# Release 1.3 times the SRAMs at every corner with views of their own, from
# the kit's corner data and a transistor-level characterization, and delays
# the CIR memory's write data to meet the hold time that those give
PATCHES_metal3 = $(PATCHES_metal2) eco/metal3/rtl.patch eco/metal3/constraints.patch eco/metal3/bench.patch
START_metal3 = build/eco/metal2
START_SPEF_metal3 = 12_metal_eco
WINDOW_FLOPS_metal3 = $(WINDOW_FLOPS_metal2)
FLOP_NAMES_metal3 = spare_26_7=u_capture.valid_q,spare_26_8=u_capture.start_valid_q,spare_18_7=u_capture.refused_q
WRONG_metal3 = /din0\[3\]=eco_din3/s/=eco_din3/=eco_din7/
WRONG_POINT_metal3 = points that differ
WRONG_WHAT_metal3 = din0[3] of the CIR memory taken from bit 7's buffer
MACRO_DIR_metal3 = build/eco/metal3/macros
CHARACTERIZED_metal3 = scripts/sram_spice/characterization-1.3.txt
RECORDED_metal3 = rtl tb model constraints design.json

# metal3v is the 1.3 layout unchanged, timed with SRAM views of each macro's
# own characterization, which also give the read data's release after the
# rising edge. Its layout, netlists and parasitics are copies of 1.3's
# (LAYOUT_FROM), and its SRAM fail test times release 1.2's layout. Its read
# paths miss at ss, so it is a candidate, not a release.
PATCHES_metal3v = $(PATCHES_metal3)
START_metal3v = build/eco/metal3
START_SPEF_metal3v = 12_metal_eco
LAYOUT_FROM_metal3v = build/eco/metal3
WINDOW_FLOPS_metal3v = $(WINDOW_FLOPS_metal3)
FLOP_NAMES_metal3v = $(FLOP_NAMES_metal3)
MACRO_DIR_metal3v = build/eco/metal3v/macros
CHARACTERIZED_metal3v = scripts/sram_spice/characterization.txt
RECORDED_metal3v = rtl tb model constraints design.json
SRAM_FAILS_FROM_metal3v = build/eco/metal2

# Release 2.0 is new base layers: release 1.3's sources with the repairs of
# eco/base2, laid out by the whole flow from synthesis on (FULL_FLOW), with
# release 1.3's SRAM views. It needs no layout of the releases before it.
BASES = base2 base3
PATCHES_base2 = $(PATCHES_metal3) $(wildcard eco/base2/rtl.patch eco/base2/bench.patch eco/base2/model.patch)
FULL_FLOW_base2 = yes
MACRO_DIR_base2 = build/eco/base2/macros
CHARACTERIZED_base2 = scripts/sram_spice/characterization-1.3.txt
RECORDED_base2 = rtl tb model constraints design.json
ROUTED_STAGE_base2 = 11_eco
WINDOW_FLOPS_base2 = u_capture.valid_q$$_DFF_P_ u_capture.refused_q$$_DFF_P_
ACCEPT_CONE_base2 = u_capture.cfg_valid$$_DFF_PP0_
SWEEP_RELEASE_base2 = 2.0

# Release 3.0 is new base layers again: release 2.0's sources with the
# reorder buffer of two blocks (eco/base3), laid out by the whole flow with
# release 1.3's SRAM views, as release 2.0 was
PATCHES_base3 = $(PATCHES_base2) eco/base3/rtl.patch eco/base3/bench.patch
FULL_FLOW_base3 = yes
MACRO_DIR_base3 = build/eco/base3/macros
CHARACTERIZED_base3 = scripts/sram_spice/characterization-1.3.txt
RECORDED_base3 = rtl tb model constraints design.json
ROUTED_STAGE_base3 = 11_eco
WINDOW_FLOPS_base3 = $(WINDOW_FLOPS_base2)
ACCEPT_CONE_base3 = $(ACCEPT_CONE_base2)
SWEEP_RELEASE_base3 = 3.0
UNIT_FAULTS_FROM_base3 = base2

# tb/pending is the list of open items, not a source. The test cases go
# along, since the model's tests read them beside the model.
ECO_SOURCES = $(sort $(shell find rtl tb model tests/cases constraints -type f -not -name '*.pyc' -not -path tb/pending)) design.json

.PHONY: $(REVISIONS) eco-src eco-files eco-layout

# Patched copy of the sources, and a design file that points into it. The
# bench still reads its cases from tests/cases of the tree.
build/eco/%/src.done: $(ECO_SOURCES) eco/eco.mk FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(ECO_SOURCES) $(PATCHES_$*); echo '$(PATCHES_$*)'; } > $@.new
	@if cmp -s $@.new $@ && [ -f build/eco/$*/design.json ]; then rm $@.new; \
	else rm -f $@; $(MAKE) --no-print-directory eco-copy-$* && mv $@.new $@; fi

eco-copy-%:
	@rm -rf build/eco/$*/src build/eco/$*/design.json
	@mkdir -p build/eco/$*/src
	@cp -r rtl tb model constraints design.json build/eco/$*/src/
	@mkdir -p build/eco/$*/src/tests && cp -r tests/cases build/eco/$*/src/tests/
	@find build/eco/$*/src -name '__pycache__' -prune -exec rm -rf {} +
	@rm -f build/eco/$*/src/tb/pending
	@for patch in $(PATCHES_$*); do \
	    patch -d build/eco/$*/src -p1 -s --no-backup-if-mismatch < $$patch \
	        || { echo "eco: $$patch does not apply"; rm -f build/eco/$*/src.done; exit 1; }; \
	done
	@python3 eco/design_copy.py build/eco/$*/src/design.json build/eco/$*/src build/eco/$*/design.json \
	    $(if $(filter %/constraints.patch,$(PATCHES_$*)),--constraints)
	@echo "eco: build/eco/$*/src patched with $(PATCHES_$*)"

# The patched sources must equal the release's own, file for file
RECORDED = $(or $(RECORDED_$(1)),rtl tb model design.json)

eco-files-%: build/eco/%/src.done
	@cd build/eco/$*/src && find $(call RECORDED,$*) -type f -not -path '*__pycache__*' | sort > ../files.list
	@cd build/eco/$*/src && awk '{print $$2}' $(CURDIR)/eco/$*/files.sha256 | sort | cmp -s - ../files.list \
	    || { echo "eco: the files of build/eco/$*/src are not those recorded in eco/$*/files.sha256"; exit 1; }
	@cd build/eco/$*/src && sha256sum --check --quiet $(CURDIR)/eco/$*/files.sha256 \
	    || { echo "eco: patched sources of $* differ from eco/$*/files.sha256"; exit 1; }
	@echo "eco: patched sources of $* as recorded ($$(wc -l < eco/$*/files.sha256) files)"

# A revision: its sources, its synthesis, and its layout from the one before
metal1: gds
metal2: metal1
metal3: metal2
metal3v: metal3
$(REVISIONS): %: build/eco/%/src.done
	@$(MAKE) --no-print-directory eco-files-$*
	@$(MAKE) --no-print-directory ECO=$* eco-layout

ifneq ($(ECO),)
ECO_START = $(START_$(ECO))
ECO_START_SPEF = $(START_SPEF_$(ECO))
METAL_TABLE = eco/$(ECO)/metal_eco.txt
ECO_DEF_SHA256 = eco/$(ECO)/final.sha256
ECO_WRONG = $(WRONG_$(ECO))
ECO_WRONG_POINT = $(WRONG_POINT_$(ECO))
ECO_WRONG_WHAT = $(WRONG_WHAT_$(ECO))
ECO_FLOP_NAMES = $(FLOP_NAMES_$(ECO))
ECO_WINDOW_FLOPS = $(WINDOW_FLOPS_$(ECO))
ECO_LAYOUT_FROM = $(LAYOUT_FROM_$(ECO))
export ECO_START ECO_START_SPEF METAL_TABLE

# A revision with constraints of its own times every mode with its copy,
# and one with SRAM views of its own reads them from its own folder
ifneq ($(filter %/constraints.patch,$(PATCHES_$(ECO))),)
MODE_SDCS = $(addprefix $(BUILD)/src/constraints/,hprf.sdc bprf.sdc scan_shift.sdc)
endif
ifneq ($(MACRO_DIR_$(ECO)),)
MACRO_DIR = $(MACRO_DIR_$(ECO))
MACRO_CORNER_VIEWS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_CHARACTERIZED = $(CHARACTERIZED_$(ECO))
endif

# New base layers are placed and synthesized with their own constraints,
# also where make runs them from the top with the tree's PLACE_SDCS in the
# environment
ifneq ($(FULL_FLOW_$(ECO)),)
PLACE_SDCS = $(filter-out %scan_shift.sdc,$(MODE_SDCS))
endif

# New base layers are laid out with the SRAM views by corner (flow/timing.tcl)
ifneq ($(and $(FULL_FLOW_$(ECO)),$(MACRO_DIR_$(ECO))),)
export SRAM_CORNER_VIEWS = 1
endif

eco-layout: $(BUILD)/synth.v $(BUILD)/final.gds $(BUILD)/final.checked $(if $(MACRO_CORNER_VIEWS),$(MACRO_DIR)/views.done)
endif

# Record of a revision's patched sources, written once when the revision is
# released (make eco-record-NAME), and checked by every build after
eco-record-%: build/eco/%/src.done
	@cd build/eco/$*/src && find $(call RECORDED,$*) -type f -not -path '*__pycache__*' | sort | xargs sha256sum > $(CURDIR)/eco/$*/files.sha256
	@echo "eco: eco/$*/files.sha256 written, $$(wc -l < eco/$*/files.sha256) files"
