# RELEASE 1.2.1 CHANGE SOURCES
# The base's RTL, testbench and test vectors stay as released. The change is
# made on a copy under build/, by the patches in eco/, and the design
# descriptions of both levels are rewritten to name the copy.
ECO_BUILD = $(CURDIR)/build/eco1
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch)
ECO_FOLLOWERS = +test=errors:error_info +test=axi:ring_hwm +test=reset_core:counter_access

.PHONY: eco-sources eco-bench eco-mutants

# The copy is patched in a scratch folder and then synchronised by content,
# so that an unchanged file keeps its date and the change's synthesis is
# not run again.
eco-sources:
	rm -rf $(ECO_BUILD)/patched
	mkdir -p $(ECO_BUILD)/patched/tests
	cp -r rtl tb $(ECO_BUILD)/patched/
	cp -r tests/cases $(ECO_BUILD)/patched/tests/
	for patch_file in $(ECO_PATCHES); do \
	  patch -d $(ECO_BUILD)/patched -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch_file || exit 1; \
	done
	mkdir -p $(ECO_SOURCES)
	rsync -rc --delete $(ECO_BUILD)/patched/ $(ECO_SOURCES)/
	for level in havelock_dcs dcs_partition; do \
	  source=$$( [ $$level = havelock_dcs ] && echo design.json || echo designs/dcs_partition.json ); \
	  jq --arg src build/eco1/src --arg then "$(ECO_FOLLOWERS)" -f eco/design.jq $$source > $(ECO_BUILD)/$$level.json.new || exit 1; \
	  test $$(grep -c '+then=' $(ECO_BUILD)/$$level.json.new) = 3 || { echo "eco-sources: the new tests did not join three runs"; exit 1; }; \
	  cmp -s $(ECO_BUILD)/$$level.json.new $(ECO_BUILD)/$$level.json || mv $(ECO_BUILD)/$$level.json.new $(ECO_BUILD)/$$level.json; \
	  rm -f $(ECO_BUILD)/$$level.json.new; \
	done

# FUNCTION CHECKS OF THE CHANGE
eco-bench: eco-sources
	$(SIGNOFF) run signoff/havelock_dcs_eco1.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_havelock_dcs_eco1

eco-mutants: eco-sources
	$(SIGNOFF) run signoff/dcs_partition_eco1.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/mutants_dcs_partition_eco1
	$(SIGNOFF) run signoff/havelock_dcs_eco1.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/mutants_havelock_dcs_eco1

# SYNTHESIS OF THE CHANGE
# The patched RTL goes through each level's own synthesis settings. The
# netlist is what sign-off's equiv compares the changed layout with.
ECO_PARTITION_BUILD = $(CURDIR)/build/dcs_partition_eco1
ECO_TOP_BUILD = $(CURDIR)/build/havelock_dcs_eco1
ECO_PARTITION_FILES = $(addprefix $(ECO_SOURCES)/,$(shell jq -r '.files[]' designs/dcs_partition.json))
ECO_TOP_FILES = $(addprefix $(ECO_SOURCES)/,$(shell jq -r '.files[]' design.json)) $(CURDIR)/models/fakeregfile_128x64.v

ECO_PARTITION_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/dcs_partition/config.mk \
  WORK_HOME=$(ECO_PARTITION_BUILD) RESULTS_DIR=$(ECO_PARTITION_BUILD)/results LOG_DIR=$(ECO_PARTITION_BUILD)/logs \
  REPORTS_DIR=$(ECO_PARTITION_BUILD)/reports OBJECTS_DIR=$(ECO_PARTITION_BUILD)/objects \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
  VERILOG_FILES='$(ECO_PARTITION_FILES)'

ECO_TOP_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/havelock_dcs/config.mk \
  WORK_HOME=$(ECO_TOP_BUILD) RESULTS_DIR=$(ECO_TOP_BUILD)/results LOG_DIR=$(ECO_TOP_BUILD)/logs \
  REPORTS_DIR=$(ECO_TOP_BUILD)/reports OBJECTS_DIR=$(ECO_TOP_BUILD)/objects \
  NUM_CORES=4 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' \
  VERILOG_FILES='$(ECO_TOP_FILES)'

.PHONY: eco-synth
eco-synth: eco-sources
	$(ECO_PARTITION_FLOW) $(ECO_PARTITION_BUILD)/results/1_2_yosys.v
	$(ECO_TOP_FLOW) $(ECO_TOP_BUILD)/results/1_2_yosys.v

# CHANGE IN METAL
# Each level's change starts from that level's final database of release
# 1.2. The logic step rewires spares and leaves the changed nets without
# wiring, the route step lays only those nets, and the flow's own final
# report and GDS merge then run on the result as they do on the base.
ECO_PARTITION_RESULTS = $(ECO_PARTITION_BUILD)/results
ECO_TOP_RESULTS = $(ECO_TOP_BUILD)/results
ECO_ROUTE_THREADS ?= 8

.PHONY: eco eco-partition eco-top eco-partition-logic eco-top-logic eco-partition-route eco-top-route \
  eco-partition-final eco-top-final eco-partition-views eco-top-views

eco: eco-partition eco-top

eco-partition: eco-sources eco-synth
	$(MAKE) --no-print-directory eco-partition-views

eco-top: eco-partition
	$(MAKE) --no-print-directory eco-top-views

# name of the level, its flow command, the base database, the change script
define eco_logic
	mkdir -p $(2)/results $(2)/logs
	$(3) run ECO_BASE_ODB=$(4) RUN_SCRIPT=$(CURDIR)/$(5) ECO_KEEP_LEVEL=5 \
	  ECO_NETS=$(2)/results/eco_nets.txt ECO_SPARES_USED=$(2)/results/spares_used.tsv \
	  ECO_LOG=$(2)/reports/eco1_logic.rpt ECO_PATCHED_ODB=$(2)/results/6_eco1_patched.odb \
	  RUN_LOG_NAME_STEM=6_eco1_logic
endef

# The partition's change came clean after seven check rounds, so ten leave
# room for a router that takes another path.
define eco_route
	$(1) run ECO_ROUTE_IN=$(2)/results/6_eco1_patched.odb ECO_ROUTE_NETS=$(2)/results/eco_nets.txt \
	  ECO_ROUTE_OUT=$(2)/results/6_eco1_routed.odb ECO_ROUTE_LOG=$(2)/reports/eco1_route.rpt \
	  ECO_ROUTE_TOP_LAYER=$(3) ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO_ROUTE_CHECK_ROUNDS=10 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco1_route
endef

# The routed change stands in for the base's filled database, with the
# base's constraints, and the flow's final report and GDS merge follow.
define eco_final
	cp $(2)/results/6_eco1_routed.odb $(2)/results/6_1_fill.odb
	cp $(3)/6_1_fill.sdc $(2)/results/6_1_fill.sdc
	cp $(3)/6_1_fill.sdc $(2)/results/6_final.sdc
	$(1) do-6_report do-gds
endef

# Each stage is a file, so that a later make goes on from the stage whose
# inputs changed.
ECO_PARTITION_LOGIC = $(ECO_PARTITION_RESULTS)/6_eco1_patched.odb
ECO_PARTITION_ROUTED = $(ECO_PARTITION_RESULTS)/6_eco1_routed.odb
ECO_PARTITION_FINAL = $(ECO_PARTITION_RESULTS)/6_final.odb
ECO_PARTITION_VIEWS = $(ECO_PARTITION_RESULTS)/dcs_partition.lef
ECO_TOP_LOGIC = $(ECO_TOP_RESULTS)/6_eco1_patched.odb
ECO_TOP_ROUTED = $(ECO_TOP_RESULTS)/6_eco1_routed.odb
ECO_TOP_FINAL = $(ECO_TOP_RESULTS)/6_final.odb
ECO_TOP_VIEWS = $(ECO_TOP_RESULTS)/havelock_dcs.lef

eco-partition-logic: $(ECO_PARTITION_LOGIC)
eco-partition-route: $(ECO_PARTITION_ROUTED)
eco-partition-final: $(ECO_PARTITION_FINAL)
eco-partition-views: $(ECO_PARTITION_VIEWS)
eco-top-logic: $(ECO_TOP_LOGIC)
eco-top-route: $(ECO_TOP_ROUTED)
eco-top-final: $(ECO_TOP_FINAL)
eco-top-views: $(ECO_TOP_VIEWS)

$(ECO_PARTITION_LOGIC): $(PARTITION_RESULTS)/6_final.odb flow/dcs_partition/eco1.tcl flow/scripts/eco_spares.tcl
	$(call eco_logic,dcs_partition,$(ECO_PARTITION_BUILD),$(ECO_PARTITION_FLOW),$(PARTITION_RESULTS)/6_final.odb,flow/dcs_partition/eco1.tcl)

# The change routes on the lowest layers that reach: M2 and M3 at the top.
# In the partition M2 and M3 left 30 violations after 20 passes of the
# detailed router, so M4 is open there too, which the change alters anyway
# where it reroutes nets that ran on M4.
$(ECO_PARTITION_ROUTED): $(ECO_PARTITION_LOGIC) flow/scripts/eco_route.tcl
	$(call eco_route,$(ECO_PARTITION_FLOW),$(ECO_PARTITION_BUILD),M4)

$(ECO_PARTITION_FINAL): $(ECO_PARTITION_ROUTED)
	$(call eco_final,$(ECO_PARTITION_FLOW),$(ECO_PARTITION_BUILD),$(PARTITION_RESULTS))

# The partition's views of the change, each corner in a session of its own
$(ECO_PARTITION_VIEWS): $(ECO_PARTITION_FINAL)
	$(ECO_PARTITION_FLOW) run CORNERS=slow VIEW_SOURCE=6_final \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_slow
	$(ECO_PARTITION_FLOW) run CORNERS=fast VIEW_SOURCE=6_final \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_fast
	$(ECO_PARTITION_FLOW) run CORNERS=typical VIEW_SOURCE=6_final \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_typical

# The top's change reads the changed partition's views and GDS.
ECO_TOP_FLOW_PARTITION = $(ECO_TOP_FLOW) PARTITION_RESULTS=$(ECO_PARTITION_RESULTS)

$(ECO_TOP_LOGIC): $(TOP_RESULTS)/6_final.odb flow/havelock_dcs/eco1.tcl flow/scripts/eco_spares.tcl
	$(call eco_logic,havelock_dcs,$(ECO_TOP_BUILD),$(ECO_TOP_FLOW_PARTITION),$(TOP_RESULTS)/6_final.odb,flow/havelock_dcs/eco1.tcl)

$(ECO_TOP_ROUTED): $(ECO_TOP_LOGIC) $(ECO_PARTITION_VIEWS) flow/scripts/eco_route.tcl
	$(call eco_route,$(ECO_TOP_FLOW_PARTITION),$(ECO_TOP_BUILD),M3)

$(ECO_TOP_FINAL): $(ECO_TOP_ROUTED) $(ECO_PARTITION_FINAL)
	$(call eco_final,$(ECO_TOP_FLOW_PARTITION),$(ECO_TOP_BUILD),$(TOP_RESULTS))

$(ECO_TOP_VIEWS): $(ECO_TOP_FINAL)
	$(MAKE) --no-print-directory top-views TOP_BUILD=$(ECO_TOP_BUILD) TOP_FLOW="$(ECO_TOP_FLOW_PARTITION)"

# SIGN-OFF OF THE CHANGE
# Both grades of a level run even where the first fails. The top's names
# read the changed partition's run at the same grade.
.PHONY: eco-signoff eco-partition-signoff-run eco-top-signoff-run eco-checks eco-flat eco-handoff

eco-partition-signoff-run:
	failed=""; \
	$(call signoff_run,dcs_partition_eco1,$(SIGNOFF_FLAGS)); \
	$(call signoff_run,dcs_partition_eco1_900,$(SIGNOFF_FLAGS_900)); \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

eco-top-signoff-run:
	failed=""; \
	$(call signoff_run,havelock_dcs_eco1,$(SIGNOFF_FLAGS)); \
	$(call signoff_run,havelock_dcs_eco1_900,$(SIGNOFF_FLAGS_900)); \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

# The project's own checks on the changed layouts: the spare, scan and
# floorplan checks with each level's list of used spares, and the rest as
# on the base, pointed at the change's databases, reports and sources.
ECO_CHECKS_BUILD = $(CURDIR)/build/checks_eco1
ECO_CHECK_VARS = CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
  CHECK_PARTITION_DB=$(ECO_PARTITION_RESULTS)/6_final.odb CHECK_TOP_DB=$(ECO_TOP_RESULTS)/6_final.odb \
  CHECK_PARTITION_NETLIST=$(ECO_PARTITION_RESULTS)/6_final.v CHECK_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v \
  CHECK_ROUTED_TOP_DB=$(ECO_TOP_RESULTS)/6_final.odb \
  CHECK_PARTITION_REPORT=build/signoff/dcs_partition_eco1/report.json CHECK_TOP_REPORT=build/signoff/havelock_dcs_eco1/report.json \
  CHECK_PARTITION_900_REPORT=build/signoff/dcs_partition_eco1_900/report.json \
  CHECK_TOP_900_REPORT=build/signoff/havelock_dcs_eco1_900/report.json \
  CHECK_IR_NAMES='dcs_partition_eco1 havelock_dcs_eco1' CHECK_IR_NAMES_900='dcs_partition_eco1_900 havelock_dcs_eco1_900' \
  CHECK_XSTATE_RTL='$(ECO_TOP_FILES)' \
  CHECK_XSTATE_NETLISTS='$(ECO_TOP_RESULTS)/6_final.v $(ECO_PARTITION_RESULTS)/6_final.v models/fakeregfile_128x64.v'

eco-checks: eco-sources
	status=0; \
	$(MAKE) --no-print-directory -k CHECKS_BUILD=$(ECO_CHECKS_BUILD) check-spares-eco check-scan-shift-eco \
	  floorplan-check-eco checks-eco-cases || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_CHECK_VARS) check-reset-xstate check-reset-xstate-netlist check-slvt \
	  check-channels check-south-order check-read-latency check-ir-sum || status=1; \
	exit $$status

ECO_FLAT_VARS = FLAT_BUILD=$(CURDIR)/build/flat_eco1 \
  FLAT_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO_TOP_RESULTS)/6_final.spef \
  FLAT_PARTITION_NETLIST=$(ECO_PARTITION_RESULTS)/6_final.v FLAT_PARTITION_SPEF=$(ECO_PARTITION_RESULTS)/6_final.spef

eco-flat:
	$(MAKE) --no-print-directory -k flat-timing check-port-budgets $(ECO_FLAT_VARS)

eco-handoff:
	python3 scripts/handoff.py --spec flow/handoff_eco1.tsv --out build/handoff_eco1 --run $(HANDOFF_RUN)

# Layouts, views and sign-off of the change, each stage after the one it
# reads. make signoff runs these beside the base's own steps.
.PHONY: eco-layouts eco-signoff-runs eco-views-compare
eco-layouts: eco-top

eco-signoff-runs:
	status=0; \
	$(MAKE) --no-print-directory eco-partition-signoff-run || status=1; \
	$(MAKE) --no-print-directory eco-top-signoff-run || status=1; \
	exit $$status

eco-signoff:
	status=0; \
	$(MAKE) --no-print-directory eco-layouts || status=1; \
	$(MAKE) --no-print-directory eco-signoff-runs || status=1; \
	$(MAKE) --no-print-directory -k eco-checks eco-flat eco-slack eco-views-compare eco-cases eco-handoff || status=1; \
	exit $$status

# THE CHANGE'S ABSTRACTS
# A metal-only change leaves the pins and obstructions of both levels as
# they were, so each LEF must equal release 1.2's byte for byte.
ECO_VIEW_PAIRS ?= $(PARTITION_RESULTS)/dcs_partition.lef:$(ECO_PARTITION_RESULTS)/dcs_partition.lef \
  $(TOP_RESULTS)/havelock_dcs.lef:$(ECO_TOP_RESULTS)/havelock_dcs.lef

eco-views-compare:
	status=0; \
	for pair in $(ECO_VIEW_PAIRS); do \
	  base=$${pair%%:*}; change=$${pair##*:}; \
	  if cmp $$base $$change; then echo "views: $$change equals $$base"; \
	  else echo "VIEWS FAIL: $$change differs from $$base"; status=1; fi; \
	done; \
	exit $$status

# SLACK AGAINST THE BASE
# Every endpoint's setup and hold slack in func at both grades and corners,
# on the base and on the change, each in a session of its own. Endpoints in
# the fanout of a changed net are listed with their slack, and for all the
# others the largest move is given, against the 7 ps that the base's margins
# allow for. A session that fails leaves its table out, and the comparison
# then fails on it.
ECO_SLACK_BUILD = $(CURDIR)/build/slack_eco1
ECO_SLACK_CORNERS = slow fast
ECO_SLACK_GRADES = 850 900

# flow command, level, version, results folder, changed nets (empty on the
# base), changed partition outputs
eco_slack_session = $(1) run CORNERS=$$corner GRADE=$$grade SLACK_CHANGED_PORTS=$(6) \
  WORK_HOME=$(ECO_SLACK_BUILD)/$(2)_$(3) LOG_DIR=$(ECO_SLACK_BUILD)/$(2)_$(3) \
  REPORTS_DIR=$(ECO_SLACK_BUILD)/$(2)_$(3) OBJECTS_DIR=$(ECO_SLACK_BUILD)/$(2)_$(3) \
  SLACK_ODB=$(4)/6_final.odb SLACK_SPEF=$(4)/6_final.spef SLACK_SDC=$(CURDIR)/constraints/$(2).func.sdc \
  SLACK_OUT=$(ECO_SLACK_BUILD)/$(2)_$(3)_$${grade}_$${corner}.tsv SLACK_CHANGED=$(5) \
  RUN_SCRIPT=$(CURDIR)/scripts/endpoint_slack.tcl RUN_LOG_NAME_STEM=slack_$${grade}_$${corner} \
  > $(ECO_SLACK_BUILD)/$(2)_$(3)_$${grade}_$${corner}.log 2>&1

.PHONY: eco-slack
eco-slack:
	mkdir -p $(ECO_SLACK_BUILD)
	for grade in $(ECO_SLACK_GRADES); do for corner in $(ECO_SLACK_CORNERS); do \
	  $(call eco_slack_session,$(ECO_PARTITION_FLOW) NUM_CORES=2,dcs_partition,base,$(PARTITION_RESULTS),,) & \
	  $(call eco_slack_session,$(ECO_PARTITION_FLOW) NUM_CORES=2,dcs_partition,eco1,$(ECO_PARTITION_RESULTS),$(ECO_PARTITION_RESULTS)/eco_nets.txt,) & \
	  wait; \
	done; done
	awk -F '\t' 'NR > 1 && $$4 == 1 && $$1 !~ /\// { print $$1 }' $(ECO_SLACK_BUILD)/dcs_partition_eco1_*.tsv | sort -u \
	  > $(ECO_SLACK_BUILD)/partition_changed_ports.txt
	for grade in $(ECO_SLACK_GRADES); do for corner in $(ECO_SLACK_CORNERS); do \
	  $(call eco_slack_session,$(TOP_FLOW) NUM_CORES=2,havelock_dcs,base,$(TOP_RESULTS),,) & \
	  $(call eco_slack_session,$(ECO_TOP_FLOW_PARTITION) NUM_CORES=2,havelock_dcs,eco1,$(ECO_TOP_RESULTS),$(ECO_TOP_RESULTS)/eco_nets.txt,$(ECO_SLACK_BUILD)/partition_changed_ports.txt) & \
	  wait; \
	done; done
	pairs=""; for level in dcs_partition havelock_dcs; do for grade in $(ECO_SLACK_GRADES); do for corner in $(ECO_SLACK_CORNERS); do \
	  pairs="$$pairs $(ECO_SLACK_BUILD)/$${level}_base_$${grade}_$$corner.tsv $(ECO_SLACK_BUILD)/$${level}_eco1_$${grade}_$$corner.tsv"; \
	done; done; done; \
	python3 scripts/compare_slack.py $(ECO_SLACK_BUILD)/summary.tsv $$pairs

# BAD INPUTS
# A LEF with one pin cut from it, and a slack table that is not there.
ECO_CASES = $(CURDIR)/build/eco1/cases

.PHONY: eco-cases
eco-cases:
	mkdir -p $(ECO_CASES)
	awk -f tests/cases/checks/views_drop_lef_pin.awk $(TOP_RESULTS)/havelock_dcs.lef > $(ECO_CASES)/havelock_dcs.lef
	$(call check_expect_failure,eco_views_pin_cut,havelock_dcs.lef differs from,$(MAKE) --no-print-directory eco-views-compare \
	  ECO_VIEW_PAIRS=$(TOP_RESULTS)/havelock_dcs.lef:$(ECO_CASES)/havelock_dcs.lef)
	$(call check_expect_failure,eco_slack_missing,absent.tsv,python3 scripts/compare_slack.py \
	  $(ECO_CASES)/slack.tsv $(ECO_SLACK_BUILD)/dcs_partition_base_850_slow.tsv $(ECO_CASES)/absent.tsv)
