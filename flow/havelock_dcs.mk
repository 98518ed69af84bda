FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= $(abspath build/havelock_dcs)
TOP_RESULTS = $(TOP_BUILD)/results

# DFFHQx4 has no scan twin, so it stays out of synthesis. The platform
# overwrites DONT_USE_CELLS from a design configuration, hence the command line.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/havelock_dcs/config.mk) \
  WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports OBJECTS_DIR=$(TOP_BUILD)/objects \
  NUM_CORES=4 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

.PHONY: top-pin-order top-synth top-floorplan top-place top-check floorplan-check-cases

top-pin-order:
	tclsh flow/pin_order/make_pin_order.tcl rtl/dcs_pkg.sv flow/pin_order/south_edge.order

top-synth:
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-check:
	$(TOP_FLOW) vars
	FLOORPLAN_LEVEL=top FLOORPLAN_ODB=$(TOP_RESULTS)/3_place.odb \
	  FLOORPLAN_VARS=$(TOP_BUILD)/objects/vars.tcl FLOORPLAN_FACTS=$(TOP_BUILD)/reports/floorplan.facts \
	  openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl

floorplan-check-cases:
	@for case in tests/cases/floorplan/*.facts; do \
	  if tclsh scripts/check_floorplan.tcl $$case > $$case.log 2>&1; then \
	    echo "$$case: passed, but a fault was planted"; exit 1; \
	  fi; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  grep -qF "$$expected" $$case.log || { echo "$$case: failed without '$$expected'"; cat $$case.log; exit 1; }; \
	  echo "$$case: failed as expected ($$expected)"; \
	  rm -f $$case.log; \
	done
