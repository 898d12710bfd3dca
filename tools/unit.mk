# Unit testbenches in the four-state simulator, with the kit's cell models
UNIT = $(BUILD)/unit
UNIT_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
UNIT_DIR = $(if $(ECO),$(BUILD)/src/tb/unit,tb/unit)
UNIT_RTL = $(if $(ECO),$(BUILD)/src/rtl,rtl)
UNIT_BENCHES = $(sort $(patsubst $(UNIT_DIR)/%_tb.sv,%,$(wildcard $(UNIT_DIR)/*_tb.sv)))
UNIT_TIMEOUT = 120

# Runs beyond each testbench's own, as name=testbench:parameter
UNIT_VARIANTS = picker_fingers6=picker:FINGERS=6 picker_fingers10=picker:FINGERS=10

# Verdict lines of the testbenches and the simulator's own error lines
UNIT_PASS = ^(BENCH |CLOCKS TB )?PASS( |$$)
UNIT_FAIL = ^((BENCH |CLOCKS TB )?FAIL|ERROR|FATAL)|: error:

# unit_files: file list
define unit_files
[ -f $(UNIT_KIT)/primitives.v ] && [ -f $(UNIT_KIT)/sky130_fd_sc_hd.v ] \
    || { echo "FAIL unit: no cell models under $(UNIT_KIT)"; exit 1; }; \
{ echo -DFUNCTIONAL; echo -DUNIT_DELAY=; \
  echo $(UNIT_KIT)/primitives.v; echo $(UNIT_KIT)/sky130_fd_sc_hd.v; \
  ls tb/models/*.sv && \
  python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["files"]))'; \
} > $(1) || { echo "FAIL unit: file list not written"; exit 1; }
endef

# unit_sim: file list, testbench, log, more arguments; sets status
define unit_sim
$(PIN) timeout $(UNIT_TIMEOUT) poppy sim -f $(1) $(UNIT_DIR)/$(2)_tb.sv --top $(2)_tb --seed 1 --threads $(THREADS) \
    +vec=$(UNIT)/vectors +vectors=$(UNIT)/vectors/picker $(4) > $(3) 2>&1; status=$$?
endef

# unit_reason: log; sets reason to why the run failed, or to nothing when it passed
define unit_reason
reason=""; \
if [ $$status -eq 124 ]; then reason="time-out after $(UNIT_TIMEOUT) s"; \
elif grep -qE '$(UNIT_FAIL)' $(1); then reason=$$(grep -E '$(UNIT_FAIL)' $(1) | tail -1); \
elif [ $$status -ne 0 ]; then reason="exit status $$status"; \
elif ! grep -qE '$(UNIT_PASS)' $(1); then reason="no pass line"; fi
endef

.PHONY: unit unit-fails

unit:
	@rm -rf $(UNIT)/runs $(UNIT)/vectors
	@mkdir -p $(UNIT)/runs
	@$(call unit_files,$(UNIT)/files.f)
	@$(PIN) python3 $(UNIT_DIR)/rake_vectors.py $(UNIT)/vectors > $(UNIT)/vectors.log 2>&1 \
	    || { tail -5 $(UNIT)/vectors.log; echo "FAIL unit: vectors not written"; exit 1; }
	@passed=0; failed=0; \
	for run in $(UNIT_BENCHES) $(UNIT_VARIANTS); do \
	    name=$${run%%=*}; bench=$${run#*=}; bench=$${bench%%:*}; \
	    case $$run in *:*) parameter="-G $${run##*:}" ;; *) parameter="" ;; esac; \
	    log=$(UNIT)/runs/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(call unit_sim,$(UNIT)/files.f,$${bench},$$log,$$parameter); \
	    seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	    $(call unit_reason,$$log); \
	    if [ -z "$$reason" ]; then \
	        passed=$$((passed + 1)); echo "pass $$name ($$seconds s)"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$name ($$seconds s): $$reason, see $$log"; \
	    fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Doctored copies of the glitch-free mux. The clock testbench must fail on each, and its log
# must hold the reason given here.
UNIT_FAULTS = latch_high latch_open no_handshake no_clear no_reset_clear

# Enable latches open while their clock is high
unit_edit_latch_high = s/sky130_fd_sc_hd__dlxtn_1 /sky130_fd_sc_hd__dlxtp_1 /; s/\.GATE_N(/.GATE(/
unit_reason_latch_high = core_clk is unknown

# Enable latches always open
unit_edit_latch_open = s/\.GATE_N(clk[01])/.GATE_N(1'b0)/
unit_reason_latch_open = not a whole input phase

# Each side's synchronizer loaded without waiting for the other side's enable to fall
unit_edit_no_handshake = s/assign release\([01]\) = ~enable[01]\( \& ~select\| | waited1\)*;/assign release\1 = 1'b1;/
unit_reason_no_handshake = not a whole input phase

# Deselected side no longer cleared
unit_edit_no_clear = s/assign clear\([01]\)_n = rst\([01]\)_n & ~*select;/assign clear\1_n = rst\2_n;/
unit_reason_no_clear = not complete after

# Reset no longer clears either side
unit_edit_no_reset_clear = s/assign clear\([01]\)_n = rst[01]_n & /assign clear\1_n = /; s/assign clear\([01]\)_n = rst[01]_n;/assign clear\1_n = 1'b1;/
unit_reason_no_reset_clear = expected to rest low

# unit_fault: fault name
define unit_fault
( dir=$(UNIT)/fails/$(1); mkdir -p $$dir; \
  sed -e "$(unit_edit_$(1))" $(UNIT_RTL)/stikine_clock_mux.sv > $$dir/stikine_clock_mux.sv || exit 1; \
  if cmp -s $(UNIT_RTL)/stikine_clock_mux.sv $$dir/stikine_clock_mux.sv; then echo "FAIL $(1): the edit changed nothing"; exit 1; fi; \
  sed "s#^$(UNIT_RTL)/stikine_clock_mux.sv\$$#$$dir/stikine_clock_mux.sv#" $(UNIT)/fails/files.f > $$dir/files.f; \
  grep -qx "$$dir/stikine_clock_mux.sv" $$dir/files.f || { echo "FAIL $(1): the mux is not in the file list"; exit 1; }; \
  $(call unit_sim,$$dir/files.f,clocks,$$dir/clocks.log); \
  $(call unit_reason,$$dir/clocks.log); \
  if [ -z "$$reason" ]; then echo "FAIL $(1): the clock testbench passed the doctored mux"; exit 1; fi; \
  hits=$$(grep -c '$(unit_reason_$(1))' $$dir/clocks.log); \
  if [ $$hits -eq 0 ]; then echo "FAIL $(1): failed for another reason ($$reason), see $$dir/clocks.log"; exit 1; fi; \
  echo "fails as expected: $(1), $$hits lines with '$(unit_reason_$(1))'" )
endef

# Faults planted in a release's own modules: one unified diff each under tests/unit_faults/RELEASE,
# whose '# bench:' line names the testbench that must fail and '# expect:' the message (an
# extended regular expression) that its log must hold. A release also plants those of the
# releases whose modules it keeps (UNIT_FAULTS_FROM_RELEASE in eco/eco.mk).
UNIT_RTL_FAULTS = $(if $(ECO),$(sort $(wildcard $(foreach from,$(UNIT_FAULTS_FROM_$(ECO)) $(ECO),tests/unit_faults/$(from)/*.diff))))

# unit_rtl_fault: fault file
define unit_rtl_fault
( name=$$(basename $(1) .diff); dir=$(UNIT)/fails/$$name; rm -rf $$dir; mkdir -p $$dir/rtl; \
  bench=$$(sed -n 's/^# bench: //p' $(1)); expect=$$(sed -n 's/^# expect: //p' $(1)); \
  [ -n "$$bench" ] && [ -n "$$expect" ] || { echo "FAIL $$name: no bench or expect line"; exit 1; }; \
  files=$$(sed -n 's#^+++ b/rtl/##p' $(1)); \
  [ -n "$$files" ] || { echo "FAIL $$name: the diff changes no file under rtl/"; exit 1; }; \
  for f in $$files; do cp $(UNIT_RTL)/$$f $$dir/rtl/$$f || exit 1; done; \
  ( cd $$dir && patch -p1 -s --no-backup-if-mismatch < $(abspath $(1)) ) || { echo "FAIL $$name: the fault does not apply"; exit 1; }; \
  cp $(UNIT)/fails/files.f $$dir/files.f; \
  for f in $$files; do \
      sed -i "s#^$(UNIT_RTL)/$$f\$$#$$dir/rtl/$$f#" $$dir/files.f; \
      grep -qx "$$dir/rtl/$$f" $$dir/files.f || { echo "FAIL $$name: $$f is not in the file list"; exit 1; }; \
  done; \
  $(call unit_sim,$$dir/files.f,$${bench},$$dir/$${bench}.log); \
  $(call unit_reason,$$dir/$${bench}.log); \
  if [ -z "$$reason" ]; then echo "FAIL $$name: the $$bench testbench passed the fault"; exit 1; fi; \
  hits=$$(grep -cE "$$expect" $$dir/$${bench}.log); \
  if [ $$hits -eq 0 ]; then echo "FAIL $$name: failed for another reason ($$reason), see $$dir/$${bench}.log"; exit 1; fi; \
  echo "fails as expected: $$name, $$hits lines with '$$expect'" )
endef

unit-fails:
	@rm -rf $(UNIT)/fails
	@mkdir -p $(UNIT)/fails
	@$(call unit_files,$(UNIT)/fails/files.f)
	@status=0; $(foreach fault,$(UNIT_FAULTS),$(call unit_fault,$(fault)) || status=1;) \
	$(foreach fault,$(UNIT_RTL_FAULTS),$(call unit_rtl_fault,$(fault)) || status=1;) exit $$status
