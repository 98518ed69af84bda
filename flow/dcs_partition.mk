FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

PARTITION_WORK = $(CURDIR)/build/dcs_partition
PARTITION_RESULTS = $(PARTITION_WORK)/results

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform
# sets DONT_USE_CELLS with a plain assignment, so the list is given here on
# make's command line.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

PARTITION_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/dcs_partition/config.mk \
  WORK_HOME=$(PARTITION_WORK) \
  RESULTS_DIR=$(PARTITION_RESULTS) \
  LOG_DIR=$(PARTITION_WORK)/logs \
  REPORTS_DIR=$(PARTITION_WORK)/reports \
  OBJECTS_DIR=$(PARTITION_WORK)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(PARTITION_DONT_USE)'

.PHONY: partition-synth partition-floorplan partition-place partition-abstract partition-clean

partition-synth:
	$(PARTITION_MAKE) synth

partition-floorplan:
	$(PARTITION_MAKE) floorplan

partition-place:
	$(PARTITION_MAKE) place

# VIEWS FOR THE TOP
# Each corner is written in an openroad session of its own, because with
# several corners loaded every view gets the slow clock-to-output.
PARTITION_VIEW_SOURCE ?= 3_place

partition-abstract: partition-place
	$(PARTITION_MAKE) run CORNERS=slow VIEW_SOURCE=$(PARTITION_VIEW_SOURCE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_slow
	$(PARTITION_MAKE) run CORNERS=fast VIEW_SOURCE=$(PARTITION_VIEW_SOURCE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_fast

partition-clean:
	rm -rf $(PARTITION_WORK)
