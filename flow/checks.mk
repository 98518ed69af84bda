FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD ?= $(CURDIR)/build/checks
CHECKS_OPENROAD = openroad -exit -no_init -no_splash -threads 2

# INPUTS
# Each check reads the final view of its level where the flow has written
# one, else the placed database (the four-state run: the synthesized
# netlist). Any of these can be set on the command line.
CHECK_PARTITION_DB ?= $(firstword $(wildcard build/dcs_partition/results/6_final.odb) build/dcs_partition/results/3_place.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard build/havelock_dcs/results/6_final.odb) build/havelock_dcs/results/3_place.odb)
CHECK_PARTITION_NETLIST ?= $(firstword $(wildcard build/dcs_partition/results/6_final.v) build/dcs_partition/results/3_place.odb)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard build/havelock_dcs/results/6_final.v) build/havelock_dcs/results/3_place.odb)
CHECK_ROUTED_TOP_DB ?= build/havelock_dcs/results/6_final.odb
CHECK_PARTITION_REPORT ?= build/signoff/dcs_partition/report.json
CHECK_TOP_REPORT ?= build/signoff/havelock_dcs/report.json
CHECK_PARTITION_900_REPORT ?= build/signoff/dcs_partition_900/report.json
CHECK_TOP_900_REPORT ?= build/signoff/havelock_dcs_900/report.json
CHECK_PARTITION_ECO_DB ?= build/dcs_partition_eco1/results/6_final.odb
CHECK_TOP_ECO_DB ?= build/havelock_dcs_eco1/results/6_final.odb
CHECK_PARTITION_ECO_NETLIST ?= build/dcs_partition_eco1/results/6_final.v
CHECK_TOP_ECO_NETLIST ?= build/havelock_dcs_eco1/results/6_final.v
CHECK_PARTITION_ECO_USED ?= build/dcs_partition_eco1/results/spares_used.tsv
CHECK_TOP_ECO_USED ?= build/havelock_dcs_eco1/results/spares_used.tsv
CHECK_XSTATE_RTL ?=
CHECK_XSTATE_NETLISTS ?= $(firstword $(wildcard build/havelock_dcs/results/6_final.v) build/havelock_dcs/results/1_2_yosys.v) \
  $(firstword $(wildcard build/dcs_partition/results/6_final.v) build/dcs_partition/results/1_2_yosys.v) \
  models/fakeregfile_128x64.v

# COMMANDS
# Settings go in front of each command as environment variables, so that a
# bad case can override one by naming it again.
SCAN_PARTITION_ENV = FLOW_HOME=$(FLOW_HOME) SCAN_LEVEL=dcs_partition SCAN_DESIGN=$(CHECK_PARTITION_NETLIST)
SCAN_TOP_ENV = FLOW_HOME=$(FLOW_HOME) SCAN_LEVEL=havelock_dcs SCAN_DESIGN=$(CHECK_TOP_NETLIST) \
  SCAN_PARTITION_DESIGN=$(CHECK_PARTITION_NETLIST)
SLVT_ENV = SLVT_PARTITION_ODB=$(CHECK_PARTITION_DB) SLVT_TOP_ODB=$(CHECK_TOP_DB)
ORDER_ENV = ORDER_ODB=$(CHECK_ROUTED_TOP_DB) ORDER_FILE=flow/pin_order/south_edge.order

# The spare flops beside the AXI4-Lite slave sit on the divided clock, whose
# root is the divider's output buffer. Every other spare flop is on clk.
SPARES_PARTITION_ENV = SPARES_ODB=$(CHECK_PARTITION_DB) SPARES_LEVEL=dcs_partition SPARES_ROOTS='*:clk' \
  SPARES_LIST=$(CHECKS_BUILD)/spares_dcs_partition.csv
SPARES_TOP_ENV = SPARES_ODB=$(CHECK_TOP_DB) SPARES_LEVEL=havelock_dcs \
  SPARES_ROOTS='spare_register_u_axi_slave:u_clock_divider/u_axi_clk_buf *:clk' \
  SPARES_LIST=$(CHECKS_BUILD)/spares_havelock_dcs.csv

# The change's databases carry the list of spares that it used. The free
# list keeps the base's name with _eco1 added, and the used spares go to the
# same name with _used added.
SCAN_PARTITION_ECO_ENV = $(SCAN_PARTITION_ENV) SCAN_DESIGN=$(CHECK_PARTITION_ECO_NETLIST)
SCAN_TOP_ECO_ENV = $(SCAN_TOP_ENV) SCAN_DESIGN=$(CHECK_TOP_ECO_NETLIST) SCAN_PARTITION_DESIGN=$(CHECK_PARTITION_ECO_NETLIST)
SPARES_PARTITION_ECO_ENV = $(SPARES_PARTITION_ENV) SPARES_ODB=$(CHECK_PARTITION_ECO_DB) \
  SPARES_LIST=$(CHECKS_BUILD)/spares_dcs_partition_eco1.csv SPARES_USED=$(CHECK_PARTITION_ECO_USED)
SPARES_TOP_ECO_ENV = $(SPARES_TOP_ENV) SPARES_ODB=$(CHECK_TOP_ECO_DB) \
  SPARES_LIST=$(CHECKS_BUILD)/spares_havelock_dcs_eco1.csv SPARES_USED=$(CHECK_TOP_ECO_USED)

.PHONY: checks check-scan-shift check-reset-xstate check-reset-xstate-netlist check-slvt check-channels \
  check-south-order check-read-latency check-ir-sum check-spares checks-cases \
  check-spares-eco check-scan-shift-eco checks-eco-cases

checks: check-scan-shift check-reset-xstate check-reset-xstate-netlist check-slvt check-channels \
  check-south-order check-read-latency check-ir-sum check-spares

check-scan-shift:
	$(SCAN_PARTITION_ENV) SCAN_RUN=$(CHECKS_BUILD)/scan_shift_dcs_partition python3 scripts/check_scan_shift.py
	$(SCAN_TOP_ENV) SCAN_RUN=$(CHECKS_BUILD)/scan_shift_havelock_dcs python3 scripts/check_scan_shift.py

# The RTL's own run reads the design's file list unless CHECK_XSTATE_RTL
# names other sources.
check-reset-xstate:
	FLOW_HOME=$(FLOW_HOME) XSTATE_RUN=$(CHECKS_BUILD)/reset_xstate XSTATE_SOURCES="$(CHECK_XSTATE_RTL)" \
	  python3 scripts/check_reset_xstate.py

check-reset-xstate-netlist:
	FLOW_HOME=$(FLOW_HOME) XSTATE_RUN=$(CHECKS_BUILD)/reset_xstate_netlist XSTATE_SOURCES="$(CHECK_XSTATE_NETLISTS)" \
	  python3 scripts/check_reset_xstate.py

check-slvt:
	$(SLVT_ENV) $(CHECKS_OPENROAD) scripts/check_slvt_share.tcl

check-channels:
	CHANNEL_ODB=$(CHECK_TOP_DB) $(CHECKS_OPENROAD) scripts/check_channels.tcl

check-south-order:
	$(ORDER_ENV) $(CHECKS_OPENROAD) scripts/check_south_order.tcl

check-read-latency:
	python3 scripts/check_read_latency.py $(CHECK_TOP_REPORT)

# Power, and so the drop, rises with the clock, so each grade is summed from
# its own pair of reports.
CHECK_IR_NAMES ?= dcs_partition havelock_dcs
CHECK_IR_NAMES_900 ?= dcs_partition_900 havelock_dcs_900

check-ir-sum:
	status=0; \
	python3 scripts/check_ir_sum.py --names $(CHECK_IR_NAMES) $(CHECK_PARTITION_REPORT) $(CHECK_TOP_REPORT) || status=1; \
	python3 scripts/check_ir_sum.py --names $(CHECK_IR_NAMES_900) \
	  $(CHECK_PARTITION_900_REPORT) $(CHECK_TOP_900_REPORT) || status=1; \
	exit $$status

# Both levels run even where the first fails, so that both spare lists are
# written for the hand-off.
check-spares:
	mkdir -p $(CHECKS_BUILD)
	status=0; \
	$(SPARES_PARTITION_ENV) $(CHECKS_OPENROAD) scripts/check_spares.tcl || status=1; \
	$(SPARES_TOP_ENV) $(CHECKS_OPENROAD) scripts/check_spares.tcl || status=1; \
	exit $$status

# RELEASE 1.2.1 CHANGE
check-spares-eco:
	mkdir -p $(CHECKS_BUILD)
	status=0; \
	$(SPARES_PARTITION_ECO_ENV) $(CHECKS_OPENROAD) scripts/check_spares.tcl || status=1; \
	$(SPARES_TOP_ECO_ENV) $(CHECKS_OPENROAD) scripts/check_spares.tcl || status=1; \
	exit $$status

check-scan-shift-eco:
	$(SCAN_PARTITION_ECO_ENV) SCAN_RUN=$(CHECKS_BUILD)/scan_shift_dcs_partition_eco1 python3 scripts/check_scan_shift.py
	$(SCAN_TOP_ECO_ENV) SCAN_RUN=$(CHECKS_BUILD)/scan_shift_havelock_dcs_eco1 python3 scripts/check_scan_shift.py

# BAD INPUTS
# Each case must make its check fail and print the given text. The cases
# that plant a fault in a database or netlist need the placed views.
CHECK_CASES = tests/cases/checks
CHECK_CASE_LOGS = $(CHECKS_BUILD)/cases

define check_expect_failure
	@mkdir -p $(CHECK_CASE_LOGS)
	@if $(3) > $(CHECK_CASE_LOGS)/$(1).log 2>&1; then echo "$(1): passed a bad input"; exit 1; fi
	@grep -qF -- '$(2)' $(CHECK_CASE_LOGS)/$(1).log || { echo "$(1): failed without '$(2)'"; cat $(CHECK_CASE_LOGS)/$(1).log; exit 1; }
	@echo "$(1): failed as expected: $$(grep -F -- '$(2)' $(CHECK_CASE_LOGS)/$(1).log | head -1)"
endef

checks-cases:
	$(call check_expect_failure,scan_shift_gate_test_enable,8 chains wrong,$(SCAN_PARTITION_ENV) \
	  SCAN_RUN=$(CHECK_CASE_LOGS)/scan_shift_gate_test_enable SCAN_CASE=$(CHECK_CASES)/scan_shift_gate_test_enable.tie \
	  python3 scripts/check_scan_shift.py)
	$(call check_expect_failure,scan_shift_flop_enable,1 chains wrong,$(SCAN_PARTITION_ENV) \
	  SCAN_RUN=$(CHECK_CASE_LOGS)/scan_shift_flop_enable SCAN_CASE=$(CHECK_CASES)/scan_shift_flop_enable.tie \
	  python3 scripts/check_scan_shift.py)
	$(call check_expect_failure,scan_shift_missing,cannot read the netlist or database,$(SCAN_PARTITION_ENV) \
	  SCAN_RUN=$(CHECK_CASE_LOGS)/scan_shift_missing SCAN_DESIGN=$(CHECK_CASES)/missing.v python3 scripts/check_scan_shift.py)
	$(call check_expect_failure,reset_xstate_divider,in reset: unknown or high axi_awready,FLOW_HOME=$(FLOW_HOME) \
	  XSTATE_RUN=$(CHECK_CASE_LOGS)/reset_xstate_divider XSTATE_REPLACE=$(CHECK_CASES)/reset_xstate_divider.sv \
	  python3 scripts/check_reset_xstate.py)
	$(call check_expect_failure,slvt_share_swap,SLVT share FAIL,$(SLVT_ENV) SLVT_CASE=$(CHECK_CASES)/slvt_share_swap.tcl \
	  $(CHECKS_OPENROAD) scripts/check_slvt_share.tcl)
	$(call check_expect_failure,channels_taller_die,FAIL  u_part_sw north: channel of,CHANNEL_ODB=$(CHECK_TOP_DB) \
	  CHANNEL_CASE=$(CHECK_CASES)/channels_taller_die.tcl $(CHECKS_OPENROAD) scripts/check_channels.tcl)
	$(call check_expect_failure,channels_wider_die,FAIL  u_part_ne east: channel of,CHANNEL_ODB=$(CHECK_TOP_DB) \
	  CHANNEL_CASE=$(CHECK_CASES)/channels_wider_die.tcl $(CHECKS_OPENROAD) scripts/check_channels.tcl)
	$(call check_expect_failure,south_order_swap,upd1_data[5] on the die,$(ORDER_ENV) ORDER_ODB=$(CHECK_TOP_DB) \
	  ORDER_CASE=$(CHECK_CASES)/south_order_swap.tcl $(CHECKS_OPENROAD) scripts/check_south_order.tcl)
	$(call check_expect_failure,latency_nine,the plan gives 8,python3 scripts/check_read_latency.py $(CHECK_CASES)/latency_nine.json)
	$(call check_expect_failure,latency_missing,gives no read_latency_max,\
	  python3 scripts/check_read_latency.py $(CHECK_CASES)/latency_missing.json)
	$(call check_expect_failure,ir_sum_over,3.070%  FAIL,\
	  python3 scripts/check_ir_sum.py $(CHECK_CASES)/ir_partition.json $(CHECK_CASES)/ir_top_over.json)
	$(call check_expect_failure,ir_sum_missing,has no measured drop/NET item,\
	  python3 scripts/check_ir_sum.py $(CHECK_CASES)/ir_partition.json $(CHECK_CASES)/ir_top_missing.json)
	$(call check_expect_failure,ir_sum_wrong_grade,not dcs_partition_900,\
	  python3 scripts/check_ir_sum.py --names dcs_partition_900 havelock_dcs_900 \
	  $(CHECK_CASES)/ir_partition.json $(CHECK_CASES)/ir_top_over.json)
	$(call check_expect_failure,spares_cluster_removed,FAIL  reach sdfh:,$(SPARES_PARTITION_ENV) \
	  SPARES_LIST=$(CHECK_CASE_LOGS)/spares_cluster_removed.csv SPARES_CASE=$(CHECK_CASES)/spares_cluster_removed.tcl \
	  $(CHECKS_OPENROAD) scripts/check_spares.tcl)
	$(call check_expect_failure,spares_tie_lost,not a tie net of spare_plain_,$(SPARES_PARTITION_ENV) \
	  SPARES_LIST=$(CHECK_CASE_LOGS)/spares_tie_lost.csv SPARES_CASE=$(CHECK_CASES)/spares_tie_lost.tcl \
	  $(CHECKS_OPENROAD) scripts/check_spares.tcl)

# Bad inputs of the change's spare check, planted in its own databases and
# lists.
checks-eco-cases:
	$(call check_expect_failure,spares_used_no_list,not a tie net of spare_register_u_regs,$(SPARES_TOP_ECO_ENV) \
	  SPARES_LIST=$(CHECK_CASE_LOGS)/spares_used_no_list.csv SPARES_USED= $(CHECKS_OPENROAD) scripts/check_spares.tcl)
	$(call check_expect_failure,spares_used_unlisted,not a tie net of spare_,$(SPARES_PARTITION_ECO_ENV) \
	  SPARES_LIST=$(CHECK_CASE_LOGS)/spares_used_unlisted.csv SPARES_CASE=$(CHECK_CASES)/spares_used_unlisted.tcl \
	  $(CHECKS_OPENROAD) scripts/check_spares.tcl)
	$(call check_expect_failure,spares_used_idle,but every pin is still on its tie net,$(SPARES_PARTITION_ECO_ENV) \
	  SPARES_LIST=$(CHECK_CASE_LOGS)/spares_used_idle.csv SPARES_CASE=$(CHECK_CASES)/spares_used_idle.tcl \
	  $(CHECKS_OPENROAD) scripts/check_spares.tcl)
	$(call check_expect_failure,spares_used_not_spare,but not a spare,$(SPARES_PARTITION_ECO_ENV) \
	  SPARES_LIST=$(CHECK_CASE_LOGS)/spares_used_not_spare.csv SPARES_CASE=$(CHECK_CASES)/spares_used_not_spare.tcl \
	  $(CHECKS_OPENROAD) scripts/check_spares.tcl)
	$(call check_expect_failure,scan_shift_eco_flop_enable,1 chains wrong,$(SCAN_TOP_ECO_ENV) \
	  SCAN_RUN=$(CHECK_CASE_LOGS)/scan_shift_eco_flop_enable SCAN_CASE=$(CHECK_CASES)/scan_shift_eco_flop_enable.tie \
	  python3 scripts/check_scan_shift.py)
