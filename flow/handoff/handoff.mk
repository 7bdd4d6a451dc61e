# Hand-off views for chip integration

HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_RUN ?= handoff-$(shell git rev-parse --short HEAD)
HANDOFF_SLICE_FINAL ?= $(BUILD)/tbin_slice/6_eco.odb
HANDOFF_TOP_FINAL ?= $(BUILD)/tbin_top/final.odb
# The slice views that the top's final stage read, which sign-off must name too
HANDOFF_TOP_SLICE_VIEWS ?= $(TOP_ECO_SLICE_VIEWS)
HANDOFF_CPUS ?= 11
HANDOFF_SIGNOFF_CONFIG ?= signoff/tbin_top.toml
HANDOFF_CORNERS := slow typical fast
HANDOFF_STAMPS := $(HANDOFF_OUT)/stamps
HANDOFF_STAGE := tclsh flow/common/stage.tcl
HANDOFF_OPENROAD := taskset -c $(HANDOFF_CPUS) openroad -threads 1 -no_init -no_splash -exit

# Mode constraints, as the sign-off configurations list them
HANDOFF_SDC_tbin_slice_func := flow/sdc/tbin_slice_func.sdc flow/sdc/tbin_slice_scan_off.sdc
HANDOFF_SDC_tbin_slice_shift := flow/sdc/tbin_slice_shift.sdc
HANDOFF_SDC_tbin_top_func := flow/sdc/tbin_top_func.sdc flow/sdc/tbin_top_scan.sdc
HANDOFF_SDC_tbin_top_shift := flow/sdc/tbin_top_shift.sdc flow/sdc/tbin_top_scan.sdc

HANDOFF_SLICE := $(HANDOFF_OUT)/tbin_slice
HANDOFF_TOP := $(HANDOFF_OUT)/tbin_top
HANDOFF_SLICE_WORK := $(HANDOFF_SLICE)/work

# Database, GDS, netlists, abstract and parasitics of a level
# $(1) level, $(2) final database, $(3) its folder in the hand-off, $(4) outputs of the export
handoff_export = @mkdir -p $(3)/logs && \
  cp $(2) $(3)/$(1).odb && cp $(basename $(2)).gds $(3)/$(1).gds && \
  $(HANDOFF_STAGE) handoff-$(1)-export $(HANDOFF_STAMPS)/$(1)-export -in "$(2) flow/handoff/export.tcl" \
    -out "$(4)" -- env HANDOFF_LEVEL=$(1) HANDOFF_DATABASE=$(2) HANDOFF_DIR=$(3) \
    $(HANDOFF_OPENROAD) -log $(3)/logs/export.log flow/handoff/export.tcl

# Constraints of each mode
# $(1) level, $(2) final database, $(3) its folder, $(4) slice views
handoff_sdc = for mode in func shift; do \
  case $$mode in func) sdc="$(HANDOFF_SDC_$(1)_func)";; shift) sdc="$(HANDOFF_SDC_$(1)_shift)";; esac; \
  $(HANDOFF_STAGE) handoff-$(1)-sdc-$$mode $(HANDOFF_STAMPS)/$(1)-sdc-$$mode \
    -in "$(2) $(3)/$(1).spef $$sdc flow/handoff/mode_sdc.tcl flow/handoff/libraries.tcl flow/slice/libraries.tcl $(4)" -out "$(3)/$(1)_$$mode.sdc" -- \
    env HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_DATABASE=$(2) HANDOFF_SPEF=$(3)/$(1).spef \
    HANDOFF_SLICE_VIEWS=$(HANDOFF_TOP_SLICE_VIEWS) HANDOFF_SDC="$$sdc" HANDOFF_OUTPUT=$(3)/$(1)_$$mode.sdc \
    $(HANDOFF_OPENROAD) -log $(3)/logs/sdc_$$mode.log flow/handoff/mode_sdc.tcl || exit 1; \
  done

HANDOFF_TOP_SLICE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SLICE_VIEWS)/tbin_slice_$(corner).lib)

handoff-slice:
	$(call handoff_export,tbin_slice,$(HANDOFF_SLICE_FINAL),$(HANDOFF_SLICE),\
	  $(HANDOFF_SLICE)/tbin_slice.v $(HANDOFF_SLICE)/tbin_slice_pg.v $(HANDOFF_SLICE)/tbin_slice.spef)
	@echo "handoff: tbin_slice views from flow/slice/views.tcl, one corner a session"
	@mkdir -p $(HANDOFF_SLICE_WORK)/views
	ln -sf $(abspath $(HANDOFF_SLICE_FINAL)) $(HANDOFF_SLICE_WORK)/$(notdir $(HANDOFF_SLICE_FINAL))
	ln -sf $(abspath $(HANDOFF_SLICE))/tbin_slice.spef $(HANDOFF_SLICE_WORK)/$(basename $(notdir $(HANDOFF_SLICE_FINAL))).spef
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_STAGE) handoff-tbin_slice-view-$$corner $(HANDOFF_STAMPS)/tbin_slice-view-$$corner \
	    -in "$(HANDOFF_SLICE_FINAL) $(HANDOFF_SLICE)/tbin_slice.spef flow/slice/views.tcl $(SLICE_COMMON) $(SLICE_SDC)" \
	    -out "$(HANDOFF_SLICE_WORK)/views/tbin_slice_$$corner.lib" -- \
	    env SLICE_BUILD=$(HANDOFF_SLICE_WORK) SLICE_CORNERS=$$corner SLICE_VIEW_SOURCE=$(notdir $(HANDOFF_SLICE_FINAL)) \
	    TBIN_VIEWS=1 $(HANDOFF_OPENROAD) -log $(HANDOFF_SLICE)/logs/view_$$corner.log flow/slice/views.tcl || exit 1; \
	  cp $(HANDOFF_SLICE_WORK)/views/tbin_slice_$$corner.lib $(HANDOFF_SLICE)/; \
	done
	cp $(HANDOFF_SLICE_WORK)/views/tbin_slice.lef $(HANDOFF_SLICE)/
	$(call handoff_sdc,tbin_slice,$(HANDOFF_SLICE_FINAL),$(HANDOFF_SLICE))

handoff-top:
	$(call handoff_export,tbin_top,$(HANDOFF_TOP_FINAL),$(HANDOFF_TOP),\
	  $(HANDOFF_TOP)/tbin_top.v $(HANDOFF_TOP)/tbin_top_pg.v $(HANDOFF_TOP)/tbin_top.lef $(HANDOFF_TOP)/tbin_top.spef)
	@echo "handoff: tbin_top views, one corner a session"
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_STAGE) handoff-tbin_top-view-$$corner $(HANDOFF_STAMPS)/tbin_top-view-$$corner \
	    -in "$(HANDOFF_TOP_FINAL) $(HANDOFF_TOP)/tbin_top.spef flow/handoff/top_view.tcl flow/handoff/libraries.tcl \
	    $(HANDOFF_SDC_tbin_top_func) $(HANDOFF_TOP_SLICE_VIEWS)/tbin_slice_$$corner.lib" \
	    -out "$(HANDOFF_TOP)/tbin_top_$$corner.lib" -- \
	    env HANDOFF_CORNER=$$corner HANDOFF_DATABASE=$(HANDOFF_TOP_FINAL) HANDOFF_SPEF=$(HANDOFF_TOP)/tbin_top.spef \
	    HANDOFF_SLICE_VIEWS=$(HANDOFF_TOP_SLICE_VIEWS) HANDOFF_SDC="$(HANDOFF_SDC_tbin_top_func)" \
	    HANDOFF_LIB=$(HANDOFF_TOP)/tbin_top_$$corner.lib TBIN_VIEWS=1 \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_TOP)/logs/view_$$corner.log flow/handoff/top_view.tcl || exit 1; \
	done
	$(call handoff_sdc,tbin_top,$(HANDOFF_TOP_FINAL),$(HANDOFF_TOP),$(HANDOFF_TOP_SLICE_LIBS))

# Hold the views against each other and against sign-off's configuration
handoff-check:
	HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_TOP_DATABASE=$(HANDOFF_TOP_FINAL) HANDOFF_TOP_SLICE_VIEWS=$(HANDOFF_TOP_SLICE_VIEWS) \
	  HANDOFF_SIGNOFF_CONFIG=$(HANDOFF_SIGNOFF_CONFIG) $(HANDOFF_OPENROAD) scripts/handoff_check.tcl

# Write both levels, hold them to the pin orders and to each other, then list them
handoff: handoff-slice handoff-top
	$(MAKE) --no-print-directory pin-order-check handoff-check
	HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_SLICE_FINAL=$(HANDOFF_SLICE_FINAL) \
	  HANDOFF_TOP_FINAL=$(HANDOFF_TOP_FINAL) HANDOFF_TOP_SLICE_VIEWS=$(HANDOFF_TOP_SLICE_VIEWS) \
	  tclsh flow/handoff/manifest.tcl

# Check on bad inputs
# Each case damages a copy of one view or of the sign-off configuration, and the check must fail on it with the
# mismatch that the case names.
HANDOFF_TEST_CASES := flipped_direction renamed_slice_views other_mode_files whole_m7_obstructed missing_m7_strip \
  missing_reset_arc
handoff-tests:
	@mkdir -p $(HANDOFF_OUT)/tests
	@for case in $(HANDOFF_TEST_CASES); do \
	  echo "handoff-tests: $$case"; \
	  rm -rf $(HANDOFF_OUT)/tests/$$case; \
	  HANDOFF_OUT=$(HANDOFF_OUT) CASE_OUT=$(HANDOFF_OUT)/tests/$$case SIGNOFF_CONFIG=$(HANDOFF_SIGNOFF_CONFIG) \
	    tclsh tests/cases/handoff/$$case.tcl || exit 1; \
	  if HANDOFF_OUT=$(HANDOFF_OUT)/tests/$$case HANDOFF_TOP_DATABASE=$(HANDOFF_TOP_FINAL) \
	      HANDOFF_TOP_SLICE_VIEWS=$(HANDOFF_TOP_SLICE_VIEWS) \
	      HANDOFF_SIGNOFF_CONFIG=$(HANDOFF_OUT)/tests/$$case/signoff.toml \
	      $(HANDOFF_OPENROAD) scripts/handoff_check.tcl > $(HANDOFF_OUT)/tests/$$case.log 2>&1; then \
	    echo "handoff-tests: FAIL, the check passed the bad input $$case"; exit 1; \
	  fi; \
	  grep -F -f $(HANDOFF_OUT)/tests/$$case/expected $(HANDOFF_OUT)/tests/$$case.log || \
	    { echo "handoff-tests: FAIL, the check missed the damage of $$case"; exit 1; }; \
	  grep "handoff_check: FAIL" $(HANDOFF_OUT)/tests/$$case.log || \
	    { echo "handoff-tests: FAIL, the check crashed on $$case"; exit 1; }; \
	done
	@echo "handoff-tests: PASS, the check failed every bad input"

.PHONY: handoff handoff-slice handoff-top handoff-check handoff-tests

# Pin orders
# The committed files come from the final databases. The check holds a database to its file, and the tests move one
# pin in a copy of the placed top and expect the check to fail.
PIN_ORDER_SLICE_DATABASE ?= $(HANDOFF_SLICE_FINAL)
PIN_ORDER_TOP_DATABASE ?= $(HANDOFF_TOP_FINAL)
pin_order = DATABASE=$(1) PINS=doc/pins/$(2).pins PIN_ORDER_MODE=$(3) $(HANDOFF_OPENROAD) scripts/pin_order.tcl

pin-order:
	@mkdir -p doc/pins
	$(call pin_order,$(PIN_ORDER_SLICE_DATABASE),tbin_slice,write)
	$(call pin_order,$(PIN_ORDER_TOP_DATABASE),tbin_top,write)

pin-order-check:
	$(call pin_order,$(PIN_ORDER_SLICE_DATABASE),tbin_slice,check)
	$(call pin_order,$(PIN_ORDER_TOP_DATABASE),tbin_top,check)

# Compare the fabric bus across the spine
# The bus must leave in the bit order it enters.
pin-order-fabric:
	$(call pin_order,$(PIN_ORDER_TOP_DATABASE),tbin_top,fabric)

pin-order-tests:
	@mkdir -p $(HANDOFF_OUT)/tests
	DATABASE=$(TOP_BUILD)/4_place.odb OUTPUT=$(HANDOFF_OUT)/tests/moved_pin.odb \
	  $(HANDOFF_OPENROAD) tests/cases/pin_order/moved_pin.tcl
	@if $(call pin_order,$(HANDOFF_OUT)/tests/moved_pin.odb,tbin_top,check) > $(HANDOFF_OUT)/tests/moved_pin.log 2>&1; then \
	  echo "pin-order-tests: FAIL, the check passed a moved pin"; exit 1; fi
	@grep -E "only|FAIL" $(HANDOFF_OUT)/tests/moved_pin.log
	@grep -q "pin_order: FAIL" $(HANDOFF_OUT)/tests/moved_pin.log || { echo "pin-order-tests: FAIL, the check crashed"; exit 1; }
	@echo "pin-order-tests: PASS, the check failed the moved pin"

.PHONY: pin-order pin-order-check pin-order-fabric pin-order-tests
