# Havelock-DCS build and check targets; every result lands under build/.

SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all test bench mutants model early ci ci-function ci-flow signoff clean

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

clean:
	rm -rf build/signoff build/dcs_partition build/havelock_dcs
