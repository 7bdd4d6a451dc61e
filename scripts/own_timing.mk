# Flat timing, hierarchy skew and clock-trunk layers

OWN_TIMING_BUILD ?= $(BUILD)/owntiming
OWN_SLICE_DATABASE ?= $(BUILD)/tbin_slice/6_eco.odb
OWN_TOP_DATABASE ?= $(BUILD)/tbin_top/final.odb
OWN_PARASITICS ?= extracted
OWN_CPUS ?= 1
OWN_PIN := taskset -c $(OWN_CPUS)
OWN_OPENROAD = $(OWN_PIN) openroad -threads 1 -no_init -no_splash -exit
OWN_STA = $(OWN_PIN) sta -threads 1 -no_init -no_splash -exit
OWN_INPUTS := $(OWN_TIMING_BUILD)/$(OWN_PARASITICS)
OWN_SPEF := $(if $(filter placement,$(OWN_PARASITICS)),placement.spef,spef)

# Netlists and parasitics of both levels
# OWN_PARASITICS=placement estimates parasitics from placement for development runs. Sign-off uses the default,
# extraction from the routed databases, which fails on a database that is not fully routed.
own_level = mkdir -p $(OWN_INPUTS)/logs && \
  DATABASE=$(1) OUTPUT=$(OWN_INPUTS)/$(2) PARASITICS=$(OWN_PARASITICS) CLOCK_LAYER=$(3) \
  $(OWN_OPENROAD) scripts/hierarchy_parasitics.tcl > $(OWN_INPUTS)/logs/$(2).log 2>&1 || \
  { tail -5 $(OWN_INPUTS)/logs/$(2).log; exit 1; }; grep "^hierarchy_parasitics:" $(OWN_INPUTS)/logs/$(2).log

$(OWN_INPUTS)/tbin_slice.$(OWN_SPEF): $(OWN_SLICE_DATABASE) scripts/hierarchy_parasitics.tcl
	$(call own_level,$(OWN_SLICE_DATABASE),tbin_slice,M5)

$(OWN_INPUTS)/tbin_top.$(OWN_SPEF): $(OWN_TOP_DATABASE) scripts/hierarchy_parasitics.tcl
	$(call own_level,$(OWN_TOP_DATABASE),tbin_top,M6)

own-hierarchy-inputs: $(OWN_INPUTS)/tbin_slice.$(OWN_SPEF) $(OWN_INPUTS)/tbin_top.$(OWN_SPEF)

# One sta session for each mode and corner
# Every session runs, so the log holds each figure, and the target fails afterwards if any session failed.
own_sessions = status=0; for session in $(2); do \
    mode=$${session%%:*}; corner=$${session\#\#*:}; log=$(OWN_INPUTS)/logs/$(1)_$${mode}_$${corner}.log; \
    echo "$(1): mode $$mode, corner $$corner, log $$log"; \
    env NETLISTS=$(OWN_INPUTS) PARASITICS=$(OWN_PARASITICS) MODE=$$mode CORNER=$$corner \
      $(OWN_STA) scripts/$(1).tcl > $$log 2>&1 || status=1; \
    grep -E "^($(1)|hierarchy_design): |^FIGURE" $$log; \
  done; exit $$status

flat-timing: own-hierarchy-inputs
	@$(call own_sessions,flat_timing,func:slow func:fast shift:slow shift:fast)

hierarchy-skew: own-hierarchy-inputs
	@$(call own_sessions,hierarchy_skew,func:slow func:fast)

# Trunk layers on both final databases
clock-trunk-layers:
	@mkdir -p $(OWN_TIMING_BUILD)/logs
	@status=0; \
	DATABASE=$(OWN_SLICE_DATABASE) LOWEST_LAYER=M5 CLOCK_PORTS=gpu_clk \
	  $(OWN_OPENROAD) scripts/clock_trunk_layers.tcl > $(OWN_TIMING_BUILD)/logs/clock_trunk_layers_slice.log 2>&1 || status=1; \
	grep -E "^clock_trunk_layers|^FIGURE" $(OWN_TIMING_BUILD)/logs/clock_trunk_layers_slice.log; \
	DATABASE=$(OWN_TOP_DATABASE) LOWEST_LAYER=M6 CLOCK_PORTS="gpu_clk fab_clk pclk" \
	  $(OWN_OPENROAD) scripts/clock_trunk_layers.tcl > $(OWN_TIMING_BUILD)/logs/clock_trunk_layers_top.log 2>&1 || status=1; \
	grep -E "^clock_trunk_layers|^FIGURE" $(OWN_TIMING_BUILD)/logs/clock_trunk_layers_top.log; \
	exit $$status

.PHONY: own-hierarchy-inputs flat-timing hierarchy-skew clock-trunk-layers

# Each script on a bad input
# The timing and skew cases run on placement estimates, because a damaged database has unrouted nets. Each case
# passes only when its script fails for the damage made: a setup miss, the latest clock in the delayed slice, and
# a trunk segment on M3. The reset-path case leaves the clear arcs off, and the scan_en case holds scan_en at 1 in
# shift.
OWN_TESTS := $(OWN_TIMING_BUILD)/tests
OWN_TEST_SLICE_DATABASE ?= $(OWN_SLICE_DATABASE)
own_fails = if $(1) > $(2) 2>&1; then echo "own-timing-tests: FAIL, $(3) passed its bad input"; exit 1; fi; \
  grep -E "FAIL|^FIGURE" $(2); grep -qE "$(4)" $(2) || { echo "own-timing-tests: FAIL, $(3) did not fail for the damage"; exit 1; }

own-timing-test-flat:
	@mkdir -p $(OWN_TESTS)
	@echo "own-timing-tests: flat timing with gpu_clk at 1000 ps"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-hierarchy-inputs OWN_PARASITICS=placement
	@OUTPUT=$(OWN_TESTS)/tbin_top_func_fast_clock.sdc tclsh tests/cases/own_timing/fast_clock_sdc.tcl
	@$(call own_fails,env NETLISTS=$(OWN_TIMING_BUILD)/placement PARASITICS=placement MODE=func CORNER=slow \
	  SDC_FILES="$(OWN_TESTS)/tbin_top_func_fast_clock.sdc flow/sdc/tbin_top_scan.sdc" $(OWN_STA) scripts/flat_timing.tcl,\
	  $(OWN_TESTS)/fast_clock.log,flat_timing,FAIL. setup missed at slow)

own-timing-test-reset-arcs:
	@mkdir -p $(OWN_TESTS)
	@echo "own-timing-tests: flat timing with the asynchronous clear arcs left off"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-hierarchy-inputs OWN_PARASITICS=placement
	@$(call own_fails,env NETLISTS=$(OWN_TIMING_BUILD)/placement PARASITICS=placement MODE=func CORNER=slow \
	  PRESET_CLR_ARCS=0 $(OWN_STA) scripts/flat_timing.tcl,\
	  $(OWN_TESTS)/reset_arcs_off.log,flat_timing,FAIL. no path from gpu_rst_n to intake_ready is timed)

own-timing-test-scan-en:
	@mkdir -p $(OWN_TESTS)
	@echo "own-timing-tests: flat timing in shift with scan_en held at 1"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-hierarchy-inputs OWN_PARASITICS=placement
	@OUTPUT=$(OWN_TESTS)/tbin_top_shift_scan_en_held.sdc tclsh tests/cases/own_timing/scan_en_held_sdc.tcl
	@$(call own_fails,env NETLISTS=$(OWN_TIMING_BUILD)/placement PARASITICS=placement MODE=shift CORNER=slow \
	  SDC_FILES="$(OWN_TESTS)/tbin_top_shift_scan_en_held.sdc flow/sdc/tbin_top_scan.sdc" $(OWN_STA) scripts/flat_timing.tcl,\
	  $(OWN_TESTS)/scan_en_held.log,flat_timing,FAIL. [0-9]+ of [0-9]+ scan-enable pins have no timed check)

own-timing-test-skew:
	@mkdir -p $(OWN_TESTS)/inputs
	@echo "own-timing-tests: hierarchy skew with six delay cells ahead of one slice"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-hierarchy-inputs OWN_PARASITICS=placement
	@DATABASE=$(OWN_TOP_DATABASE) OUTPUT=$(OWN_TESTS)/top_slice_clock_delay.odb $(OWN_OPENROAD) \
	  tests/cases/own_timing/slice_clock_delay.tcl > $(OWN_TESTS)/slice_clock_delay.make.log 2>&1
	@cp $(OWN_TIMING_BUILD)/placement/tbin_slice.v $(OWN_TIMING_BUILD)/placement/tbin_slice.placement.spef $(OWN_TESTS)/inputs/
	@DATABASE=$(OWN_TESTS)/top_slice_clock_delay.odb OUTPUT=$(OWN_TESTS)/inputs/tbin_top PARASITICS=placement \
	  CLOCK_LAYER=M6 $(OWN_OPENROAD) scripts/hierarchy_parasitics.tcl > $(OWN_TESTS)/slice_clock_delay.inputs.log 2>&1
	@$(call own_fails,env NETLISTS=$(OWN_TESTS)/inputs PARASITICS=placement MODE=func CORNER=slow \
	  $(OWN_STA) scripts/hierarchy_skew.tcl,$(OWN_TESTS)/slice_clock_delay.log,hierarchy_skew,^latest .* at g_slice\[3\])

own-timing-test-layers:
	@mkdir -p $(OWN_TESTS)
	@echo "own-timing-tests: clock-trunk layers with a trunk run on M3"
	@DATABASE=$(OWN_TEST_SLICE_DATABASE) OUTPUT=$(OWN_TESTS)/slice_trunk_on_m3.odb $(OWN_OPENROAD) \
	  tests/cases/own_timing/trunk_on_m3.tcl > $(OWN_TESTS)/trunk_on_m3.make.log 2>&1
	@grep "^trunk_on_m3:" $(OWN_TESTS)/trunk_on_m3.make.log
	@net=$$(sed -n 's/^trunk_on_m3: [0-9.]* um of \(.*\) laid on M3.*/\1/p' $(OWN_TESTS)/trunk_on_m3.make.log); \
	length=$$(sed -n 's/^trunk_on_m3: \([0-9.]*\) um of .*/\1/p' $(OWN_TESTS)/trunk_on_m3.make.log); \
	$(call own_fails,env DATABASE=$(OWN_TESTS)/slice_trunk_on_m3.odb LOWEST_LAYER=M5 CLOCK_PORTS=gpu_clk \
	  $(OWN_OPENROAD) scripts/clock_trunk_layers.tcl,$(OWN_TESTS)/trunk_on_m3.log,clock_trunk_layers,M3 +$$length )

own-timing-tests: own-timing-test-flat own-timing-test-reset-arcs own-timing-test-scan-en own-timing-test-skew \
  own-timing-test-layers
	@echo "own-timing-tests: PASS, every script failed its bad input"

.PHONY: own-timing-tests own-timing-test-flat own-timing-test-reset-arcs own-timing-test-scan-en own-timing-test-skew \
  own-timing-test-layers
