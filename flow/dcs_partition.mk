FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

PARTITION_WORK = $(CURDIR)/build/dcs_partition
PARTITION_RESULTS = $(PARTITION_WORK)/results

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform
# sets DONT_USE_CELLS with a plain assignment, so the list is given here on
# make's command line.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's makefile runs one stage at a time, since its stages share
# files, so it gets no job slots from a parallel make above it.
PARTITION_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/dcs_partition/config.mk \
  WORK_HOME=$(PARTITION_WORK) \
  RESULTS_DIR=$(PARTITION_RESULTS) \
  LOG_DIR=$(PARTITION_WORK)/logs \
  REPORTS_DIR=$(PARTITION_WORK)/reports \
  OBJECTS_DIR=$(PARTITION_WORK)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(PARTITION_DONT_USE)'

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-shift-hold partition-grt partition-final partition-abstract partition-timing partition-picture partition-clean

partition-synth:
	$(PARTITION_MAKE) synth

partition-floorplan:
	$(PARTITION_MAKE) floorplan

partition-place:
	$(PARTITION_MAKE) place

partition-cts:
	$(PARTITION_MAKE) cts

partition-grt:
	$(PARTITION_MAKE) grt

partition-final: partition-shift-hold
	$(PARTITION_MAKE) finish

# SHIFT HOLD REPAIR
# The tree's database is repaired for hold under the shift constraints in a
# session of its own and then stands in for 4_cts.odb. The functional
# timing of the result is reported from the flow's constraints, so that a
# setup loss shows.
partition-shift-hold: partition-cts
	$(MAKE) --no-print-directory $(PARTITION_RESULTS)/4_2_cts_shift.odb

$(PARTITION_RESULTS)/4_2_cts_shift.odb: $(PARTITION_RESULTS)/4_1_cts.odb
	$(PARTITION_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/repair_shift_hold.tcl RUN_LOG_NAME_STEM=4_2_cts_shift
	cp $@ $(PARTITION_RESULTS)/4_cts.odb
	touch $(PARTITION_RESULTS)/4_cts.sdc
	$(PARTITION_MAKE) run CORNERS=slow REPORT_SOURCE=4_2_cts_shift REPORT_SDC=$(CURDIR)/flow/dcs_partition/flow.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=4_2_cts_shift_func

# VIEWS FOR THE TOP
# Each corner is written in an openroad session of its own, because with
# several corners loaded every view gets the slow clock-to-output. The views
# come from the built tree, so that the top sees the partition's insertion
# delay.
PARTITION_VIEW_SOURCE ?= 4_cts

partition-abstract: partition-cts
	$(PARTITION_MAKE) run CORNERS=slow VIEW_SOURCE=$(PARTITION_VIEW_SOURCE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_slow
	$(PARTITION_MAKE) run CORNERS=fast VIEW_SOURCE=$(PARTITION_VIEW_SOURCE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_fast
	$(PARTITION_MAKE) run CORNERS=typical VIEW_SOURCE=$(PARTITION_VIEW_SOURCE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_typical

partition-clean:
	rm -rf $(PARTITION_WORK)

# TIMING AT ONE CORNER
# The mode's constraints as sign-off reads them, on the placed database by
# default, one corner a session.
PARTITION_REPORT_SOURCE ?= 3_place
PARTITION_REPORT_MODE ?= func
PARTITION_REPORT_CORNER ?= slow

partition-timing:
	$(PARTITION_MAKE) run CORNERS=$(PARTITION_REPORT_CORNER) REPORT_SOURCE=$(PARTITION_REPORT_SOURCE) \
	  REPORT_SDC=$(CURDIR)/constraints/dcs_partition.$(PARTITION_REPORT_MODE).sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_$(PARTITION_REPORT_SOURCE)_$(PARTITION_REPORT_MODE)_$(PARTITION_REPORT_CORNER)

# LAYOUT PICTURE
# OpenROAD writes the boxes of the final database, and KLayout draws them.
PICTURE_WORK = $(CURDIR)/build/pictures

$(PICTURE_WORK)/dcs_partition.boxes: $(PARTITION_RESULTS)/6_final.odb flow/scripts/layout_boxes.tcl
	mkdir -p $(@D)
	PICTURE_ODB=$< PICTURE_BOXES=$@ PICTURE_STRAPS='M5 M6' \
	  openroad -exit -no_init -no_splash flow/scripts/layout_boxes.tcl

partition-picture: $(PICTURE_WORK)/dcs_partition.boxes
	PICTURE_BOXES=$< PICTURE_PNG=runs/dcs_partition.png klayout -zz -r flow/scripts/layout_picture.py
