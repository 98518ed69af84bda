FLOW_HOME ?= /opt/orfs/flow
FLAT_BUILD ?= $(CURDIR)/build/flat
FLAT_TOP_NETLIST ?= build/havelock_dcs/results/6_final.v
FLAT_TOP_SPEF ?= build/havelock_dcs/results/6_final.spef
FLAT_PARTITION_NETLIST ?= build/dcs_partition/results/6_final.v
FLAT_PARTITION_SPEF ?= build/dcs_partition/results/6_final.spef
FLAT_INSTANCES = u_part_nw,u_part_sw,u_part_ne,u_part_se
FLAT_STA = sta -no_init -no_splash -threads 2 -exit
FLAT_CORNERS ?= SS FF
# Slack and port budget margins kept for a later metal-only change.
FLAT_MARGIN ?= 10
FLAT_BUDGET_MARGIN ?= 10

.PHONY: flat-spef flat-timing check-port-budgets flat-cases

# PARASITICS
# The partition's port nets are joined to the top's nets at each pin, and
# the rest of the partition SPEF is read once for each instance.
FLAT_STITCHED_TOP = $(FLAT_BUILD)/spef/havelock_dcs.spef
FLAT_STITCHED_PARTITION = $(FLAT_BUILD)/spef/dcs_partition.spef

flat-spef:
	mkdir -p $(FLAT_BUILD)/spef
	python3 scripts/stitch_spef.py $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF) $(FLAT_INSTANCES) \
	  $(FLAT_STITCHED_TOP) $(FLAT_STITCHED_PARTITION)

FLAT_LIMITS ?= signoff/havelock_dcs.limits.toml
FLAT_LIMITS_900 ?= signoff/havelock_dcs_900.limits.toml
FLAT_ENV = FLOW_HOME=$(FLOW_HOME) FLAT_MARGIN=$(FLAT_MARGIN) FLAT_BUDGET_MARGIN=$(FLAT_BUDGET_MARGIN) FLAT_LIMITS=$(FLAT_LIMITS) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_STITCHED_TOP) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_STITCHED_PARTITION)

# FLAT TIMING
# One corner for each session. func is timed at both grades, the 850 MHz
# grade under the plain mode name. Both grades shift at 10 ns, so shift is
# timed once. GRADE is given to every session, because the SDC takes its
# 850 MHz row where it is unset. Every run is made before the target fails.
flat_session = reports=$(FLAT_BUILD)/timing/$(1)_$$corner; mkdir -p $$reports; \
  echo "flat timing $(1) $$corner"; \
  $(FLAT_ENV) GRADE=$(3) FLAT_LIMITS=$(4) FLAT_NAME=$(1) FLAT_MODE=$(2) FLAT_CORNER=$$corner FLAT_REPORTS=$$reports \
    FLAT_SDC=constraints/havelock_dcs.$(2).sdc $(FLAT_STA) scripts/flat_timing.tcl > $$reports/sta.log 2>&1 \
    || failed="$$failed $(1)/$$corner"; \
  grep -E '^(flat |FLAT )' $$reports/sta.log

flat-timing: flat-spef
	@failed=""; for corner in $(FLAT_CORNERS); do \
	  $(call flat_session,func,func,850,$(FLAT_LIMITS)); \
	  $(call flat_session,func_900,func,900,$(FLAT_LIMITS_900)); \
	  $(call flat_session,shift,shift,850,$(FLAT_LIMITS)); \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

# PORT BUDGETS
# The partition's functional pins are held to its functional budgets in
# func, at each grade. The scan pins and scan_en carry data only in shift,
# so they are held to the shift budgets there, at the shift clock, and each
# scan_en pin gets a line of its own.
FLAT_BUDGET_INPUT ?= 600
FLAT_BUDGET_INPUT_MIN ?= -40
FLAT_BUDGET_OUTPUT ?= 600
FLAT_BUDGET_INPUT_900 ?= 576
FLAT_BUDGET_OUTPUT_900 ?= 576
FLAT_BUDGET_SCAN ?= 4000
FLAT_BUDGET_SCAN_MIN ?= -10

# name, mode, grade, limits, pins, pins left out, input, input minimum,
# output, pins with a line of their own
budget_session = reports=$(FLAT_BUILD)/budgets/$(1)_$$corner; mkdir -p $$reports; \
  $(FLAT_ENV) GRADE=$(3) FLAT_LIMITS=$(4) FLAT_NAME=$(1) FLAT_MODE=$(2) FLAT_CORNER=$$corner FLAT_REPORTS=$$reports \
    FLAT_SDC=constraints/havelock_dcs.$(2).sdc FLAT_BUDGET_PINS='$(5)' FLAT_BUDGET_SKIP='$(6)' \
    FLAT_BUDGET_INPUT=$(7) FLAT_BUDGET_INPUT_MIN=$(8) FLAT_BUDGET_OUTPUT=$(9) FLAT_BUDGET_ROWS='$(10)' \
    $(FLAT_STA) scripts/check_port_budgets.tcl > $$reports/sta.log 2>&1 || failed="$$failed $(1)/$$corner"; \
  grep -E '^(budget |BUDGET |FLAT )' $$reports/sta.log

check-port-budgets: flat-spef
	@failed=""; for corner in $(FLAT_CORNERS); do \
	  $(call budget_session,func,func,850,$(FLAT_LIMITS),*,scan_*,$(FLAT_BUDGET_INPUT),$(FLAT_BUDGET_INPUT_MIN),$(FLAT_BUDGET_OUTPUT)); \
	  $(call budget_session,func_900,func,900,$(FLAT_LIMITS_900),*,scan_*,$(FLAT_BUDGET_INPUT_900),$(FLAT_BUDGET_INPUT_MIN),$(FLAT_BUDGET_OUTPUT_900)); \
	  $(call budget_session,shift,shift,850,$(FLAT_LIMITS),scan_in* scan_out* scan_en,,$(FLAT_BUDGET_SCAN),$(FLAT_BUDGET_SCAN_MIN),$(FLAT_BUDGET_SCAN),scan_en); \
	done; \
	if [ -n "$$failed" ]; then echo "port budgets failed:$$failed"; exit 1; fi

# BAD INPUTS
# Each case must make its check fail with the given text. They read the
# stitched top SPEF of flat-spef.
FLAT_CASES = tests/cases/checks
FLAT_CASE_LOGS = $(FLAT_BUILD)/cases

define flat_expect_failure
	@mkdir -p $(FLAT_CASE_LOGS)/$(1)
	@if $(3) > $(FLAT_CASE_LOGS)/$(1).log 2>&1; then echo "$(1): passed a bad input"; exit 1; fi
	@grep -qF -- '$(2)' $(FLAT_CASE_LOGS)/$(1).log || { echo "$(1): failed without '$(2)'"; tail -5 $(FLAT_CASE_LOGS)/$(1).log; exit 1; }
	@echo "$(1): failed as expected: $$(grep -F -- '$(2)' $(FLAT_CASE_LOGS)/$(1).log | head -1)"
endef

# The one-net case is cut from the partition's own SPEF at run time: the
# header and the first net, so no extracted file is kept in the project.
flat-cases: flat-spef
	@mkdir -p $(FLAT_CASE_LOGS)
	awk '{ print } /^\*END/ { exit }' $(FLAT_PARTITION_SPEF) > $(FLAT_CASE_LOGS)/flat_partition_one_net.spef
	$(call flat_expect_failure,flat_partition_one_net,without parasitics,$(FLAT_ENV) \
	  FLAT_PARTITION_SPEF=$(FLAT_CASE_LOGS)/flat_partition_one_net.spef GRADE=850 FLAT_MODE=func FLAT_CORNER=SS \
	  FLAT_REPORTS=$(FLAT_CASE_LOGS)/flat_partition_one_net FLAT_SDC=constraints/havelock_dcs.func.sdc \
	  $(FLAT_STA) scripts/flat_timing.tcl)
	$(call flat_expect_failure,flat_missing_spef,missing input,$(FLAT_ENV) \
	  FLAT_PARTITION_SPEF=$(FLAT_CASES)/flat_partition_absent.spef GRADE=850 FLAT_MODE=func FLAT_CORNER=SS \
	  FLAT_REPORTS=$(FLAT_CASE_LOGS)/flat_missing_spef FLAT_SDC=constraints/havelock_dcs.func.sdc \
	  $(FLAT_STA) scripts/flat_timing.tcl)
	$(call flat_expect_failure,flat_untimed_output,output ports without a timed path,$(FLAT_ENV) \
	  GRADE=850 FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORTS=$(FLAT_CASE_LOGS)/flat_untimed_output \
	  FLAT_SDC=$(FLAT_CASES)/flat_untimed_output.sdc $(FLAT_STA) scripts/flat_timing.tcl)
	$(call flat_expect_failure,port_budgets_tight,pin budgets missed,env $(FLAT_ENV) \
	  FLAT_BUDGET_PINS='*' FLAT_BUDGET_SKIP='scan_*' FLAT_BUDGET_INPUT_MIN=$(FLAT_BUDGET_INPUT_MIN) \
	  $$(cat $(FLAT_CASES)/port_budgets_tight.env) GRADE=850 FLAT_MODE=func FLAT_CORNER=SS \
	  FLAT_REPORTS=$(FLAT_CASE_LOGS)/port_budgets_tight FLAT_SDC=constraints/havelock_dcs.func.sdc \
	  $(FLAT_STA) scripts/check_port_budgets.tcl)
	$(call flat_expect_failure,port_budgets_scan_en,4 pin budgets missed,env $(FLAT_ENV) \
	  FLAT_BUDGET_PINS='scan_en' FLAT_BUDGET_SKIP= FLAT_BUDGET_ROWS='scan_en' FLAT_BUDGET_INPUT=$(FLAT_BUDGET_SCAN) \
	  FLAT_BUDGET_INPUT_MIN=$(FLAT_BUDGET_SCAN_MIN) FLAT_BUDGET_OUTPUT=$(FLAT_BUDGET_SCAN) \
	  $$(cat $(FLAT_CASES)/port_budgets_scan_en.env) GRADE=850 FLAT_MODE=shift FLAT_CORNER=SS \
	  FLAT_REPORTS=$(FLAT_CASE_LOGS)/port_budgets_scan_en FLAT_SDC=constraints/havelock_dcs.shift.sdc \
	  $(FLAT_STA) scripts/check_port_budgets.tcl)
	$(call flat_expect_failure,flat_margin_over_slack,under the 5000 ps margin,$(FLAT_ENV) \
	  FLAT_MARGIN=5000 GRADE=850 FLAT_MODE=func FLAT_CORNER=FF FLAT_REPORTS=$(FLAT_CASE_LOGS)/flat_margin_over_slack \
	  FLAT_SDC=constraints/havelock_dcs.func.sdc $(FLAT_STA) scripts/flat_timing.tcl)
	$(call flat_expect_failure,port_budgets_margin,pin budgets missed,env $(FLAT_ENV) \
	  FLAT_BUDGET_PINS='*' FLAT_BUDGET_SKIP='scan_*' FLAT_BUDGET_INPUT=$(FLAT_BUDGET_INPUT) \
	  FLAT_BUDGET_INPUT_MIN=$(FLAT_BUDGET_INPUT_MIN) FLAT_BUDGET_OUTPUT=$(FLAT_BUDGET_OUTPUT) FLAT_BUDGET_MARGIN=200 \
	  GRADE=850 FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORTS=$(FLAT_CASE_LOGS)/port_budgets_margin \
	  FLAT_SDC=constraints/havelock_dcs.func.sdc $(FLAT_STA) scripts/check_port_budgets.tcl)
	$(call flat_expect_failure,flat_grade_unknown,is not one of,$(FLAT_ENV) \
	  GRADE=875 FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORTS=$(FLAT_CASE_LOGS)/flat_grade_unknown \
	  FLAT_SDC=constraints/havelock_dcs.func.sdc $(FLAT_STA) scripts/flat_timing.tcl)
	$(call flat_expect_failure,flat_grade_unset,GRADE is not set,env -u GRADE $(FLAT_ENV) \
	  FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORTS=$(FLAT_CASE_LOGS)/flat_grade_unset \
	  FLAT_SDC=constraints/havelock_dcs.func.sdc $(FLAT_STA) scripts/flat_timing.tcl)
	$(call flat_expect_failure,flat_grade_limits,is slower than the 1111.1 ps,$(FLAT_ENV) \
	  GRADE=850 FLAT_LIMITS=$(FLAT_LIMITS_900) FLAT_MODE=func FLAT_CORNER=SS \
	  FLAT_REPORTS=$(FLAT_CASE_LOGS)/flat_grade_limits FLAT_SDC=constraints/havelock_dcs.func.sdc \
	  $(FLAT_STA) scripts/flat_timing.tcl)
