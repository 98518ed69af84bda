PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_FLOW := $(PROJECT_ROOT)/flow/dcs_partition
SHARED_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = dcs_partition
export DESIGN_NICKNAME = dcs_partition
export PLATFORM = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/designs/dcs_partition.json))
export FUNC_SDC = $(PROJECT_ROOT)/constraints/dcs_partition.func.sdc
export SDC_FILE = $(PARTITION_FLOW)/flow.sdc
export FLOW_SDC = $(PARTITION_FLOW)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176.5

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# The first threshold voltage gives the flops and clock buffers.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SHARED_SCRIPTS)/set_rc.tcl

# SYNTHESIS
# The stock adder map and ABC pass inside synth give slow carry chains at
# this clock, so both are off and the speed script maps the whole netlist.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# Outline from the first synthesis, see the partition floorplan note.
export DIE_AREA = 0 0 86.4 112.32
export CORE_AREA = 0 0 85.32 112.32
export FOOTPRINT_TCL = $(SHARED_SCRIPTS)/place_pins.tcl
export PIN_PLAN = $(PARTITION_FLOW)/pins.plan
export POST_FLOORPLAN_TCL = $(SHARED_SCRIPTS)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en
export MACRO_PLACEMENT_TCL = $(SHARED_SCRIPTS)/place_macros.tcl
export MACRO_PLAN = $(PARTITION_FLOW)/macros.plan
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(SHARED_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(SHARED_SCRIPTS)/pdn.tcl
export PDN_PIN_LAYER = M6
export PDN_STRAP_PITCH = 5.4

# PLACEMENT
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SHARED_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
