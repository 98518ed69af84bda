# RELEASE 1.2.1 CHANGE SOURCES
# The base's RTL, testbench and test vectors stay as released. The change is
# made on a copy under build/, by the patches in eco/, and the design
# descriptions of both levels are rewritten to name the copy.
ECO_BUILD = $(CURDIR)/build/eco1
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch)
ECO_PLUSARGS = +test=error_info +test=ring_hwm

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
	  jq --arg src build/eco1/src --arg plus "$(ECO_PLUSARGS)" -f eco/design.jq $$source > $(ECO_BUILD)/$$level.json.new || exit 1; \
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
