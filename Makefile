# Havelock-DCS build and check targets; every result lands under build/.

SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all test bench mutants model early ci ci-function ci-flow signoff partition-views partition-signoff partition-signoff-run top-signoff-run handoff clean

all: test

# FUNCTION CHECKS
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

# CONTINUOUS INTEGRATION
# Function checks at both levels, the partition flow through global
# placement, the early constraint checks of both levels and the floorplan
# check with its planted faults.
ci: ci-function ci-flow

ci-function: test check-reset-xstate

ci-flow: partition-place partition-abstract top-place early floorplan-check checks-cases

early:
	$(SIGNOFF) run signoff/dcs_partition.toml --early build/dcs_partition/results/3_place.odb -j $(JOBS)
	$(SIGNOFF) run signoff/havelock_dcs.toml --early build/havelock_dcs/results/3_place.odb -j $(JOBS)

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
# other run writes them there. RUN_NAME names the run in the hand-off
# manifest.
RELEASE ?=
RUN_NAME ?= local
SIGNOFF_FLAGS = $(if $(RELEASE),--release,--record)
HANDOFF_RUN = $(RUN_NAME)

signoff:
	$(MAKE) --no-print-directory partition-views
	status=0; \
	$(MAKE) --no-print-directory -k -j2 partition-signoff-run top-final || status=1; \
	$(MAKE) --no-print-directory top-signoff-run || status=1; \
	$(MAKE) --no-print-directory -k checks flat-timing check-port-budgets top-views check-views handoff-cases \
	  stage-digests handoff || status=1; \
	exit $$status

partition-views: partition-final
	$(MAKE) --no-print-directory partition-abstract PARTITION_VIEW_SOURCE=6_final

partition-signoff: partition-views
	$(MAKE) --no-print-directory partition-signoff-run

partition-signoff-run:
	$(SIGNOFF) run signoff/dcs_partition.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/dcs_partition

top-signoff-run:
	$(SIGNOFF) run signoff/havelock_dcs.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/havelock_dcs

clean:
	rm -rf build/signoff build/dcs_partition build/havelock_dcs
