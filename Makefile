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
# views rewritten from the routed database for the top. The steps after it
# run four at a time as their inputs become ready, so that the release
# 1.2.1 change is routed on the partition's final database while the base's
# top is built and signed off, and each level's two grades are signed off
# side by side. The project's own checks, flat timing, the port budgets,
# the top's views, the stage digests and the hand-off sets follow the runs
# that they read. Each step writes a log of its own under build/signoff_steps
# and runs even where a step that it follows failed, and the target then
# fails at the end.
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
SIGNOFF_STEPS = $(CURDIR)/build/signoff_steps

signoff:
	rm -rf $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	$(MAKE) --no-print-directory partition-views
	$(MAKE) --no-print-directory -j4 signoff-steps
	@failed=$$(cd $(SIGNOFF_STEPS) && ls | sed -n 's/\.failed$$//p'); \
	if [ -n "$$failed" ]; then echo "make signoff failed in:" $$failed; exit 1; fi; \
	echo "make signoff: every step passed"

base-checks:
	$(MAKE) --no-print-directory -k checks flat-timing flat-cases check-port-budgets top-views check-views handoff-cases \
	  stage-digests handoff

# step name, command. A step's sub-make runs its targets one at a time.
define signoff_step
	@echo "step $(1) started $$(date -u +%T)"
	@if $(2) > $(SIGNOFF_STEPS)/$(1).log 2>&1; then echo "step $(1) passed $$(date -u +%T)"; \
	else touch $(SIGNOFF_STEPS)/$(1).failed; echo "step $(1) FAILED $$(date -u +%T), log $(SIGNOFF_STEPS)/$(1).log"; fi
endef

signoff_command = $(SIGNOFF) run signoff/$(1).toml -j $(JOBS) $(2) --out build/signoff/$(1)
step_make = $(MAKE) -j1 -k --no-print-directory

.PHONY: signoff-steps step-top-final step-partition-850 step-partition-900 step-top-850 step-top-900 \
  step-base-checks step-eco-partition step-eco-top step-eco-partition-850 step-eco-partition-900 \
  step-eco-top-850 step-eco-top-900 step-eco-timing step-eco-checks step-eco-end

signoff-steps: step-eco-end

# The change's partition route is the longest step, so it starts first.
step-eco-partition:
	$(call signoff_step,eco-partition,$(step_make) eco-partition)

step-top-final:
	$(call signoff_step,top-final,$(step_make) top-final)

# The partition's sign-off waits for the top's layout, so that no more than
# two flows share the cores while the change is routed.
step-partition-850: step-top-final
	$(call signoff_step,partition-850,$(call signoff_command,dcs_partition,$(SIGNOFF_FLAGS)))

step-partition-900: step-top-final
	$(call signoff_step,partition-900,$(call signoff_command,dcs_partition_900,$(SIGNOFF_FLAGS_900)))

step-top-850: step-partition-850
	$(call signoff_step,top-850,$(call signoff_command,havelock_dcs,$(SIGNOFF_FLAGS)))

step-top-900: step-partition-900
	$(call signoff_step,top-900,$(call signoff_command,havelock_dcs_900,$(SIGNOFF_FLAGS_900)))

step-base-checks: step-top-850 step-top-900
	$(call signoff_step,base-checks,$(step_make) base-checks)

step-eco-top: step-eco-partition step-top-final
	$(call signoff_step,eco-top,$(step_make) eco-top)

step-eco-partition-850: step-eco-partition
	$(call signoff_step,eco-partition-850,$(call signoff_command,dcs_partition_eco1,$(SIGNOFF_FLAGS)))

step-eco-partition-900: step-eco-partition
	$(call signoff_step,eco-partition-900,$(call signoff_command,dcs_partition_eco1_900,$(SIGNOFF_FLAGS_900)))

step-eco-top-850: step-eco-top step-eco-partition-850
	$(call signoff_step,eco-top-850,$(call signoff_command,havelock_dcs_eco1,$(SIGNOFF_FLAGS)))

step-eco-top-900: step-eco-top step-eco-partition-900
	$(call signoff_step,eco-top-900,$(call signoff_command,havelock_dcs_eco1_900,$(SIGNOFF_FLAGS_900)))

step-eco-timing: step-eco-top step-base-checks
	$(call signoff_step,eco-timing,$(step_make) eco-flat eco-slack)

step-eco-checks: step-eco-top-850 step-eco-top-900 step-base-checks
	$(call signoff_step,eco-checks,$(step_make) eco-checks eco-views-compare)

step-eco-end: step-eco-timing step-eco-checks
	$(call signoff_step,eco-end,$(step_make) eco-cases eco-handoff)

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
