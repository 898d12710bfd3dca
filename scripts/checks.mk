# Project checks outside sign-off: latency, four-state reset, rate switch, scan shift, test-mode timing, rf_rst_n sweep
CHECKS = build/checks$(if $(ECO),/$(ECO))
CHECK_NETLIST ?= $(BUILD)/synth.v
SCAN_NETLIST ?= $(BUILD)/5_stitch.v
TESTMODE_NETLIST ?= $(BUILD)/final.v
ROUTED_SPEF = $(BUILD)/$(if $(ECO),$(or $(ROUTED_STAGE_$(ECO)),12_metal_eco),11_eco)
TESTMODE_SPEF_SLOW ?= $(ROUTED_SPEF).slow.spef
TESTMODE_SPEF_FAST ?= $(ROUTED_SPEF).fast.spef
TESTMODE_DELAY = LAYOUT='$(LAYOUT)' $(PIN) scripts/testmode_delay.sh \
    --spef-slow $(TESTMODE_SPEF_SLOW) --spef-fast $(TESTMODE_SPEF_FAST)
SIMULATE ?= tools/simulate.sh
RTL_DIR = $(if $(ECO),$(BUILD)/src/rtl,rtl)
export SIMULATE THREADS

.PHONY: checks checks-placed check-latency check-xreset check-xreset-netlist check-rate-switch check-scan-shift \
    check-testmode-delay checks-fail checks-fail-routed check-bench-seeds check-bench-seeds-fails \
    check-presetn-sweep-fails

# checks-placed needs no routed layout (CI); check-testmode-delay needs the routed netlist and its SPEF
checks-placed: check-latency check-xreset check-xreset-netlist check-rate-switch check-scan-shift
checks: checks-placed check-testmode-delay

check-latency:
	$(PIN) python3 scripts/latency.py --rtl $(RTL_DIR) --out $(CHECKS)/latency

check-xreset:
	$(PIN) scripts/xreset.sh --rtl $(RTL_DIR) --out $(CHECKS)/xreset

check-xreset-netlist: $(CHECK_NETLIST)
	$(PIN) scripts/xreset.sh --netlist $(CHECK_NETLIST) --out $(CHECKS)/xreset_netlist

check-rate-switch: $(CHECK_NETLIST)
	$(PIN) scripts/rate_switch.sh --netlist $(CHECK_NETLIST) --out $(CHECKS)/rate_switch

check-scan-shift:
	$(PIN) scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --out $(CHECKS)/scan_shift

# Routed netlist with SDF at both corners
check-testmode-delay: $(MACRO_DIR)/views.done
	$(TESTMODE_DELAY) --netlist $(TESTMODE_NETLIST) --out $(CHECKS)/testmode_delay

# Each check must fail on a bad input, built here as a changed copy
MUTANTS = $(CHECKS)/mutants

# expect_fail: name, command
define expect_fail
	@if $(2) > $(MUTANTS)/$(1).log 2>&1; then echo "check passed the bad input $(1)"; exit 1; fi
	@grep -E 'FAIL' $(MUTANTS)/$(1).log | tail -1
	@echo "fails as expected: $(1)"
endef

checks-fail: $(CHECK_NETLIST)
	@rm -rf $(MUTANTS)
	@mkdir -p $(MUTANTS)

	@# Soft values reach the buffer two cycles late
	@cp -r $(RTL_DIR) $(MUTANTS)/late_rtl
	@perl -0pi -e 's/(stikine_softbuf u_softbuf.*?\);)/my $$b = $$1; $$b =~ s{\(soft_(valid|value|last)\)}{(late_$$1\[1\])}g; $$b/se' $(MUTANTS)/late_rtl/stikine_demod.sv
	@perl -0pi -e 's|  stikine_softbuf u_softbuf|  logic [1:0] late_valid;\n  logic [1:0][7:0] late_value;\n  logic [1:0] late_last;\n\n  always_ff \@(posedge core_clk or negedge core_rst_n)\n    if (!core_rst_n)\n      late_valid <= 0;\n    else\n      late_valid <= {late_valid[0], soft_valid};\n\n  always_ff \@(posedge core_clk) begin\n    late_value <= {late_value[0], soft_value};\n    late_last <= {late_last[0], soft_last};\n  end\n\n  stikine_softbuf u_softbuf|' $(MUTANTS)/late_rtl/stikine_demod.sv
	$(call expect_fail,latency_late,$(PIN) python3 scripts/latency.py --rtl $(MUTANTS)/late_rtl --out $(MUTANTS)/latency_late)

	@# Scan side of the core clock mux no longer cleared while deselected
	@cp -r $(RTL_DIR) $(MUTANTS)/dr9_rtl
	@sed -i 's/assign clear1_n = rst1_n & select;/assign clear1_n = rst1_n;/' $(MUTANTS)/dr9_rtl/stikine_clock_mux.sv
	$(call expect_fail,xreset_dr9,$(PIN) scripts/xreset.sh --rtl $(MUTANTS)/dr9_rtl --out $(MUTANTS)/xreset_dr9)

	@# Gain register without its reset in the netlist
	@sed '/u_agc\.gain\[0\]/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' $(CHECK_NETLIST) > $(MUTANTS)/gain_no_reset.v
	$(call expect_fail,xreset_gain,$(PIN) scripts/xreset.sh --netlist $(MUTANTS)/gain_no_reset.v --out $(MUTANTS)/xreset_gain)

	@# Rate mux enable latches held open, so an enable follows its synchronizer at the rising edge
	@sed '/u_rate_mux\.u_hold[01] /,/);/s/\.GATE_N([^)]*)/.GATE_N(1'"'"'b0)/' \
	    $(CHECK_NETLIST) > $(MUTANTS)/rate_latch_open.v
	@! cmp -s $(CHECK_NETLIST) $(MUTANTS)/rate_latch_open.v || { echo "rate_latch_open: the netlist has no rate mux latch"; exit 1; }
	$(call expect_fail,rate_switch_latch,$(PIN) scripts/rate_switch.sh --netlist $(MUTANTS)/rate_latch_open.v --out $(MUTANTS)/rate_switch_latch)

	@# Sign bit of the first soft bank tied low
	@sed '/u_softbuf\.u_bank0\.u_sram /,/);/s/\.din0({ [^,]*,/.din0({ 1'"'"'b0,/' $(CHECK_NETLIST) > $(MUTANTS)/soft_sign.v
	$(call expect_fail,rate_switch_sign,$(PIN) scripts/rate_switch.sh --netlist $(MUTANTS)/soft_sign.v --out $(MUTANTS)/rate_switch_sign)

	@# Scan chains on small netlists: a good one passes, a cut chain and a stopped clock fail
	@scripts/scan_shift.sh --example $(MUTANTS)/scan > /dev/null
	@$(PIN) scripts/scan_shift.sh --netlist $(MUTANTS)/scan/good.v --out $(MUTANTS)/scan_good | tail -1
	$(call expect_fail,scan_cut,$(PIN) scripts/scan_shift.sh --netlist $(MUTANTS)/scan/cut.v --out $(MUTANTS)/scan_cut)
	$(call expect_fail,scan_stopped,$(PIN) scripts/scan_shift.sh --netlist $(MUTANTS)/scan/stopped.v --out $(MUTANTS)/scan_stopped)

# Every bench run of the RTL with seeds 1 to 30 in place of its own
BENCH_SEEDS = $(PIN) scripts/bench_seeds.sh --design $(DESIGN_JSON)
BENCH_DIR = $(if $(ECO),$(BUILD)/src/tb,tb)

check-bench-seeds:
	$(BENCH_SEEDS) --seeds 1-30 --out $(CHECKS)/bench_seeds

# The errors run with the equalizer back on at STEP 6, where decoding errs
check-bench-seeds-fails:
	@mkdir -p $(MUTANTS)
	@sed 's/reg_write(REG_DFE, 32'"'"'h0000_0331);/reg_write(REG_DFE, 32'"'"'h0000_0361);/' $(BENCH_DIR)/stikine_tb.sv > $(MUTANTS)/step6_tb.sv
	@! cmp -s $(BENCH_DIR)/stikine_tb.sv $(MUTANTS)/step6_tb.sv || { echo "step6: the bench has no STEP 3 write to change"; exit 1; }
	@grep '+test=errors' $(BENCH_DIR)/runs.txt > $(MUTANTS)/step6_runs.txt
	$(call expect_fail,bench_seeds_step6,$(BENCH_SEEDS) --seeds 1-12 --runs $(MUTANTS)/step6_runs.txt \
	    --bench $(MUTANTS)/step6_tb.sv --out $(MUTANTS)/bench_seeds_step6)

# The presetn start sweep on the capture side of release 1.1.1: the release's
# copy with metal revision 2's change to the capture unit taken back out
# (make release-...)
check-presetn-sweep-fails:
	@mkdir -p $(MUTANTS)
	@rm -rf $(MUTANTS)/capture_111 && cp -r $(BUILD)/src $(MUTANTS)/capture_111
	@awk '/^--- / {keep = ($$2 == "a/rtl/stikine_capture.sv")} keep' eco/metal2/rtl.patch > $(MUTANTS)/capture_111.patch
	@grep -q '^+++ b/rtl/stikine_capture.sv' $(MUTANTS)/capture_111.patch || { echo "presetn_sweep: no capture change in eco/metal2/rtl.patch"; exit 1; }
	@patch -R -d $(MUTANTS)/capture_111 -p1 -s < $(MUTANTS)/capture_111.patch
	@sed 's#$(BUILD)/src/rtl/#$(MUTANTS)/capture_111/rtl/#' $(DESIGN_JSON) > $(MUTANTS)/capture_111.json
	@grep 'presetn_start' $(BENCH_DIR)/runs.txt > $(MUTANTS)/presetn_runs.txt || { echo "presetn_sweep: no run carries the sweep"; exit 1; }
	$(call expect_fail,presetn_sweep_111,$(BENCH_SEEDS) --design $(MUTANTS)/capture_111.json --seeds 1-1 \
	    --runs $(MUTANTS)/presetn_runs.txt --out $(MUTANTS)/presetn_sweep_111)

# The bad input of the test-mode timing check, on the routed netlist
checks-fail-routed: $(MACRO_DIR)/views.done
	@mkdir -p $(MUTANTS)
	@# Rate mux enable latches held open in the routed netlist, so an enable changes inside a high phase
	@sed '/u_rate_mux\.u_hold[01] /,/);/s/\.GATE_N([^)]*)/.GATE_N(1'"'"'b0)/' \
	    $(TESTMODE_NETLIST) > $(MUTANTS)/testmode_latch_open.v
	@! cmp -s $(TESTMODE_NETLIST) $(MUTANTS)/testmode_latch_open.v || { echo "testmode_latch_open: the netlist has no rate mux latch"; exit 1; }
	$(call expect_fail,testmode_latch,$(TESTMODE_DELAY) --netlist $(MUTANTS)/testmode_latch_open.v --out $(MUTANTS)/testmode_latch)
	@grep -q 'misses: .*u_rate_mux\.u_gate' $(MUTANTS)/testmode_latch.log || { echo "testmode_latch failed for another reason"; exit 1; }

# rf_rst_n alone falling across a pclk edge while the payload stream drains,
# on the routed netlist with SDF at both corners
RESET_SWEEP_NETLIST ?= $(BUILD)/final.v
RESET_SWEEP_SPEF_SLOW ?= $(ROUTED_SPEF).slow.spef
RESET_SWEEP_SPEF_FAST ?= $(ROUTED_SPEF).fast.spef
# Releases up to 1.3 clear the pclk end of the crossings asynchronously, new base layers from 2.0 do not
RESET_SWEEP_RELEASE ?= $(or $(SWEEP_RELEASE_$(ECO)),1.3)
RESET_SWEEP = LAYOUT='$(LAYOUT)' $(PIN) scripts/reset_sweep.sh --release $(RESET_SWEEP_RELEASE) \
    --spef-slow $(RESET_SWEEP_SPEF_SLOW) --spef-fast $(RESET_SWEEP_SPEF_FAST)

.PHONY: check-reset-sweep check-reset-sweep-fails
check-reset-sweep: $(MACRO_DIR)/views.done
	$(RESET_SWEEP) --netlist $(RESET_SWEEP_NETLIST) --out $(CHECKS)/reset_sweep

# The bad inputs: pl_data[3] loads bit 3 of FIFO entry 5 in place of the read mux,
# which no trial can pass, and the copy of BUSY that decides RESET_ABORT held at 1,
# which sets RESET_ABORT where a packet has closed before the fall (closed trials), and
# the register bank's refusal opened to xrst_live (the gate of status_open given 1 in
# place of xrst_live), which takes RATE writes at the 3rd edge after the fall (late2)
check-reset-sweep-fails: $(MACRO_DIR)/views.done
	@mkdir -p $(MUTANTS)
	@perl -pe 's/(\\u_payload\.pl_data\[3\]\S*\s+\(\.D\()[^)]*\)/$$1\\u_payload.u_fifo.entry[5][3] )/' \
	    $(RESET_SWEEP_NETLIST) > $(MUTANTS)/reset_sweep_entry.v
	@! cmp -s $(RESET_SWEEP_NETLIST) $(MUTANTS)/reset_sweep_entry.v || { echo "reset_sweep_entry: the netlist has no pl_data[3] register"; exit 1; }
	$(call expect_fail,reset_sweep_entry,$(RESET_SWEEP) --netlist $(MUTANTS)/reset_sweep_entry.v --out $(MUTANTS)/reset_sweep_entry)
	@grep -Eq '^ss_stream misses: .*stream [0-9]{3}' $(MUTANTS)/reset_sweep_entry.log || { echo "reset_sweep_entry failed for another reason"; exit 1; }
	@perl -pe 's/(\\u_regs\.busy_copy\S*\s+\(\.D\()[^)]*\)/$$1 1\x27b1)/' \
	    $(RESET_SWEEP_NETLIST) > $(MUTANTS)/reset_sweep_busy.v
	@! cmp -s $(RESET_SWEEP_NETLIST) $(MUTANTS)/reset_sweep_busy.v || { echo "reset_sweep_busy: the netlist has no busy_copy register"; exit 1; }
	$(call expect_fail,reset_sweep_busy,$(RESET_SWEEP) --netlist $(MUTANTS)/reset_sweep_busy.v --out $(MUTANTS)/reset_sweep_busy)
	@grep -Eq '^ss_closed misses: registers [0-9]{3} ' $(MUTANTS)/reset_sweep_busy.log || { echo "reset_sweep_busy failed for another reason"; exit 1; }
	@python3 scripts/open_refusal.py $(RESET_SWEEP_NETLIST) $(MUTANTS)/reset_sweep_open.v
	$(call expect_fail,reset_sweep_open,$(RESET_SWEEP) --netlist $(MUTANTS)/reset_sweep_open.v --out $(MUTANTS)/reset_sweep_open)
	@grep -Eq '^ss_late2 misses: registers [0-9]+ ' $(MUTANTS)/reset_sweep_open.log || { echo "reset_sweep_open failed for another reason"; exit 1; }

# Where presetn at the pins meets the capture side's registers, at ss, tt
# and ff on the routed netlist, against the 7 ns window of the interface
# specification (make release-check-presetn-window): the revision's new
# registers at E0 and E2. Every capture register that CFG_VALID feeds (the
# accept cone at E1) must see a fall before E0 ahead of E1, which leaves
# the picker run and fe_gain free for a fall between E0 and E1, as the
# specification states. The fail test asks for a window of 1 ns, which the
# slow corner misses.
PRESETN_WINDOW = DESIGN=$(DESIGN) MACRO_DIR=$(MACRO_DIR) NETLIST=$(BUILD)/final.v MODE_SDC=$(firstword $(MODE_SDCS)) \
    $(LAYOUT) scripts/presetn_window.tcl
PRESETN_CORNERS = slow:$(ROUTED_SPEF).slow.spef typical:$(HANDOFF)/$(DESIGN)_tt_025C_1v80.spef fast:$(ROUTED_SPEF).fast.spef
ACCEPT_CONE = $(or $(ACCEPT_CONE_$(ECO)),u_capture.cfg_valid$$_DFFE_PP0P_)

.PHONY: check-presetn-window check-presetn-window-fails
check-presetn-window: $(BUILD)/final.def $(HANDOFF)/$(DESIGN)_tt_025C_1v80.spef
	@[ -n '$(ECO_WINDOW_FLOPS)' ] || { echo "presetn_window: FAIL, no flops named for $(ECO)"; exit 1; }
	@mkdir -p $(CHECKS)
	@status=0; for entry in $(PRESETN_CORNERS); do \
	    corner=$${entry%%:*}; spef=$${entry#*:}; \
	    CORNER=$$corner SPEF=$$spef WINDOW_NS=7.0 FLOPS='$(ECO_WINDOW_FLOPS)' $(PRESETN_WINDOW) \
	        > $(CHECKS)/presetn_window.$$corner.log 2>&1 || status=1; \
	    grep '^presetn_window' $(CHECKS)/presetn_window.$$corner.log; \
	    CORNER=$$corner SPEF=$$spef WINDOW_NS=12.0 FLOPS_FROM='$(ACCEPT_CONE)' FLOPS_SCOPE='u_capture.*' $(PRESETN_WINDOW) \
	        > $(CHECKS)/presetn_window_accept.$$corner.log 2>&1 || status=1; \
	    grep -E "^presetn_window: ([0-9]+ register|$$corner boundaries|PASS|FAIL)" $(CHECKS)/presetn_window_accept.$$corner.log; \
	done; exit $$status

check-presetn-window-fails: $(BUILD)/final.def
	@mkdir -p $(MUTANTS)
	$(call expect_fail,presetn_window_1ns,env CORNER=slow SPEF=$(ROUTED_SPEF).slow.spef WINDOW_NS=1.0 FLOPS='$(ECO_WINDOW_FLOPS)' $(PRESETN_WINDOW))

# Worst slack into each SRAM's pins and out of its read data, in every mode
# at ss and ff on the routed layout, with the revision's own SRAM views and
# constraints. A negative slack fails the check. With derived views, the
# read paths are timed again at ss with the sibling macro's 100 C figures
# taken as true, as a risk figure that judges nothing. The fail test times
# the layout that the revision starts from with the revision's views, which
# must fail where the revision changes it.
SRAM_SLACK = MACRO_DIR=$(MACRO_DIR) $(LAYOUT) scripts/sram_slack.tcl
SRAM_CORNERS = ss_100C_1v60:slow ff_n40C_1v95:fast

# sram_slack_runs: layout folder, its SPEF prefix, output folder
define sram_slack_runs
	@mkdir -p $(3)
	@rm -f $(3)/*.log
	@for sdc in $(MODE_SDCS); do \
	    mode=$$(basename $$sdc .sdc); \
	    for entry in $(SRAM_CORNERS); do \
	        corner=$${entry%%:*}; \
	        DB=$(1)/final.odb CORNER=$$corner MODE_SDC=$$sdc SPEF=$(2).$${entry#*:}.spef $(SRAM_SLACK) \
	            > $(3)/$$mode.$$corner.log 2>&1 || echo "sram_slack: FAIL $$mode at $$corner" >> $(3)/$$mode.$$corner.log; \
	    done & \
	done; wait
endef

.PHONY: sram-slack sram-slack-fails sram-slack-table
sram-slack: $(BUILD)/final.def $(MACRO_DIR)/views.done
	$(call sram_slack_runs,$(BUILD),$(ROUTED_SPEF),$(CHECKS)/sram_slack)
	@status=0; for log in $(CHECKS)/sram_slack/*.log; do \
	    grep -E '^sram_slack: (FAIL|[a-z_]+ +[a-z]+_)' $$log | cut -c1-150; \
	    grep -q '^sram_slack: done' $$log && ! grep -q 'FAIL' $$log || status=1; \
	done; \
	if [ -n "$(MACRO_CORNER_VIEWS)" ]; then \
	    scale=$$(awk '$$1 == "hot_view" && $$2 == "scale" {print $$3}' $(MACRO_DIR)/factors.txt); \
	    [ -n "$$scale" ] || { echo "sram_slack: FAIL, no hot_view scale in $(MACRO_DIR)/factors.txt"; exit 1; }; \
	    for sdc in $(MODE_SDCS); do \
	        mode=$$(basename $$sdc .sdc); log=$(CHECKS)/sram_slack/hot.$$mode.log; \
	        DB=$(BUILD)/final.odb HOT_SCALE=$$scale CORNER=ss_100C_1v60 MODE_SDC=$$sdc SPEF=$(ROUTED_SPEF).slow.spef $(SRAM_SLACK) > $$log 2>&1; \
	        grep -q '^sram_slack: done' $$log || { echo "sram_slack: FAIL, the 100 C run of $$mode did not finish"; status=1; }; \
	        echo "sram_slack: risk, $$mode at the 100 C figures: $$(grep -c 'failing_reads [1-9]' $$log) of 8 SRAMs with failing reads"; \
	    done; \
	fi; exit $$status

SRAM_FAILS_FROM = $(or $(SRAM_FAILS_FROM_$(ECO)),$(ECO_START))
sram-slack-fails: $(MACRO_DIR)/views.done
	$(call sram_slack_runs,$(SRAM_FAILS_FROM),$(SRAM_FAILS_FROM)/$(ECO_START_SPEF),$(CHECKS)/sram_slack_start)
	@failed=0; for log in $(CHECKS)/sram_slack_start/*.log; do \
	    grep -q '^sram_slack: done' $$log || { echo "sram_slack: FAIL, $$log did not finish"; exit 1; }; \
	    grep -q 'FAIL' $$log && failed=$$((failed + 1)); \
	    grep -E '^sram_slack: FAIL,' $$log; \
	done; \
	[ $$failed -gt 0 ] || { echo "check passed the bad input sram_slack_start"; exit 1; }; \
	echo "fails as expected: sram_slack_start ($(SRAM_FAILS_FROM) with the views of $(ECO), $$failed of 6 runs)"

# The SRAM slack of the layout that the release starts from with its own
# views, the same layout with the release's views (where the release has a
# layout of its own), and the release's
TABLE_ECO ?= $(RELEASE_ECO)
sram-slack-table:
	@python3 scripts/sram_slack_table.py build/checks/$(notdir $(START_$(TABLE_ECO)))/sram_slack \
	    $(if $(LAYOUT_FROM_$(TABLE_ECO)),-,build/checks/$(TABLE_ECO)/sram_slack_start) build/checks/$(TABLE_ECO)/sram_slack

# The constraints of a revision with derived SRAM views must stop a session
# that reads the typical SRAM view at ss
.PHONY: sram-view-check-fails
sram-view-check-fails: $(BUILD)/final.def
	@[ -n "$(MACRO_CORNER_VIEWS)" ] || { echo "sram_views: FAIL, $(ECO) has no derived SRAM views"; exit 1; }
	@mkdir -p $(MUTANTS)
	@tclsh flow/macro_views.tcl $(MUTANTS)/typical_views $(MACRO_MASTERS) > $(MUTANTS)/typical_views.log 2>&1 \
	    || { echo "sram_typical_at_ss: typical views not written"; tail -3 $(MUTANTS)/typical_views.log; exit 1; }
	@if CORNER=ss_100C_1v60 MODE_SDC=$(firstword $(MODE_SDCS)) SPEF=$(ROUTED_SPEF).slow.spef \
	    DB=$(BUILD)/final.odb MACRO_DIR=$(MUTANTS)/typical_views $(LAYOUT) scripts/sram_slack.tcl > $(MUTANTS)/sram_typical_at_ss.log 2>&1; then \
	    echo "check passed the bad input sram_typical_at_ss"; exit 1; fi
	@grep -q "memories: SRAM view .*_TT_1p8V_25C_lib read with the cells at 'ss_100C_1v60'" $(MUTANTS)/sram_typical_at_ss.log \
	    || { echo "sram_typical_at_ss failed for another reason"; tail -3 $(MUTANTS)/sram_typical_at_ss.log; exit 1; }
	@echo "fails as expected: sram_typical_at_ss (typical SRAM view read at ss)"

# The candidate metal3v: release 1.3's layout, shown to be 1.3's file for
# file, timed with the characterized SRAM views beside 1.3's own, and the
# table of both. Its SRAM slack check
# fails where a read path misses, which the table shows; the target fails
# only if a run does not finish or the table cannot be made.
.PHONY: candidate-sram
candidate-sram: metal3v
	@$(MAKE) --no-print-directory ECO=metal3v layout-same layout-same-fails mask-diff mask-diff-fails
	@$(MAKE) --no-print-directory ECO=metal3 sram-slack > /dev/null 2>&1 || true
	@$(MAKE) --no-print-directory ECO=metal3v sram-slack > build/checks/metal3v_sram_slack.log 2>&1 || true
	@grep -E '^sram_slack: (FAIL|risk)' build/checks/metal3v_sram_slack.log || true
	@$(MAKE) --no-print-directory sram-slack-table TABLE_ECO=metal3v
