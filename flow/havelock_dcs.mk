FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= $(CURDIR)/build/havelock_dcs
TOP_RESULTS = $(TOP_BUILD)/results
PARTITION_PLACED ?= $(CURDIR)/build/dcs_partition/results/3_place.odb

# DFFHQx4 has no scan twin, so it stays out of synthesis. The platform
# overwrites DONT_USE_CELLS from a design configuration, hence the command line.
# The flow's makefile runs one stage at a time, since its stages share files.
TOP_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/havelock_dcs/config.mk \
  WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports OBJECTS_DIR=$(TOP_BUILD)/objects \
  NUM_CORES=4 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

.PHONY: top-shift-hold top-reload top-views top-timing top-clock-report top-pin-order top-synth top-floorplan top-place top-cts top-grt top-route top-final top-signoff top-report top-picture pictures top-check partition-check floorplan-check-cases
.PHONY: floorplan-check-eco partition-check-eco top-check-eco floorplan-check-eco-cases

top-pin-order:
	tclsh flow/pin_order/make_pin_order.tcl rtl/dcs_pkg.sv flow/pin_order/south_edge.order

# The netlist needs no partition view, the database does.
top-synth:
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v

top-floorplan:
	$(TOP_FLOW) floorplan

top-place:
	$(TOP_FLOW) place

# Detailed routing starts only once the global route is judged, so the
# route stage has a target of its own.
top-cts:
	$(TOP_FLOW) cts

top-grt: top-shift-hold
	$(TOP_FLOW) $(TOP_RESULTS)/5_1_grt.odb

# SHIFT HOLD REPAIR
# As in the partition, a session of its own under the shift constraints.
top-shift-hold: top-cts
	$(MAKE) --no-print-directory $(TOP_RESULTS)/4_2_cts_shift.odb

$(TOP_RESULTS)/4_2_cts_shift.odb: $(TOP_RESULTS)/4_1_cts.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/repair_shift_hold.tcl RUN_LOG_NAME_STEM=4_2_cts_shift
	cp $@ $(TOP_RESULTS)/4_cts.odb
	touch $(TOP_RESULTS)/4_cts.sdc
	$(TOP_FLOW) run CORNERS=slow REPORT_SOURCE=4_2_cts_shift REPORT_SDC=$(CURDIR)/flow/havelock_dcs/flow.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=4_2_cts_shift_func

top-route: top-reload
	$(TOP_FLOW) route

# The partition's routed GDS is merged into the top's.
top-final: top-reload
	$(TOP_FLOW) finish

# DATABASE ORDER FOR THE ROUTER
# The globally routed database is read back from its DEF, so that the
# detailed router meets cells and nets in name order whatever identifiers
# earlier repairs reused. A stamp keeps a second make from routing again.
top-reload: top-grt
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_1_grt.reloaded

$(TOP_RESULTS)/5_1_grt.reloaded: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) run RELOAD_STAGE=5_1_grt RELOAD_PHASE=write \
	  RUN_SCRIPT=$(CURDIR)/flow/havelock_dcs/reload_db.tcl RUN_LOG_NAME_STEM=5_1_grt_reload_write
	$(TOP_FLOW) run RELOAD_STAGE=5_1_grt RELOAD_PHASE=read \
	  RUN_SCRIPT=$(CURDIR)/flow/havelock_dcs/reload_db.tcl RUN_LOG_NAME_STEM=5_1_grt_reload_read
	touch $@

# VIEWS FOR THE CHIP
# The routed block's abstract and timing views, each corner in an openroad
# session of its own, because with several corners loaded every view gets
# the slow clock-to-output. The chip grid lands on the M8 and M9 straps,
# which the LEF gives as supply pins. The AXI4-Lite clock is divided inside
# the block, so its arcs are moved to the clock port.
# The Liberty is written at each speed grade, from the grade's row of the
# functional SDC. The flow's settings select the 900 MHz row, so the 850 MHz
# views name their grade on the command line. The 850 MHz files keep the
# design's name, and the slow session of that grade writes the LEF.
TOP_VIEW_DIVIDED_CLOCK = axi_clk u_clock_divider/u_axi_clk_buf Y clk
TOP_VIEW = $(TOP_FLOW) run VIEW_SOURCE=6_final VIEW_DIVIDED_CLOCK='$(TOP_VIEW_DIVIDED_CLOCK)' \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl

top-views:
	$(TOP_VIEW) GRADE=850 CORNERS=slow VIEW_SUPPLY_LAYERS='M8 M9' RUN_LOG_NAME_STEM=views_slow
	$(TOP_VIEW) GRADE=850 CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(TOP_VIEW) GRADE=850 CORNERS=typical RUN_LOG_NAME_STEM=views_typical
	$(TOP_VIEW) GRADE=900 CORNERS=slow VIEW_NAME=havelock_dcs_900 VIEW_ABSTRACT=0 RUN_LOG_NAME_STEM=views_900_slow
	$(TOP_VIEW) GRADE=900 CORNERS=fast VIEW_NAME=havelock_dcs_900 VIEW_ABSTRACT=0 RUN_LOG_NAME_STEM=views_900_fast
	$(TOP_VIEW) GRADE=900 CORNERS=typical VIEW_NAME=havelock_dcs_900 VIEW_ABSTRACT=0 RUN_LOG_NAME_STEM=views_900_typical

# SIGN-OFF
# The partition must have passed its own run first, on the GDS and views
# that the top was built with.
top-signoff: top-final
	$(MAKE) --no-print-directory top-signoff-run

# FLOORPLAN CHECK
# The settings come from each level's own configuration, written out by the
# flow's vars target into this level's build folder.
CHECK_FLOORPLAN = openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl
PARTITION_VARS = $(TOP_BUILD)/check/partition/vars.tcl
TOP_VARS = $(TOP_BUILD)/check/top/vars.tcl

$(PARTITION_VARS): flow/dcs_partition/config.mk
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/dcs_partition/config.mk OBJECTS_DIR=$(dir $@) vars

$(TOP_VARS): flow/havelock_dcs/config.mk
	$(TOP_FLOW) OBJECTS_DIR=$(dir $@) vars

partition-check: $(PARTITION_VARS)
	FLOORPLAN_LEVEL=partition FLOORPLAN_ODB=$(PARTITION_PLACED) FLOORPLAN_VARS=$(PARTITION_VARS) \
	  $(CHECK_FLOORPLAN)

top-check: $(TOP_VARS)
	FLOORPLAN_LEVEL=top FLOORPLAN_ODB=$(TOP_RESULTS)/3_place.odb FLOORPLAN_VARS=$(TOP_VARS) \
	  $(CHECK_FLOORPLAN)

# Each case plants one fault in a level's placed database or settings, or
# names a database that is missing, and gives the line that the check must
# fail with.
floorplan-check-cases: $(PARTITION_VARS) $(TOP_VARS)
	@for case in tests/cases/floorplan/*.tcl; do \
	  level=$$(sed -n 's/^# level: //p' $$case); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ $$level = top ]; then odb=$(TOP_RESULTS)/3_place.odb; vars=$(TOP_VARS); \
	  else odb=$(PARTITION_PLACED); vars=$(PARTITION_VARS); fi; \
	  database=$$(sed -n 's/^# database: //p' $$case); \
	  if [ -n "$$database" ]; then odb=$$database; fi; \
	  log=$(TOP_BUILD)/check/$$(basename $$case .tcl).log; \
	  if FLOORPLAN_LEVEL=$$level FLOORPLAN_ODB=$$odb FLOORPLAN_VARS=$$vars FLOORPLAN_CASE=$$case \
	      $(CHECK_FLOORPLAN) > $$log 2>&1; then \
	    echo "$$case: passed with a planted fault"; exit 1; \
	  fi; \
	  grep -qF -- "$$expected" $$log || { echo "$$case: failed without '$$expected'"; cat $$log; exit 1; }; \
	  echo "$$case: failed as expected: $$(grep -F -- "$$expected" $$log | head -1)"; \
	done

# FLOORPLAN CHECK OF THE CHANGE
# The release 1.2.1 change leaves the placement as it was, so its final
# databases are held to the same targets, with the lists of used spares
# (CHECK_*_ECO_DB and CHECK_*_ECO_USED in flow/checks.mk).
floorplan-check-eco: partition-check-eco top-check-eco floorplan-check-eco-cases

partition-check-eco: $(PARTITION_VARS)
	FLOORPLAN_LEVEL=partition FLOORPLAN_ODB=$(CHECK_PARTITION_ECO_DB) FLOORPLAN_VARS=$(PARTITION_VARS) \
	  SPARES_USED=$(CHECK_PARTITION_ECO_USED) $(CHECK_FLOORPLAN)

top-check-eco: $(TOP_VARS)
	FLOORPLAN_LEVEL=top FLOORPLAN_ODB=$(CHECK_TOP_ECO_DB) FLOORPLAN_VARS=$(TOP_VARS) \
	  SPARES_USED=$(CHECK_TOP_ECO_USED) $(CHECK_FLOORPLAN)

floorplan-check-eco-cases: $(PARTITION_VARS) $(TOP_VARS)
	@for case in tests/cases/floorplan_eco/*.tcl; do \
	  level=$$(sed -n 's/^# level: //p' $$case); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ $$level = top ]; then odb=$(CHECK_TOP_ECO_DB); vars=$(TOP_VARS); used=$(CHECK_TOP_ECO_USED); \
	  else odb=$(CHECK_PARTITION_ECO_DB); vars=$(PARTITION_VARS); used=$(CHECK_PARTITION_ECO_USED); fi; \
	  log=$(TOP_BUILD)/check/eco1_$$(basename $$case .tcl).log; \
	  if FLOORPLAN_LEVEL=$$level FLOORPLAN_ODB=$$odb FLOORPLAN_VARS=$$vars SPARES_USED=$$used FLOORPLAN_CASE=$$case \
	      $(CHECK_FLOORPLAN) > $$log 2>&1; then \
	    echo "$$case: passed with a planted fault"; exit 1; \
	  fi; \
	  grep -qF -- "$$expected" $$log || { echo "$$case: failed without '$$expected'"; cat $$log; exit 1; }; \
	  echo "$$case: failed as expected: $$(grep -F -- "$$expected" $$log | head -1)"; \
	done

# PLACED TIMING AND CONGESTION
top-report:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/havelock_dcs/placed_report.tcl RUN_LOG_NAME_STEM=3_placed_report
	CONGESTION_ODB=$(TOP_RESULTS)/3_place.odb CONGESTION_REPORT=$(TOP_BUILD)/reports/3_placed_congestion.rpt \
	  openroad -exit -no_init -no_splash -threads 4 flow/havelock_dcs/placed_congestion.tcl \
	  > $(TOP_BUILD)/logs/3_placed_congestion.log 2>&1
	grep -A12 GRT-0096 $(TOP_BUILD)/logs/3_placed_congestion.log

# LAYOUT PICTURES
# The partition's macros and spares are drawn into each of its instances.
$(PICTURE_WORK)/havelock_dcs.boxes: $(TOP_RESULTS)/6_final.odb flow/scripts/layout_boxes.tcl
	mkdir -p $(@D)
	PICTURE_ODB=$< PICTURE_BOXES=$@ PICTURE_STRAPS='M8 M9' \
	  openroad -exit -no_init -no_splash flow/scripts/layout_boxes.tcl

top-picture: $(PICTURE_WORK)/havelock_dcs.boxes $(PICTURE_WORK)/dcs_partition.boxes
	PICTURE_BOXES=$< PICTURE_PARTITION_BOXES=$(word 2,$^) PICTURE_PNG=runs/havelock_dcs.png \
	  klayout -zz -r flow/scripts/layout_picture.py

pictures: partition-picture top-picture

# TIMING AT ONE CORNER
# A sign-off mode's own constraints, one corner a session, on any stage.
TOP_REPORT_SOURCE ?= 4_cts
TOP_REPORT_MODE ?= func
TOP_REPORT_CORNER ?= slow

top-timing:
	$(TOP_FLOW) run CORNERS=$(TOP_REPORT_CORNER) REPORT_SOURCE=$(TOP_REPORT_SOURCE) \
	  REPORT_SDC=$(CURDIR)/constraints/havelock_dcs.$(TOP_REPORT_MODE).sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_$(TOP_REPORT_SOURCE)_$(TOP_REPORT_MODE)_$(TOP_REPORT_CORNER)

# CLOCK TREE LATENCY AND SKEW
top-clock-report:
	$(TOP_FLOW) run CORNERS=$(TOP_REPORT_CORNER) REPORT_SOURCE=$(TOP_REPORT_SOURCE) \
	  RUN_SCRIPT=$(CURDIR)/flow/havelock_dcs/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_$(TOP_REPORT_SOURCE)_$(TOP_REPORT_CORNER)
