# HAND-OFF
# The views of both levels as the chip reads them, and the set that goes to
# chip integration, with a manifest. Every result lands under build/.

FLOW_HOME ?= /opt/orfs/flow
HANDOFF = build/handoff
HANDOFF_RUN ?= local
VIEWS_BUILD = build/views
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_CORNERS = slow typical fast
VIEWS_READ = openroad -exit -no_init -no_splash -threads 2 scripts/read_views.tcl
VIEWS_STA = sta -no_init -no_splash -threads 2 -exit scripts/read_views_sta.tcl

.PHONY: check-views views-cases handoff-cases handoff stage-digests

# THE VIEWS AROUND ONE INSTANCE
# Each level's LEF and each corner's Liberty in OpenROAD, and the same
# Liberty with the wrapper netlist in OpenSTA alone.
# The top's signal pins stand on its north and south edges, and the chip
# grid lands on its M8 and M9 straps. The partition's pins stand on its east
# edge, as the master is drawn, and its supply on M6 straps, with the
# rails' ends on M1 and M2. The pins listed
# without an arc are the mode constants and the unread low address bits.
VIEWS_TOP_ENV = VIEW_LEVEL=havelock_dcs VIEW_TECH_LEF=$(VIEWS_TECH_LEF) \
  VIEW_LEF=build/havelock_dcs/results/havelock_dcs.lef VIEW_SIZE='200.340 229.770' \
  VIEW_PIN_EDGES='N S' VIEW_SUPPLY_LAYERS='M8 M9' VIEW_OBS_LAYERS='M1 M2 M3 M4 M5 M6 M7' \
  VIEW_OPEN_LAYERS='M8 M9' VIEW_CLOCK=clk VIEW_PERIOD=1176.5 \
  VIEW_NO_ARC='scan_en test_mode axi_araddr[0] axi_araddr[1] axi_awaddr[0] axi_awaddr[1]'
VIEWS_PARTITION_ENV = VIEW_LEVEL=dcs_partition VIEW_TECH_LEF=$(VIEWS_TECH_LEF) \
  VIEW_LEF=build/dcs_partition/results/dcs_partition.lef VIEW_SIZE='85.158 110.700' \
  VIEW_PIN_EDGES='E' VIEW_SUPPLY_LAYERS='M1 M2 M6' VIEW_OBS_LAYERS='M1 M2 M3 M4 M5 M6' \
  VIEW_OPEN_LAYERS='' VIEW_CLOCK=clk VIEW_PERIOD=1176.5 VIEW_NO_ARC='scan_en'

VIEWS_TOP_900_ENV = $(VIEWS_TOP_ENV) VIEW_NAME=havelock_dcs_900 VIEW_PERIOD=1111.1

# The top's Liberty is read at both grades, each at its own clock.
view_session = $(2) VIEW_CORNER=$$corner VIEW_LIB=build/$(3)/results/$(1)_$$corner.lib \
    VIEW_REPORT=$(VIEWS_BUILD)/$(1)_$$corner.rpt sh -c '$(VIEWS_READ) && $(VIEWS_STA)' \
    > $(VIEWS_BUILD)/$(1)_$$corner.log 2>&1 || failed="$$failed $(1)/$$corner"; \
  grep -E '^(views |VIEWS )' $(VIEWS_BUILD)/$(1)_$$corner.log

check-views:
	@mkdir -p $(VIEWS_BUILD); failed=""; for corner in $(VIEWS_CORNERS); do \
	  $(call view_session,havelock_dcs,$(VIEWS_TOP_ENV),havelock_dcs); \
	  $(call view_session,havelock_dcs_900,$(VIEWS_TOP_900_ENV),havelock_dcs); \
	  $(call view_session,dcs_partition,$(VIEWS_PARTITION_ENV),dcs_partition); \
	done; \
	if [ -n "$$failed" ]; then echo "views failed:$$failed"; exit 1; fi

# BAD INPUTS
# Each is cut from the top's own views at run time, or names a Liberty that
# is not there, and must make the check fail with the given text.
VIEWS_CASES = $(VIEWS_BUILD)/cases

define views_expect_failure
	@if $(2) > $(VIEWS_CASES)/$(1).log 2>&1; then echo "$(1): passed a bad input"; exit 1; fi
	@grep -qF -- '$(3)' $(VIEWS_CASES)/$(1).log || { echo "$(1): failed without '$(3)'"; tail -5 $(VIEWS_CASES)/$(1).log; exit 1; }
	@echo "$(1): failed as expected: $$(grep -F -- '$(3)' $(VIEWS_CASES)/$(1).log | head -1)"
endef

views-cases:
	@mkdir -p $(VIEWS_CASES)
	awk -f tests/cases/checks/views_drop_lef_pin.awk build/havelock_dcs/results/havelock_dcs.lef \
	  > $(VIEWS_CASES)/views_drop_lef_pin.lef
	$(call views_expect_failure,views_drop_lef_pin,$(VIEWS_TOP_ENV) \
	  VIEW_LEF=$(VIEWS_CASES)/views_drop_lef_pin.lef VIEW_CORNER=slow \
	  VIEW_LIB=build/havelock_dcs/results/havelock_dcs_slow.lib VIEW_REPORT=$(VIEWS_CASES)/views_drop_lef_pin.rpt \
	  $(VIEWS_READ),pins of the LEF and the Liberty differ)
	awk -f tests/cases/checks/views_drop_arcs.awk build/havelock_dcs/results/havelock_dcs_slow.lib \
	  > $(VIEWS_CASES)/views_drop_arcs.lib
	$(call views_expect_failure,views_drop_arcs,$(VIEWS_TOP_ENV) VIEW_CORNER=slow \
	  VIEW_LIB=$(VIEWS_CASES)/views_drop_arcs.lib VIEW_REPORT=$(VIEWS_CASES)/views_drop_arcs.rpt \
	  $(VIEWS_READ),signal pins have no timing arc)
	awk -f tests/cases/checks/views_supply_m8_only.awk build/havelock_dcs/results/havelock_dcs.lef \
	  > $(VIEWS_CASES)/views_supply_m8_only.lef
	$(call views_expect_failure,views_supply_m8_only,$(VIEWS_TOP_ENV) \
	  VIEW_LEF=$(VIEWS_CASES)/views_supply_m8_only.lef VIEW_CORNER=slow \
	  VIEW_LIB=build/havelock_dcs/results/havelock_dcs_slow.lib VIEW_REPORT=$(VIEWS_CASES)/views_supply_m8_only.rpt \
	  $(VIEWS_READ),has no shape on M9)
	$(call views_expect_failure,views_sta_missing_lib,$(VIEWS_TOP_ENV) VIEW_CORNER=slow \
	  VIEW_LIB=$(VIEWS_CASES)/absent.lib VIEW_REPORT=$(VIEWS_CASES)/views_drop_arcs.rpt $(VIEWS_STA),missing input)
	$(call views_expect_failure,views_grade_swapped,$(VIEWS_TOP_900_ENV) VIEW_CORNER=slow \
	  VIEW_LIB=build/havelock_dcs/results/havelock_dcs_slow.lib VIEW_REPORT=$(VIEWS_CASES)/views_grade_swapped.rpt \
	  $(VIEWS_READ),not havelock_dcs_900_slow)

# The hand-off set fails on a spec that names a missing file.
handoff-cases: views-cases
	$(call views_expect_failure,handoff_missing,python3 scripts/handoff.py \
	  --spec tests/cases/checks/handoff_missing.tsv --out $(VIEWS_CASES)/handoff_missing --run case,1 of 2 files missing)

# THE SET FOR CHIP INTEGRATION
# Each level's GDS, LEF, Liberty at three corners, final netlist, SPEF, SDC
# by mode and spare cell list (written by check-spares), with the top's
# Liberty at both speed grades; for the block as
# a whole the partition's port budgets, the south-edge pin order and the
# flat timing reports, func at both grades. The manifest names each
# file, its level, and the run and commit that made it; a missing file
# fails the target.
handoff:
	python3 scripts/handoff.py --spec flow/handoff.tsv --out $(HANDOFF) --run $(HANDOFF_RUN)

# STAGE DIGESTS
# The SHA-256 of each stage's DEF at both levels, with every net's pins in
# name order, so that a later run shows at which stage it parts from this
# one. The databases themselves are no use for this, since they also hold
# freed identifiers that no layout shows.
DIGEST_STAGES = 2_floorplan 3_3_place_gp 3_place 4_cts 5_1_grt 5_2_route 6_final
DIGEST_BUILD ?= build
DIGESTS = $(DIGEST_BUILD)/digests/stages.tsv

stage-digests:
	mkdir -p $(DIGEST_BUILD)/digests
	printf 'level\tstage\tdef_sha256\n' > $(DIGESTS).tmp
	for level in dcs_partition havelock_dcs; do \
	  netlist=$(DIGEST_BUILD)/$$level/results/1_2_yosys.v; \
	  test -f $$netlist || { echo "stage-digests: $$netlist is missing"; exit 1; }; \
	  printf '%s\t1_synth\t%s\n' $$level $$(sha256sum < $$netlist | cut -c1-64) >> $(DIGESTS).tmp; \
	  for stage in $(DIGEST_STAGES); do \
	    odb=$(DIGEST_BUILD)/$$level/results/$$stage.odb; def=$(DIGEST_BUILD)/digests/$$level.$$stage.def; \
	    test -f $$odb || { echo "stage-digests: $$odb is missing"; exit 1; }; \
	    DIGEST_ODB=$$odb DIGEST_DEF=$$def openroad -exit -no_init -no_splash -threads 2 scripts/write_stage_def.tcl \
	      > $(DIGEST_BUILD)/digests/$$level.$$stage.log 2>&1 || { cat $(DIGEST_BUILD)/digests/$$level.$$stage.log; exit 1; }; \
	    test -s $$def || { echo "stage-digests: no DEF from $$odb"; exit 1; }; \
	    printf '%s\t%s\t%s\n' $$level $$stage $$(sha256sum < $$def | cut -c1-64) >> $(DIGESTS).tmp; \
	    rm $$def; \
	  done; \
	done
	mv $(DIGESTS).tmp $(DIGESTS)
	cat $(DIGESTS)
