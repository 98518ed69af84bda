# Havelock-DCS build and check targets; every result lands under build/.

SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all test bench mutants model early ci ci-function ci-flow signoff base-checks partition-views partition-signoff partition-signoff-run top-signoff-run handoff clean

all: test

# FUNCTION CHECKS
# Function does not depend on the speed grade, so these run on the 850 MHz
# configurations alone.
bench:
	$(SIGNOFF) run signoff/dcs_partition.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_dcs_partition
	$(SIGNOFF) run signoff/havelock_dcs.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_havelock_dcs

mutants:
	$(SIGNOFF) run signoff/dcs_partition.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/mutants_dcs_partition
	$(SIGNOFF) run signoff/havelock_dcs.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/mutants_havelock_dcs

test: mutants

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model all

# FLOW
-include flow/dcs_partition.mk
-include flow/havelock_dcs.mk
-include flow/checks.mk
-include flow/flat.mk
-include flow/handoff.mk
-include flow/eco.mk

# CONTINUOUS INTEGRATION
# Function checks at both levels and the release 1.2.1 change's bench, the
# partition flow through global placement, the early constraint checks of
# both levels at both grades and the floorplan check with its planted
# faults.
ci: ci-function ci-flow

ci-function: test check-reset-xstate eco-bench

ci-flow: partition-place partition-abstract top-place early floorplan-check checks-cases

# Both grades are judged on the same placed database of each level. Every
# run is made before the target fails.
early_run = $(SIGNOFF) run signoff/$(1).toml --early build/$(2)/results/3_place.odb -j $(JOBS) \
  --out build/signoff/$(1).early || failed="$$failed $(1)"

early:
	failed=""; \
	$(call early_run,dcs_partition,dcs_partition); \
	$(call early_run,dcs_partition_900,dcs_partition); \
	$(call early_run,havelock_dcs,havelock_dcs); \
	$(call early_run,havelock_dcs_900,havelock_dcs); \
	if [ -n "$$failed" ]; then echo "early checks failed:$$failed"; exit 1; fi

floorplan-check: partition-check top-check floorplan-check-cases

# SIGN-OFF
# Every level from a clean checkout to GDS, the partition first, with its
# views rewritten from the routed database for the top. The partition's
# sign-off run and the top's layout then go side by side, and the top's run
# follows both. The project's own checks, flat timing, the port budgets,
# the top's views, the stage digests and the hand-off set come last. Each step runs even where
# an earlier one failed, and the target then fails at the end.
# RELEASE=1 runs sign-off with the release bars, so that nothing may be
# open. A release run compares its figures with runs/signoff.csv, and any
# other run writes them there. Each level is signed off at both grades,
# the 900 MHz grade under the _900 configurations. GRADE_900_OPEN=1 leaves
# the 900 MHz grade open: its runs are then made without the release bars
# and write no figures, whether RELEASE is set or not. RUN_NAME names the
# run in the hand-off manifest.
RELEASE ?=
GRADE_900_OPEN ?=
RUN_NAME ?= local
SIGNOFF_FLAGS = $(if $(RELEASE),--release,--record)
SIGNOFF_FLAGS_900 = $(if $(GRADE_900_OPEN),,$(SIGNOFF_FLAGS))
HANDOFF_RUN = $(RUN_NAME)

# The release 1.2.1 change is built on the base's final databases while
# the top's sign-off runs, and signed off while the base's own checks run.
signoff:
	$(MAKE) --no-print-directory partition-views
	status=0; \
	$(MAKE) --no-print-directory -k -j2 partition-signoff-run top-final || status=1; \
	$(MAKE) --no-print-directory -k -j2 top-signoff-run eco-layouts || status=1; \
	$(MAKE) --no-print-directory -k -j2 base-checks eco-signoff-runs || status=1; \
	$(MAKE) --no-print-directory -k eco-checks eco-flat eco-slack eco-views-compare eco-cases eco-handoff || status=1; \
	exit $$status

base-checks:
	$(MAKE) --no-print-directory -k checks flat-timing flat-cases check-port-budgets top-views check-views handoff-cases \
	  stage-digests handoff

partition-views: partition-final
	$(MAKE) --no-print-directory partition-abstract PARTITION_VIEW_SOURCE=6_final

partition-signoff: partition-views
	$(MAKE) --no-print-directory partition-signoff-run

# Both grades of a level are run even where the first fails.
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(JOBS) $(2) --out build/signoff/$(1) || failed="$$failed $(1)"

partition-signoff-run:
	failed=""; \
	$(call signoff_run,dcs_partition,$(SIGNOFF_FLAGS)); \
	$(call signoff_run,dcs_partition_900,$(SIGNOFF_FLAGS_900)); \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

top-signoff-run:
	failed=""; \
	$(call signoff_run,havelock_dcs,$(SIGNOFF_FLAGS)); \
	$(call signoff_run,havelock_dcs_900,$(SIGNOFF_FLAGS_900)); \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

clean:
	rm -rf build/signoff build/dcs_partition build/havelock_dcs
