# Slice flow

SLICE_BUILD := $(BUILD)/tbin_slice
SLICE_WORK := $(abspath $(SLICE_BUILD))/orfs
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/tbin_slice/base
SLICE_THREADS ?= 4
SLICE_CPUS ?= 2-5
SLICE_ROUTE_THREADS ?= 12
SLICE_ROUTE_CPUS ?= 2-13
SLICE_PIN := taskset -c $(SLICE_CPUS)
SLICE_SOURCES = $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
SLICE_SDC := flow/sdc/tbin_slice_func.sdc
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_STAGE := tclsh flow/common/stage.tcl

# Yosys maps plain flops to DFFHQx4, which has no scan twin, and the platform overwrites DONT_USE_CELLS unless it
# comes from the command line.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = env -u MAKEFLAGS -u MAKELEVEL TMPDIR=/tmp $(SLICE_PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/slice/config.mk) WORK_HOME=$(SLICE_WORK) NUM_CORES=$(SLICE_THREADS) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"

# Stage commands
# Each stage is an openroad session that reads the database of the one before from SLICE_BUILD and writes its own.
slice_openroad = env SLICE_BUILD=$(SLICE_BUILD) taskset -c $(or $(2),$(SLICE_CPUS)) openroad -threads $(or $(1),$(SLICE_THREADS)) \
  -no_init -no_splash -exit
SLICE_OPENROAD = $(call slice_openroad)
# Stages from the clock tree on repair hold, so they read the fast corner too.
slice_stage = mkdir -p $(SLICE_BUILD)/logs && $(SLICE_STAGE) slice-$(1) $(SLICE_STAMPS)/$(1) \
  -in "$(2)" -out "$(SLICE_BUILD)/$(3)" -- $(if $(4),env SLICE_CORNERS="$(4)") \
  $(call slice_openroad,$(5),$(6)) -log $(SLICE_BUILD)/logs/$(1).log flow/slice/$(1).tcl

SLICE_COMMON := flow/slice/libraries.tcl flow/slice/settings.tcl

# Synthesis
slice-synth:
	@mkdir -p $(SLICE_BUILD)
	$(SLICE_STAGE) slice-synth $(SLICE_STAMPS)/synth -in "$(SLICE_SOURCES) flow/slice/config.mk $(SLICE_SDC)" \
	  -key "$(SLICE_DONT_USE)" -out "$(SLICE_BUILD)/1_synth.v" -- sh -c '\
	  $(SLICE_ORFS) do-yosys-canonicalize do-yosys && \
	  cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_BUILD)/1_synth.v && \
	  cp $(SLICE_WORK)/reports/asap7/tbin_slice/base/synth_stat.txt $(SLICE_BUILD)/synth_stat.txt'

# Floorplan, power grid and scan
slice-floorplan: slice-synth
	$(call slice_stage,floorplan,$(SLICE_BUILD)/1_synth.v flow/slice/floorplan.tcl flow/common/scan.tcl \
	  $(SLICE_COMMON) $(SLICE_SDC),2_floorplan.odb)
	$(call slice_stage,pdn,$(SLICE_BUILD)/2_floorplan.odb flow/slice/pdn.tcl,3_pdn.odb)
	$(call slice_stage,scan,$(SLICE_BUILD)/3_pdn.odb flow/slice/scan.tcl flow/common/scan.tcl \
	  $(SLICE_COMMON),3_scan.odb)

# Placement
slice-place: slice-floorplan
	$(call slice_stage,place,$(SLICE_BUILD)/3_scan.odb flow/slice/place.tcl flow/common/scan.tcl \
	  flow/common/padding.tcl $(SLICE_COMMON) $(SLICE_SDC) flow/sdc/tbin_slice_scan_off.sdc,4_place.odb)

# Clock tree
slice-cts: slice-place
	$(call slice_stage,cts,$(SLICE_BUILD)/4_place.odb flow/slice/cts.tcl flow/common/padding.tcl \
	  $(SLICE_COMMON) $(SLICE_SDC) flow/sdc/tbin_slice_scan_off.sdc,5_1_cts.odb,slow fast)
	$(call slice_stage,scan_hold,$(SLICE_BUILD)/5_1_cts.odb flow/slice/scan_hold.tcl flow/common/padding.tcl $(SLICE_COMMON) \
	  flow/sdc/tbin_slice_shift.sdc,5_cts.odb,slow fast)

# Routing
# The clock trunk is routed alone before the other nets, in one session for each pass.
slice-route: slice-cts
	$(call slice_stage,groute,$(SLICE_BUILD)/5_cts.odb flow/slice/groute.tcl flow/slice/scan_enable.tcl flow/common/padding.tcl \
	  $(SLICE_COMMON) $(SLICE_SDC) flow/sdc/tbin_slice_scan_off.sdc,6_1_groute.odb,slow fast)
	mkdir -p $(SLICE_BUILD)/logs && $(SLICE_STAGE) slice-trunk $(SLICE_STAMPS)/trunk \
	  -in "$(SLICE_BUILD)/6_1_groute.odb $(SLICE_BUILD)/6_1_groute.guide flow/slice/trunk.tcl flow/common/trunk.tcl \
	  flow/common/eco.tcl flow/slice/libraries.tcl" -out "$(SLICE_BUILD)/6_1_trunk.odb" -- sh -c '\
	  for pass in $$(seq $(TRUNK_PASSES)); do \
	    env TRUNK_PASS=$$pass TRUNK_PASSES=$(TRUNK_PASSES) $(call slice_openroad,$(SLICE_ROUTE_THREADS),$(SLICE_ROUTE_CPUS)) \
	      -log $(SLICE_BUILD)/logs/trunk_$$pass.log flow/slice/trunk.tcl || exit 1; \
	  done'
	$(call slice_stage,droute,$(SLICE_BUILD)/6_1_trunk.odb $(SLICE_BUILD)/6_1_groute.guide flow/slice/droute.tcl \
	  flow/common/trunk.tcl flow/slice/libraries.tcl,6_route.odb,,\
	  $(SLICE_ROUTE_THREADS),$(SLICE_ROUTE_CPUS))

# Fill and GDS
# The cells are streamed from the kit's GDS and the memories stay empty, since fakeram has no layout. KLayout finds
# the LEFs relative to the DEF's folder, so the technology file is written there.
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_PLATFORM)/lef/fakeram_256x64.lef
SLICE_CELL_GDS := $(foreach vt,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
slice-final: slice-route
	$(call slice_stage,finish,$(SLICE_BUILD)/6_route.odb flow/slice/finish.tcl flow/slice/write_stage.tcl flow/common/fill.tcl \
	  $(SLICE_COMMON),6_final.odb,slow fast)

# ECO on the routed database, then GDS
slice-eco: slice-final
	$(call slice_stage,eco,$(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef flow/slice/eco.tcl flow/slice/scan_enable.tcl \
	  flow/slice/write_stage.tcl flow/common/eco.tcl flow/common/padding.tcl \
	  flow/common/trunk.tcl flow/common/port_nets.tcl flow/common/fill.tcl $(SLICE_COMMON) $(SLICE_SDC) flow/sdc/tbin_slice_scan_off.sdc,6_eco_route.odb,\
	  slow fast,\
	  $(SLICE_ROUTE_THREADS),$(SLICE_ROUTE_CPUS))
	$(call slice_stage,vt,$(SLICE_BUILD)/6_eco_route.odb $(SLICE_BUILD)/6_eco_route.spef flow/slice/vt.tcl flow/slice/write_stage.tcl flow/common/vt.tcl \
	  $(SLICE_COMMON) $(SLICE_SDC) flow/sdc/tbin_slice_scan_off.sdc,6_eco.odb,slow fast)
	$(SLICE_STAGE) slice-gds $(SLICE_STAMPS)/gds -in "$(SLICE_BUILD)/6_eco.def" -out "$(SLICE_BUILD)/6_eco.gds" -- \
	  sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_PLATFORM)/KLayout/asap7.lyt \
	    --output $(SLICE_BUILD)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD) && \
	  env GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=tbin_slice -rd in_def=$(SLICE_BUILD)/6_eco.def \
	    -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= -rd out_file=$(SLICE_BUILD)/6_eco.gds \
	    -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    > $(SLICE_BUILD)/logs/gds.log 2>&1'

# Abstract views for the top, one corner a session
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_VIEW_SOURCE ?= 6_eco.odb
slice-views:
	@mkdir -p $(SLICE_VIEWS) $(SLICE_BUILD)/logs
	for corner in slow typical fast; do \
	  $(SLICE_STAGE) slice-view-$$corner $(SLICE_STAMPS)/view-$$corner \
	    -in "$(SLICE_BUILD)/$(SLICE_VIEW_SOURCE) $(wildcard $(SLICE_BUILD)/$(basename $(SLICE_VIEW_SOURCE)).spef) flow/slice/views.tcl $(SLICE_COMMON) $(SLICE_SDC)" \
	    -key "$(SLICE_VIEW_SOURCE)" -out "$(SLICE_VIEWS)/tbin_slice_$$corner.lib" -- \
	    env SLICE_CORNERS=$$corner SLICE_VIEW_SOURCE=$(SLICE_VIEW_SOURCE) TBIN_VIEWS=1 \
	    $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/view-$$corner.log flow/slice/views.tcl || exit 1; \
	done
	$(if $(filter 6_eco.odb,$(SLICE_VIEW_SOURCE)),cp $(SLICE_BUILD)/6_eco.gds $(SLICE_VIEWS)/tbin_slice.gds)

slice: slice-eco slice-views

# Continuous integration: through global placement, with the floorplan and scan targets held
SLICE_CHECK = $(SLICE_PIN) openroad -threads 1 -no_init -no_splash -exit
slice-ci: slice-place
	CHECK_DATABASE=$(SLICE_BUILD)/4_place.odb $(SLICE_CHECK) scripts/slice_ci_checks.tcl
	CHECK_DATABASE=$(SLICE_BUILD)/3_scan.odb $(SLICE_CHECK) scripts/slice_utilization.tcl
	DATABASE=$(SLICE_BUILD)/4_place.odb $(SLICE_CHECK) scripts/slvt_share.tcl
	CHECK_DATABASE=$(SLICE_BUILD)/4_place.odb $(SLICE_CHECK) scripts/slice_scan_chains.tcl

# Constraints and taps on the placed database
slice-early: slice-place
	signoff run signoff/tbin_slice.toml --early $(SLICE_BUILD)/4_place.odb --out $(SLICE_BUILD)/early

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-eco slice-views slice slice-ci \
  slice-early

# Floorplan targets on the placed slice, and the same script on two bad inputs
slice-floorplan-targets: slice-place
	CHECK_DATABASE=$(SLICE_BUILD)/4_place.odb $(SLICE_CHECK) scripts/slice_floorplan_targets.tcl

slice-floorplan-tests: slice-place
	@mkdir -p $(SLICE_BUILD)/tests
	DATABASE=$(SLICE_BUILD)/4_place.odb OUTPUT=$(SLICE_BUILD)/tests/north_pin.odb \
	  $(SLICE_CHECK) tests/cases/slice_floorplan/north_pin.tcl
	@if CHECK_DATABASE=$(SLICE_BUILD)/tests/north_pin.odb $(SLICE_CHECK) scripts/slice_floorplan_targets.tcl \
	    > $(SLICE_BUILD)/tests/north_pin.log 2>&1; then \
	  echo "slice-floorplan-tests: FAIL, the script passed a pin on the north edge"; exit 1; fi
	@grep "is not on the south edge" $(SLICE_BUILD)/tests/north_pin.log
	@if CHECK_DATABASE=$(SLICE_BUILD)/4_place.odb CHECK_FLOW=tests/cases/slice_floorplan/flow_m7 \
	    $(SLICE_CHECK) scripts/slice_floorplan_targets.tcl > $(SLICE_BUILD)/tests/flow_m7.log 2>&1; then \
	  echo "slice-floorplan-tests: FAIL, the script passed a route to M7"; exit 1; fi
	@grep "routes up to M7" $(SLICE_BUILD)/tests/flow_m7.log
	@echo "slice-floorplan-tests: PASS, the script failed both bad inputs"

.PHONY: slice-floorplan-targets slice-floorplan-tests
