# Scan shift and four-state reset simulations, and the top grid's drop

SHELL := /bin/bash
BUILD ?= build
SIMS_BUILD := $(BUILD)/sims
SIMS_CPUS ?= 0
SIMS_PIN := taskset -c $(SIMS_CPUS)

# Databases
# The slice's ECO stage writes 6_eco.odb and the top's writes final.odb. Each chain list is the one that the
# scan script wrote beside the database.
SHIFT_SLICE_DATABASE ?= $(BUILD)/tbin_slice/6_eco.odb
SHIFT_SLICE_CHAINS ?= $(dir $(SHIFT_SLICE_DATABASE))scan_chains.txt
SHIFT_TOP_DATABASE ?= $(BUILD)/tbin_top/final.odb
SHIFT_TOP_CHAINS ?= $(dir $(SHIFT_TOP_DATABASE))scan_chains.txt
# Set to the slice database to simulate the top with eight slice netlists in place of their stand-ins
SHIFT_TOP_SLICE_DATABASE ?=

# Shift a pattern through every chain
shift-sim-slice:
	$(SIMS_PIN) python3 scripts/scan_shift.py --level tbin_slice --database $(SHIFT_SLICE_DATABASE) \
	  --chains $(SHIFT_SLICE_CHAINS) --work $(SIMS_BUILD)/shift-slice

shift-sim-top:
	$(SIMS_PIN) python3 scripts/scan_shift.py --level tbin_top --database $(SHIFT_TOP_DATABASE) \
	  --chains $(SHIFT_TOP_CHAINS) --slice-chains $(SHIFT_SLICE_CHAINS) \
	  $(if $(SHIFT_TOP_SLICE_DATABASE),--slice-database $(SHIFT_TOP_SLICE_DATABASE)) --work $(SIMS_BUILD)/shift-top

# Check the control outputs after each reset
fourstate:
	@status=0; \
	$(SIMS_PIN) python3 scripts/fourstate.py --level tbin_top --work $(SIMS_BUILD)/fourstate-top || status=1; \
	$(SIMS_PIN) python3 scripts/fourstate.py --level tbin_slice --work $(SIMS_BUILD)/fourstate-slice || status=1; \
	exit $$status

# Run both scripts on bad inputs
# Each case must fail for its own fault, so a crash or a compile error does not count as a detection.
SIMS_TESTS := $(SIMS_BUILD)/tests
SIMS_CHECK_OPENROAD := $(SIMS_PIN) openroad -threads 1 -no_init -no_splash -exit

own-sim-tests:
	@mkdir -p $(SIMS_TESTS)
	@echo "own-sim-tests: slice chain 5 with one scan input open"
	DATABASE=$(SHIFT_SLICE_DATABASE) CHAINS=$(SHIFT_SLICE_CHAINS) OUTPUT=$(SIMS_TESTS)/broken_chain.odb \
	  $(SIMS_CHECK_OPENROAD) tests/cases/scan_shift/broken_chain.tcl
	@$(SIMS_PIN) python3 scripts/scan_shift.py --level tbin_slice --database $(SIMS_TESTS)/broken_chain.odb \
	  --chains $(SHIFT_SLICE_CHAINS) --work $(SIMS_TESTS)/shift-slice 2>&1 | tee $(SIMS_TESTS)/broken_chain.log; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then \
	  echo "own-sim-tests: FAIL, the shift simulation passed a broken slice chain"; exit 1; fi
	@grep -q "chain 5 (tbin_slice chain 5, gpu_clk): FAIL" $(SIMS_TESTS)/broken_chain.log || \
	  { echo "own-sim-tests: FAIL, the shift simulation stopped without judging the broken chain"; exit 1; }
	@echo "own-sim-tests: caught, the broken chain fails"
	@echo "own-sim-tests: top with scan_in[7] of slice 2 open"
	DATABASE=$(SHIFT_TOP_DATABASE) OUTPUT=$(SIMS_TESTS)/broken_slice_input.odb \
	  $(SIMS_CHECK_OPENROAD) tests/cases/scan_shift/broken_slice_input.tcl
	@$(SIMS_PIN) python3 scripts/scan_shift.py --level tbin_top --database $(SIMS_TESTS)/broken_slice_input.odb \
	  --chains $(SHIFT_TOP_CHAINS) --slice-chains $(SHIFT_SLICE_CHAINS) --work $(SIMS_TESTS)/shift-top 2>&1 | \
	  tee $(SIMS_TESTS)/broken_slice_input.log; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then \
	  echo "own-sim-tests: FAIL, the shift simulation passed a broken top chain"; exit 1; fi
	@grep -q "chain 47 (slice 2 chain 7, gpu_clk): FAIL" $(SIMS_TESTS)/broken_slice_input.log || \
	  { echo "own-sim-tests: FAIL, the shift simulation stopped without judging the broken chain"; exit 1; }
	@echo "own-sim-tests: caught, the broken chain fails"
	@echo "own-sim-tests: top whose list output register has no reset"
	@$(SIMS_PIN) python3 scripts/fourstate.py --level tbin_top --sequence together --work $(SIMS_TESTS)/fourstate-top \
	  --patch tests/cases/fourstate/list_output_without_reset.patch 2>&1 | tee $(SIMS_TESTS)/fourstate-top.log; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then \
	  echo "own-sim-tests: FAIL, the four-state simulation passed a list_valid without reset"; exit 1; fi
	@grep -q "list_valid x" $(SIMS_TESTS)/fourstate-top.log || \
	  { echo "own-sim-tests: FAIL, the four-state simulation stopped without seeing list_valid unknown"; exit 1; }
	@echo "own-sim-tests: caught, list_valid is unknown after reset"
	@echo "own-sim-tests: slice whose list credit count has no reset"
	@$(SIMS_PIN) python3 scripts/fourstate.py --level tbin_slice --work $(SIMS_TESTS)/fourstate-slice \
	  --patch tests/cases/fourstate/list_credits_without_reset.patch 2>&1 | tee $(SIMS_TESTS)/fourstate-slice.log; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then \
	  echo "own-sim-tests: FAIL, the four-state simulation passed list credits without reset"; exit 1; fi
	@grep -q "list_valid x" $(SIMS_TESTS)/fourstate-slice.log || \
	  { echo "own-sim-tests: FAIL, the four-state simulation stopped without seeing list_valid unknown"; exit 1; }
	@echo "own-sim-tests: caught, list_valid is unknown after reset"
	@echo "own-sim-tests: PASS, both scripts failed every bad input"

# Top grid drop with each slice's current drawn along its supply pins
# Sign-off's ir check draws a whole slice's current at the middle of its pins, so its figure carries the slice's
# own M6 pins as well. This measures the top's share alone, fed at the bumps with sign-off's power figures.
TOP_GRID_BUILD := $(BUILD)/top_grid_drop
TOP_GRID_CPUS ?= 0
TOP_GRID_DATABASE ?= $(BUILD)/tbin_top/final.odb
TOP_GRID_POWER ?= $(BUILD)/signoff/tbin_top/power/instances.tsv
TOP_GRID_SLICE_REPORT ?= $(BUILD)/signoff/tbin_slice/report.json
TOP_GRID_RUN = BUMPS=signoff/tbin_top_bumps.toml LIMITS=signoff/tbin_top.limits.toml POWER=$(TOP_GRID_POWER) \
  SLICE_REPORT=$(TOP_GRID_SLICE_REPORT) taskset -c $(TOP_GRID_CPUS) openroad -threads 1 -no_init -no_splash -exit

top-grid-drop:
	@mkdir -p $(TOP_GRID_BUILD)
	DATABASE=$(TOP_GRID_DATABASE) WORK=$(TOP_GRID_BUILD)/final $(TOP_GRID_RUN) scripts/top_grid_drop.tcl 2>&1 | \
	  tee $(TOP_GRID_BUILD)/top_grid_drop.log; exit $${PIPESTATUS[0]}

# Run it on a grid without M8 straps over slice 2
# The intact grid already misses the limit, so each rail must also be worst on the damaged slice.
top-grid-drop-test:
	@mkdir -p $(TOP_GRID_BUILD)/tests
	DATABASE=$(TOP_GRID_DATABASE) OUTPUT=$(TOP_GRID_BUILD)/tests/missing_m8.odb \
	  taskset -c $(TOP_GRID_CPUS) openroad -threads 1 -no_init -no_splash -exit tests/cases/top_grid_drop/missing_m8.tcl
	@DATABASE=$(TOP_GRID_BUILD)/tests/missing_m8.odb WORK=$(TOP_GRID_BUILD)/tests/missing_m8 $(TOP_GRID_RUN) \
	  scripts/top_grid_drop.tcl > $(TOP_GRID_BUILD)/tests/missing_m8.log 2>&1; \
	status=$$?; grep -E "FIGURE|FAIL|PASS" $(TOP_GRID_BUILD)/tests/missing_m8.log; \
	if [ $$status -eq 0 ]; then echo "top-grid-drop-test: FAIL, the script passed a grid without M8 over slice 2"; exit 1; fi
	@grep -qE "top_grid_drop: (VDD|VSS) FAIL, .* over the top's" $(TOP_GRID_BUILD)/tests/missing_m8.log || \
	  { echo "top-grid-drop-test: FAIL, the script stopped without judging the drop"; exit 1; }
	@for rail in VDD VSS; do \
	  grep -qE "top_grid_drop: $$rail worst on the slice pins, .* g_slice\[2\]" $(TOP_GRID_BUILD)/tests/missing_m8.log || \
	    { echo "top-grid-drop-test: FAIL, the worst $$rail node is not on slice 2"; exit 1; }; \
	done
	@echo "top-grid-drop-test: caught, both rails are worst on slice 2 without its M8"

.PHONY: shift-sim-slice shift-sim-top fourstate own-sim-tests top-grid-drop top-grid-drop-test
