# Transparency binner build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
# Passes of the clock trunk route at both levels: the whole trunk, then its stray nets again
TRUNK_PASSES ?= 3

include tb/tb.mk
include model/model.mk
include flow/slice/slice.mk
include flow/top/top.mk
include scripts/own_checks.mk
include scripts/own_timing.mk
include flow/handoff/handoff.mk

help:
	@echo "make bench      run the testbenches"
	@echo "make model      run the Murphi models"
	@echo "make slice      build tbin_slice to GDS and write its views"
	@echo "make slice-ci   build tbin_slice through placement and check it"
	@echo "make slice-early  judge the placed slice's constraints with signoff --early"
	@echo "make slice-views  write the slice's LEF and Liberty views (SLICE_VIEW_SOURCE=4_place.odb before routing)"
	@echo "make top        build tbin_top to GDS"
	@echo "make signoff    rebuild every level and run sign-off"
	@echo "make handoff    write both levels' hand-off views and manifest from the final databases (HANDOFF_OUT, HANDOFF_RUN)"
	@echo "make handoff-tests  show the hand-off view check failing on damaged views"
	@echo "make pin-order  write doc/pins from the final databases; pin-order-check holds the databases to them"
	@echo "make pin-order-tests  show pin-order-check failing on a moved pin; pin-order-fabric compares the fabric edges"
	@echo "make pictures  draw the layout pictures of both levels into runs/pictures (PICTURE_TOP_NAME, PICTURE_SLICE_NAME)"

.PHONY: help

# Continuous integration
CI_OUT := $(BUILD)/ci

# The function checks of each level and the slice flow share no files, so they run side by side.
# Each part prints its own time, and the whole run its total.
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
ci_part = start=$$(date +%s); $(2); status=$$?; echo "ci: $(1) took $$(( $$(date +%s) - start )) s"; exit $$status

ci:
	@$(call ci_part,the whole run,$(MAKE) -j3 --output-sync=target ci-slice-function ci-top-function ci-flow)

ci-slice-function:
	@echo "ci: function checks of tbin_slice"
	@$(call ci_part,function checks of tbin_slice,signoff run signoff/tbin_slice.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/slice-function)

ci-top-function:
	@echo "ci: function checks of tbin_top"
	@$(call ci_part,function checks of tbin_top,signoff run signoff/tbin_top.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/top-function)

ci-flow:
	@echo "ci: tbin_slice through global placement"
	@$(call ci_part,tbin_slice through global placement,$(MAKE) slice-ci)
	@echo "ci: floorplan and scan targets"
	@$(call ci_part,floorplan and scan targets,$(MAKE) slice-floorplan-targets slice-floorplan-tests)
	@echo "ci: early sign-off of both levels"
	@$(call ci_part,early sign-off of both levels,$(MAKE) ci-early)

ci-early: slice-place top-synth
	signoff run signoff/tbin_slice.toml --early $(BUILD)/tbin_slice/4_place.odb --out $(CI_OUT)/slice-early
	signoff run signoff/tbin_top.toml --early $(BUILD)/tbin_top/synth.v --out $(CI_OUT)/top-early

.PHONY: ci ci-slice-function ci-top-function ci-flow ci-early

# Whole rebuild and sign-off of every level
SIGNOFF_OUT := $(BUILD)/signoff

# The top's synthesis needs only the slice's ports, so it runs beside the slice's layout, and the slice's
# sign-off runs beside the top's layout. Each level's own build runs one stage at a time (-j1), since its
# views are not make prerequisites of its stages. Once the top is built, its sign-off, the project's own checks
# in three groups and the hand-off views run side by side, each group on a core of its own, and every group
# runs to its end (-k). A group's sub-makes run one target at a time (-j1), so that its checks do not share its
# core or race on inputs that two of them write. The netlists and parasitics that the flat timing and skew checks share are written
# first, so that no two groups write them.
# A failed sign-off of the slice stops none of the later groups, and the target fails at its end.
signoff:
	$(MAKE) -j2 -k signoff-slice-build top-synth
	status=0; \
	$(MAKE) -j2 -k signoff-slice-checks signoff-top-build || status=1; \
	$(MAKE) OWN_CPUS=13 own-hierarchy-inputs || status=1; \
	$(MAKE) -j5 -k signoff-top-checks signoff-own-function signoff-own-flat signoff-own-rules signoff-handoff || status=1; \
	exit $$status

signoff-top-checks:
	signoff run signoff/tbin_top.toml --out $(SIGNOFF_OUT)/tbin_top

signoff-own-function:
	@echo "signoff: the project's own function and netlist checks"
	$(MAKE) -j1 top-ci
	$(MAKE) -j1 SIMS_CPUS=12 FABRIC_CPUS=12 shift-sim-slice shift-sim-top fourstate own-sim-tests fabric-stages \
	  fabric-stages-test

signoff-own-flat:
	@echo "signoff: the project's flat timing"
	$(MAKE) -j1 -k OWN_CPUS=13 flat-timing

signoff-own-rules:
	@echo "signoff: the project's skew, trunk-layer and rule checks"
	$(MAKE) -j1 -k OWN_CPUS=14 hierarchy-skew clock-trunk-layers own-timing-tests final-rules top-rule-tests

signoff-handoff:
	@echo "signoff: the hand-off views"
	$(MAKE) -j1 HANDOFF_CPUS=11 handoff handoff-tests

# Rule reports on the final databases: padding and the SLVT share at both levels and the reserved M7 tracks at the
# top (the clock-trunk layers are in own_timing.mk). Every report runs, and the target fails if any failed.
final-rules:
	@status=0; \
	for entry in top_padding:$(BUILD)/tbin_slice/6_eco.odb top_padding:$(BUILD)/tbin_top/final.odb \
	    top_reserved_tracks:$(BUILD)/tbin_top/final.odb slvt_share:$(BUILD)/tbin_slice/6_eco.odb \
	    slvt_share:$(BUILD)/tbin_top/final.odb; do \
	  script=$${entry%%:*}; database=$${entry#*:}; \
	  echo "final-rules: $$script on $$database"; \
	  DATABASE=$$database openroad -no_init -no_splash -exit scripts/$$script.tcl > $$database.$$script.log 2>&1 || status=1; \
	  grep -E "FIGURE|: PASS|: FAIL|Error" $$database.$$script.log; \
	done; exit $$status

signoff-slice-build:
	$(MAKE) -j1 slice

signoff-slice-checks:
	signoff run signoff/tbin_slice.toml --out $(SIGNOFF_OUT)/tbin_slice
	$(MAKE) -j1 slice-ci slice-floorplan-targets

signoff-top-build:
	$(MAKE) -j1 top

.PHONY: signoff signoff-slice-build signoff-slice-checks signoff-top-build final-rules signoff-top-checks \
  signoff-own-function signoff-own-flat signoff-own-rules signoff-handoff

# Layout pictures
# The top's picture takes the SRAM positions inside each slice from the slice database.
PICTURE_TOP_DATABASE ?= $(BUILD)/tbin_top/final.odb
PICTURE_SLICE_DATABASE ?= $(BUILD)/tbin_slice/6_eco.odb
PICTURE_TOP_NAME ?= tbin_top
PICTURE_SLICE_NAME ?= tbin_slice
PICTURE_DIR ?= runs/pictures
PICTURE_WORK ?= $(BUILD)/pictures
PICTURE_WIDTH ?= 1200
PICTURE_READ := openroad -python -exit flow/common/layout_picture.py read
PICTURE_DRAW := $${PYTHON_EXE:?needs the Python with the klayout module} flow/common/layout_picture.py draw

picture-slice-data:
	@mkdir -p $(PICTURE_WORK)
	$(PICTURE_READ) $(PICTURE_SLICE_DATABASE) $(PICTURE_WORK)/$(PICTURE_SLICE_NAME).txt

picture-slice: picture-slice-data
	@mkdir -p $(PICTURE_DIR)
	$(PICTURE_DRAW) $(PICTURE_WORK)/$(PICTURE_SLICE_NAME).txt $(PICTURE_DIR)/$(PICTURE_SLICE_NAME).png "" $(PICTURE_WIDTH)

picture-top: picture-slice-data
	@mkdir -p $(PICTURE_DIR)
	$(PICTURE_READ) $(PICTURE_TOP_DATABASE) $(PICTURE_WORK)/$(PICTURE_TOP_NAME).txt
	$(PICTURE_DRAW) $(PICTURE_WORK)/$(PICTURE_TOP_NAME).txt $(PICTURE_DIR)/$(PICTURE_TOP_NAME).png \
	  $(PICTURE_WORK)/$(PICTURE_SLICE_NAME).txt $(PICTURE_WIDTH)

pictures: picture-slice picture-top

.PHONY: picture-slice-data picture-slice picture-top pictures
