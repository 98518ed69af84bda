export PLATFORM = asap7
export DESIGN_NAME = havelock_dcs
export DESIGN_NICKNAME = havelock_dcs

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_HOOKS = $(PROJECT_DIR)/flow/havelock_dcs

# PARTITION ABSTRACT
PARTITION_RESULTS ?= $(PROJECT_DIR)/build/dcs_partition/results
PARTITION_LEF = $(PARTITION_RESULTS)/dcs_partition.lef
PARTITION_SLOW_LIB = $(PARTITION_RESULTS)/dcs_partition_slow.lib
PARTITION_FAST_LIB = $(PARTITION_RESULTS)/dcs_partition_fast.lib
export ADDITIONAL_LEFS = $(wildcard $(PARTITION_LEF))
export ADDITIONAL_LIBS = $(wildcard $(PARTITION_SLOW_LIB))

# CORNERS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(PARTITION_SLOW_LIB))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(PARTITION_FAST_LIB))

# SYNTHESIS
# The partition stays a black box, but the SystemVerilog frontend elaborates
# its whole hierarchy, so every file of the design and the SRAM model is read.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/, \
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json) \
  models/fakeregfile_128x64.v)
export SDC_FILE = $(PROJECT_DIR)/constraints/havelock_dcs.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = dcs_partition fakeregfile_128x64
# Flattened names keep / between levels, so that the SDC and the scan swap
# find u_clock_divider/u_axi_clk_buf and the synchronizers as in the RTL.
export SYNTH_HIER_SEPARATOR = /

# FLOORPLAN
# The die is two partitions wide plus the spine, and two high plus the
# channel between each stacked pair. Both are multiples of the site and row.
export SPINE_WIDTH = 30.024
export PARTITION_CHANNEL = 8.1
TOP_DIE := $(shell awk -v spine=$(SPINE_WIDTH) -v channel=$(PARTITION_CHANNEL) \
  '$$1 == "SIZE" {printf "0 0 %.3f %.3f", 2 * $$2 + spine, 2 * $$4 + channel; exit}' $(PARTITION_LEF) 2>/dev/null)
export DIE_AREA = $(TOP_DIE)
export CORE_AREA = $(TOP_DIE)
export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/place_partitions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PIN_ORDER_FILE = $(PROJECT_DIR)/flow/pin_order/south_edge.order
export IO_CONSTRAINTS = $(TOP_HOOKS)/place_pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_HOOKS)/floorplan.tcl
export PDN_TCL = $(TOP_HOOKS)/pdn.tcl
export SPINE_SCAN_CHAINS = 6

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_HOOKS)/layer_rc.tcl
