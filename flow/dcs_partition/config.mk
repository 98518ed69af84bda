PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PARTITION_FLOW := $(PROJECT_ROOT)/flow/dcs_partition
export SHARED_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = dcs_partition
export DESIGN_NICKNAME = dcs_partition
export PLATFORM = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/designs/dcs_partition.json))
export FUNC_SDC = $(PROJECT_ROOT)/constraints/dcs_partition.func.sdc
export SDC_FILE = $(PARTITION_FLOW)/flow.sdc
export FLOW_SDC = $(PARTITION_FLOW)/flow.sdc
# The flow closes the 900 MHz grade, the faster row of the constraints'
# table, so that one layout serves both grades.
export GRADE = 900
export ABC_CLOCK_PERIOD_IN_PS = 1111.1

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
# The typical corner serves only the view that sign-off reads at the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SHARED_SCRIPTS)/set_rc.tcl

# SYNTHESIS
# The stock adder map and ABC pass inside synth give slow carry chains at
# this clock, so both are off and the speed script maps the whole netlist.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# Outline from the synthesis at FWD_DEPTH 8: cells and macros over 0.54,
# 1.3 tall to 1 wide, on the site grid and an even number of rows. The core
# stands one row in from the north and south edges, because pdngen drops the
# vias of a rail that lies on the die edge.
export DIE_AREA = 0 0 85.158 110.70
export CORE_AREA = 0 0.27 85.158 110.43
export FOOTPRINT_TCL = $(SHARED_SCRIPTS)/place_pins.tcl
export PIN_PLAN = $(PARTITION_FLOW)/pins.plan
export POST_FLOORPLAN_TCL = $(SHARED_SCRIPTS)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en
export MACRO_PLACEMENT_TCL = $(SHARED_SCRIPTS)/place_macros.tcl
export MACRO_PLAN = $(PARTITION_FLOW)/macros.plan
export POST_MACRO_PLACE_TCL = $(SHARED_SCRIPTS)/check_macros.tcl
# Each macro's 64 write-mask pins stay on their one tie net.
export SKIP_REPAIR_TIE_FANOUT = 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(SHARED_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(SHARED_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(SHARED_SCRIPTS)/check_supply.tcl
export PDN_PIN_LAYER = M6
export PDN_STRAP_PITCH = 5.4
# M5 straps at half the M6 pitch, offset so that each macro channel (rows
# from 9.36 to 16.39 um and from 26.75 to 33.78 um) gets three via stacks
# within 1.5 um of its ends. At the stock offset one stack fell in a halo,
# and a channel row was fed from one side only (run P20).
export PDN_M5_PITCH = 2.7
export PDN_M5_OFFSET = 2.55
export PDN_M6_STRAP = 0.513 0.288 0.096

# PLACEMENT
# Repair aims 30% under the slew limit. At 20% a few long queue nets came
# out 1% over it once the routed partition was extracted (run S2), and with
# the ring's decode sized up for 900 MHz a buffer's 75 loads came out 2.5%
# over at FF (run S13).
export PLACE_DENSITY = 0.60
export SLEW_MARGIN = 30
# Chains are stitched by location once the cells are placed, and the
# constraint and supply checks follow.
export POST_GLOBAL_PLACE_TCL = $(PARTITION_FLOW)/global_place.tcl
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
# Spare clusters follow the stitch. A grid pitch of 16 um leaves every cell
# within 16 um of a cluster's centre, and a cluster spans about 3 um, so
# each kind stays within the 20 um reach after legalization. The register
# clusters stand beside the register slave and each bucket's statistics.
export SPARE_PITCH = 16
export SPARE_PLACE_REACH = 16.5
export SPARE_PIN_BAND = 1.0
export SPARE_CLOCK = clk
export SPARE_REGISTER_BLOCKS = u_regs:clk u_bucket0/u_stats:clk u_bucket1/u_stats:clk
export SPARE_PRUNE = 1
export POST_DETAIL_PLACE_TCL = $(PARTITION_FLOW)/detail_place.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SHARED_SCRIPTS)/post_cts.tcl
# Sign-off must keep 10 ps of setup and hold for a later metal-only change.
# At a hold margin of 15 ps sign-off read 9.3 to 12.3 ps at FF (runs P28
# and P29) and at 22 ps hold buffers grew from 1,464 to 3,200 and global
# routing overflowed at the top of the south macro row (run P26), so hold
# takes 18 ps. The register files get more hold and setup uncertainty in
# the flow's constraints (runs M5 and P28).
export HOLD_SLACK_MARGIN = 18
export SETUP_SLACK_MARGIN = 10
# After the tree, hold is repaired once more in a session of its own under
# the shift constraints, whose scan inputs may change 10 ps before the mean
# clock arrival and whose scan enable is free. It keeps the functional
# margin, since shift times the functional paths too, and 22 ps there took
# 1,790 more buffers (run P27).
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/dcs_partition.shift.sdc
export SHIFT_HOLD_SLACK_MARGIN = 18

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW)/global_route.tcl
