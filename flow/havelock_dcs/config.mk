export PLATFORM = asap7
export DESIGN_NAME = havelock_dcs
export DESIGN_NICKNAME = havelock_dcs

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_HOOKS = $(PROJECT_DIR)/flow/havelock_dcs
export SHARED_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# PARTITION ABSTRACT
PARTITION_RESULTS ?= $(PROJECT_DIR)/build/dcs_partition/results
PARTITION_LEF = $(PARTITION_RESULTS)/dcs_partition.lef
PARTITION_SLOW_LIB = $(PARTITION_RESULTS)/dcs_partition_slow.lib
PARTITION_FAST_LIB = $(PARTITION_RESULTS)/dcs_partition_fast.lib
export ADDITIONAL_LEFS = $(wildcard $(PARTITION_LEF))
export ADDITIONAL_LIBS = $(wildcard $(PARTITION_SLOW_LIB))

# CORNERS
# The first threshold voltage gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(PARTITION_SLOW_LIB))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(PARTITION_FAST_LIB))
# The typical corner serves only the block's own typical timing view.
PARTITION_TYPICAL_LIB = $(PARTITION_RESULTS)/dcs_partition_typical.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(wildcard $(PARTITION_TYPICAL_LIB))
export LAYER_PARASITICS_FILE = $(SHARED_SCRIPTS)/set_rc.tcl

# SYNTHESIS
# The partition stays a black box, but the SystemVerilog frontend elaborates
# from the whole file list, so every file of the design is read.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/, \
  $(shell jq -r '.files[]' $(PROJECT_DIR)/design.json) models/fakeregfile_128x64.v)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = dcs_partition
export FUNC_SDC = $(PROJECT_DIR)/constraints/havelock_dcs.func.sdc
export SDC_FILE = $(TOP_HOOKS)/flow.sdc
export FLOW_SDC = $(TOP_HOOKS)/flow.sdc
# The flow closes the 900 MHz grade, the faster row of the constraints'
# table, so that one layout serves both grades.
export GRADE = 900
export ABC_CLOCK_PERIOD_IN_PS = 1111.1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Flattened names keep / between levels, so that the SDC finds
# u_clock_divider/u_axi_clk_buf as in the RTL.
export SYNTH_HIER_SEPARATOR = /

# FLOORPLAN
# The die is two partitions wide plus the spine, and two high plus the
# channel between each stacked pair. The north pair must sit on the common
# grid of the partition's M4 and M6 pin tracks (0.192 um), so the channel is
# the first width from 8 um that puts it there. The die height is then
# rounded up to whole rows, which leaves the north pair less than a row
# below the die edge.
export SPINE_WIDTH = 30.024
export CHANNEL_MIN = 8.0
TOP_DIE := $(shell awk -v spine=$(SPINE_WIDTH) -v channel=$(CHANNEL_MIN) \
  '$$1 == "SIZE" { \
    width = int($$2 * 1000 + 0.5); height = int($$4 * 1000 + 0.5); gap = int(channel * 1000 + 0.5); \
    while ((height + gap) % 192) gap++; \
    rows = int((2 * height + gap + 269) / 270); \
    printf "0 0 %.3f %.3f", (2 * width) / 1000 + spine, rows * 0.27; exit }' \
  $(PARTITION_LEF) 2>/dev/null)
export DIE_AREA = $(TOP_DIE)
export CORE_AREA = $(TOP_DIE)
export PIN_ORDER_FILE = $(PROJECT_DIR)/flow/pin_order/south_edge.order
export FOOTPRINT_TCL = $(TOP_HOOKS)/place_pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_HOOKS)/floorplan.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_SKIP = u_core_reset_sync*stage* u_axi_reset_sync*stage*
export SPINE_SCAN_CHAINS = 6
export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/place_partitions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(SHARED_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(TOP_HOOKS)/pdn.tcl
# Vertical straps as offset, width, spacing and pitch. The pin rows keep
# clear of the M5 straps, whose ends meet the M5 pins at the die edge.
export TOP_M5_STRAPS = 0.3 0.12 0.072 5.4
export TOP_M7_STRAPS = 2.0 0.544 0.224 10.24

# PLACEMENT
# test_mode's inverter serves the bypass muxes of both reset synchronizers,
# at the two ends of the spine, but its net is constant under func's case
# analysis, so repair would see no slew on it (run Y1: 0.68 ns at SS). The
# case analysis is lifted while repair runs after placement.
export PRE_RESIZE_TCL = $(TOP_HOOKS)/resize_test_mode.tcl
export POST_RESIZE_TCL = $(TOP_HOOKS)/resize_test_mode.tcl
# Repair buffers nets to 70% of the slew limit. At the limit itself, the
# routed scan enable tree came out up to 22 ps over it (run top-9), and at
# 80% still 20 ps over (run Y4).
export SLEW_MARGIN = 30
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
# The core reset synchronizer is held by the lane pins at the foot of the
# spine during global placement. Once the cells are placed, it is released
# for legalization, the spine's chains are stitched by location, and the
# constraint check follows.
export PRE_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/place_reset_sync.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/global_place.tcl
export CORE_RESET_PORTS = upd0_ready upd1_ready rdq_ready rdr_valid
export CORE_RESET_OFFSET = 5.0
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
# Spare clusters follow the stitch, as in the partition. The cluster beside
# the AXI4-Lite slave takes the divided clock, the others the core clock.
export SPARE_PITCH = 16
export SPARE_PLACE_REACH = 16.5
export SPARE_PIN_BAND = 1.0
export SPARE_CLOCK = clk
export SPARE_REGISTER_BLOCKS = u_regs:clk u_axi_slave:axi_clk
# Every grid point is kept, because the clock trunk and the repair buffers
# come after the clusters: a trunk buffer stood 21.8 um from the nearest
# spare flop where a grid row had been dropped (run top-16).
export SPARE_PRUNE = 0

# CLOCK TREE
# The trunk runs from the clk pin down the spine to a root at the midpoint
# of the four partition clock pins, which two mirrored branches reach. The
# tree builder grows only the leaf trees below the root's taps, and each
# tap then gets delay buffers until its registers meet the partitions'
# registers, which sit behind their pins by the insertion delay in the
# partition's view.
export PRE_CTS_TCL = $(TOP_HOOKS)/clock_trunk.tcl
export TRUNK_BUFFER_CELL = BUFx12f_ASAP7_75t_L
export TRUNK_PITCH = 40
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export CLOCK_LEAF_CELL = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_HOOKS)/post_cts.tcl
# Sign-off must keep 10 ps of hold for a later metal-only change, and a
# flow margin of 15 ps left 9.8 ps at FF.
export HOLD_SLACK_MARGIN = 22
export SHIFT_SDC = $(PROJECT_DIR)/constraints/havelock_dcs.shift.sdc
export SHIFT_HOLD_SLACK_MARGIN = 22

# ROUTING
# A run that still has violations after 20 iterations is not converging, and
# its markers are read rather than waited on.
export DETAILED_ROUTE_END_ITERATION = 20

# FINAL REPORT AND GDS
# The partition's routed GDS is merged into the top's. It holds the
# register files only as empty cells, like the partition's own stream.
export PRE_FINAL_REPORT_TCL = $(TOP_HOOKS)/layer_rc.tcl
export ADDITIONAL_GDS = $(PARTITION_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
