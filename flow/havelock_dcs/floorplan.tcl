# DIVIDER BUFFER
# axi_clk is created on this buffer's output, so repair must keep it as it is.
set_dont_touch [get_cells u_clock_divider/u_axi_clk_buf]

# SCAN FLOPS
# The reset synchronizers stay plain flops, listed in SCAN_SKIP.
source $::env(SHARED_SCRIPTS)/scan_swap.tcl
