# Transparency binner top flow

TOP_BUILD := $(BUILD)/tbin_top
TOP_WORK := $(abspath $(TOP_BUILD))/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/tbin_top/base
TOP_THREADS ?= 4
TOP_CPUS ?= 8-11
TOP_ROUTE_THREADS ?= 12
TOP_ROUTE_CPUS ?= 0-11
# Router iterations of the detailed route and of the ECO (64 is the router's own limit), and the database that the
# final stage starts from (6_vt after the ECO and its VT swap, or 6_route to skip both)
TOP_ROUTE_END_ITER ?= 64
TOP_ECO_END_ITER ?= $(TOP_ROUTE_END_ITER)
TOP_FINISH_FROM ?= 6_vt
TOP_PIN := taskset -c $(TOP_CPUS)
TOP_SOURCES = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_SDC := flow/sdc/tbin_top_func.sdc flow/sdc/tbin_top_scan.sdc

# Slice views
SLICE_VIEWS ?= $(BUILD)/tbin_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/tbin_slice.lef
SLICE_LIBS ?= $(wildcard $(SLICE_VIEWS)/tbin_slice_slow.lib $(SLICE_VIEWS)/tbin_slice_fast.lib)
# The ECO and final stages can read newer views of the same slice than the top was built on, so that a slice ECO
# reaches the top without a new top layout.
TOP_ECO_SLICE_VIEWS ?= $(SLICE_VIEWS)
TOP_ECO_SLICE_LIBS = $(wildcard $(TOP_ECO_SLICE_VIEWS)/tbin_slice_slow.lib $(TOP_ECO_SLICE_VIEWS)/tbin_slice_fast.lib)
TOP_ECO_VIEW_ENV = SLICE_LEF=$(abspath $(TOP_ECO_SLICE_VIEWS)/tbin_slice.lef) SLICE_LIBS="$(abspath $(TOP_ECO_SLICE_LIBS))"

# Yosys maps plain flops to DFFHQx4, which has no scan twin, and the platform overwrites DONT_USE_CELLS unless it
# comes from the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = env -u MAKEFLAGS -u MAKELEVEL TMPDIR=/tmp $(TOP_PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" SLICE_STUB=$(abspath $(SLICE_STUB))

# Stage commands
# Each stage is an openroad session that reads the database of the one before from TOP_BUILD and writes its own.
# The runner skips a stage whose inputs have the same contents as at its last run.
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_STAGE := tclsh flow/common/stage.tcl
top_openroad = env TOP_BUILD=$(abspath $(TOP_BUILD)) SLICE_LEF=$(abspath $(SLICE_LEF)) \
  SLICE_LIBS="$(abspath $(SLICE_LIBS))" $(3) taskset -c $(or $(2),$(TOP_CPUS)) openroad -threads $(or $(1),$(TOP_THREADS)) \
  -no_init -no_splash -exit
TOP_OPENROAD = $(call top_openroad)
top_stage = mkdir -p $(TOP_BUILD)/logs && $(TOP_STAGE) top-$(1) $(TOP_STAMPS)/$(1) \
  -in "$(2) flow/top/libraries.tcl" -out "$(TOP_BUILD)/$(3)" -- \
  $(call top_openroad,$(4),$(5),$(6)) -log $(TOP_BUILD)/logs/$(1).log flow/top/$(1).tcl

# Port-only slice for synthesis
# The stub is cut from the slice RTL, so its ports always match.
SLICE_STUB := $(TOP_BUILD)/tbin_slice_stub.v
SLICE_RTL_SOURCES = $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
$(TOP_BUILD)/tbin_slice_stub.v: $(SLICE_RTL_SOURCES)
	@mkdir -p $(TOP_BUILD)/logs
	yosys -q -l $(TOP_BUILD)/logs/slice_stub.log -p "read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib; \
	  read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_slang --top tbin_slice $(SLICE_RTL_SOURCES); blackbox tbin_slice; select =tbin_slice; \
	  write_verilog -noattr -selected -blackboxes $@"

# Synthesis
top-synth: $(SLICE_STUB)
	@mkdir -p $(TOP_BUILD)
	$(TOP_STAGE) top-synth $(TOP_STAMPS)/synth -in "$(TOP_SOURCES) flow/top/config.mk flow/sdc/tbin_top_func.sdc \
	  $(SLICE_STUB)" -key "$(TOP_DONT_USE)" -out "$(TOP_BUILD)/synth.v" -- sh -c '\
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys && \
	  cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v && \
	  cp $(TOP_WORK)/reports/asap7/tbin_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt'

# Floorplan, power grid and scan flops
top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_BUILD)/synth.v $(SLICE_LEF) flow/top/floorplan.tcl flow/top/spine_straps.tcl,2_floorplan.odb)
	$(call top_stage,pdn,$(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl flow/top/spine_straps.tcl,3_pdn.odb)
	$(call top_stage,scan,$(TOP_BUILD)/3_pdn.odb flow/top/scan.tcl flow/common/scan.tcl,3_scan.odb)

# Placement
top-place: top-floorplan
	$(call top_stage,place,$(TOP_BUILD)/3_scan.odb flow/top/place.tcl flow/top/constraints.tcl flow/common/scan.tcl flow/common/padding.tcl \
	  $(TOP_SDC) $(SLICE_LIBS),4_place.odb)

# Clock tree
top-cts: top-place
	$(call top_stage,cts,$(TOP_BUILD)/4_place.odb flow/top/cts.tcl flow/top/constraints.tcl flow/common/padding.tcl /opt/signoff/sdc.tcl \
	  $(TOP_SDC) $(SLICE_LIBS),5_cts.odb)

# Routing
top-route: top-cts
	$(call top_stage,groute,$(TOP_BUILD)/5_cts.odb flow/top/groute.tcl flow/common/padding.tcl flow/top/constraints.tcl /opt/signoff/sdc.tcl \
	  $(TOP_SDC) $(SLICE_LIBS),5_3_global_route.odb)
	mkdir -p $(TOP_BUILD)/logs && $(TOP_STAGE) top-trunk $(TOP_STAMPS)/trunk \
	  -in "$(TOP_BUILD)/5_3_global_route.odb $(TOP_BUILD)/5_3_global_route.guide flow/top/trunk.tcl flow/common/trunk.tcl \
	  flow/common/eco.tcl flow/top/libraries.tcl" -out "$(TOP_BUILD)/5_4_trunk.odb" -- sh -c '\
	  for pass in $$(seq $(TRUNK_PASSES)); do \
	    $(call top_openroad,$(TOP_ROUTE_THREADS),$(TOP_ROUTE_CPUS),TRUNK_PASS=$$pass TRUNK_PASSES=$(TRUNK_PASSES)) \
	      -log $(TOP_BUILD)/logs/trunk_$$pass.log flow/top/trunk.tcl || exit 1; \
	  done'
	$(call top_stage,droute,$(TOP_BUILD)/5_4_trunk.odb $(TOP_BUILD)/5_3_global_route.guide flow/top/droute.tcl \
	  flow/common/trunk.tcl,6_route.odb,\
	  $(TOP_ROUTE_THREADS),$(TOP_ROUTE_CPUS),TOP_ROUTE_END_ITER=$(TOP_ROUTE_END_ITER))

# Extraction, ECO and VT swap on the routed database
top-eco: top-route
	$(call top_stage,extract,$(TOP_BUILD)/6_route.odb flow/top/extract.tcl,6_route.spef)
	$(call top_stage,eco,$(TOP_BUILD)/6_route.odb $(TOP_BUILD)/6_route.spef flow/top/eco.tcl flow/common/eco.tcl flow/common/trunk.tcl flow/common/padding.tcl \
	  flow/top/constraints.tcl flow/top/route_derating.tcl /opt/signoff/sdc.tcl $(TOP_SDC) $(TOP_ECO_SLICE_LIBS),6_eco.odb,\
	  $(TOP_ROUTE_THREADS),$(TOP_ROUTE_CPUS),$(TOP_ECO_VIEW_ENV) TOP_ECO_END_ITER=$(TOP_ECO_END_ITER))
	mkdir -p $(TOP_BUILD)/logs && $(TOP_STAGE) top-extract-eco $(TOP_STAMPS)/extract_eco \
	  -in "$(TOP_BUILD)/6_eco.odb flow/top/extract.tcl flow/top/libraries.tcl" -out "$(TOP_BUILD)/6_eco.spef" -- \
	  $(call top_openroad,,,$(TOP_ECO_VIEW_ENV) TOP_EXTRACT_FROM=6_eco) -log $(TOP_BUILD)/logs/extract_eco.log \
	  flow/top/extract.tcl
	$(call top_stage,vt,$(TOP_BUILD)/6_eco.odb $(TOP_BUILD)/6_eco.spef flow/top/vt.tcl flow/common/vt.tcl flow/common/eco.tcl \
	  flow/top/constraints.tcl /opt/signoff/sdc.tcl $(TOP_SDC) $(TOP_ECO_SLICE_LIBS),6_vt.odb,,,$(TOP_ECO_VIEW_ENV))

# Final database and GDS
top-final: $(if $(filter 6_route,$(TOP_FINISH_FROM)),top-route,top-eco)
	$(call top_stage,finish,$(TOP_BUILD)/$(TOP_FINISH_FROM).odb flow/top/finish.tcl flow/common/port_nets.tcl \
	  flow/common/fill.tcl $(wildcard $(TOP_ECO_SLICE_VIEWS)/tbin_slice.gds),final.odb,,,\
	  $(TOP_ECO_VIEW_ENV) TOP_FINISH_FROM=$(TOP_FINISH_FROM))

top: top-final

# Floorplan and placement checks for CI
top-ci: top-place
	DATABASE=$(TOP_BUILD)/4_place.odb openroad -no_init -no_splash -exit scripts/top_channels.tcl
	DATABASE=$(TOP_BUILD)/4_place.odb openroad -no_init -no_splash -exit scripts/top_reserved_tracks.tcl
	DATABASE=$(TOP_BUILD)/4_place.odb openroad -no_init -no_splash -exit scripts/top_padding.tcl
	DATABASE=$(TOP_BUILD)/4_place.odb openroad -no_init -no_splash -exit scripts/top_outline.tcl

# Bump feed points for sign-off, from the power grid
top-bumps: top-floorplan
	DATABASE=$(TOP_BUILD)/3_pdn.odb OUTPUT=signoff/tbin_top_bumps.toml openroad -no_init -no_splash -exit scripts/top_bumps.tcl

# Rule scripts on bad inputs
# Each case damages the placed database in one way, and its script must report a miss on it.
TOP_RULE_CASES := wide_channel:top_channels reserved_track:top_reserved_tracks missing_padding:top_padding \
  grown_die:top_outline all_slvt:slvt_share
top-rule-tests: top-place
	@mkdir -p $(TOP_BUILD)/tests
	@for entry in $(TOP_RULE_CASES); do \
	  case=$${entry%%:*}; script=$${entry##*:}; \
	  echo "top-rule-tests: $$case against $$script"; \
	  DATABASE=$(TOP_BUILD)/4_place.odb OUTPUT=$(TOP_BUILD)/tests/$$case.odb \
	    openroad -no_init -no_splash -exit tests/cases/top_rules/$$case.tcl > $(TOP_BUILD)/tests/$$case.make.log 2>&1 || exit 1; \
	  if DATABASE=$(TOP_BUILD)/tests/$$case.odb openroad -no_init -no_splash -exit scripts/$$script.tcl \
	      > $(TOP_BUILD)/tests/$$case.log 2>&1; then \
	    echo "top-rule-tests: FAIL, $$script passed the bad input $$case"; exit 1; \
	  fi; \
	  grep -E "FIGURE|FAIL" $(TOP_BUILD)/tests/$$case.log; \
	  grep -q ": FAIL" $(TOP_BUILD)/tests/$$case.log || { echo "top-rule-tests: FAIL, $$script crashed on $$case"; exit 1; }; \
	done
	@echo "top-rule-tests: PASS, every rule script failed its bad input"

.PHONY: top-rule-tests top-synth top-floorplan top-place top-cts top-route top-eco top-final top top-ci
