read_db $::env(ECO_BASE_ODB)
source $::env(SHARED_SCRIPTS)/eco_spares.tcl
eco_pool spare_register_u_regs

# EXISTING LOGIC
# The error capture reaches the clear through one AOI21, which gives
# VALID & ~clear to both the capture gate's enable and VALID's next state.
set capture_gate [eco_inst u_regs/u_capture_gate/u_icg]
set capture_driver [eco_driver [eco_net_of $capture_gate ENA]]
eco_master_is $capture_driver AOI21x*
set kept_valid [eco_net_of $capture_driver B]
set kept_driver [eco_driver $kept_valid]
eco_master_is $kept_driver AOI21x*
set clear_region [eco_net_of $kept_driver A1]
set clear_access [eco_net_of $kept_driver A2]
set drop0_n [eco_net_of $capture_driver A2]
set drop1_n [eco_net_of $capture_driver A1]
eco_master_is [eco_driver $drop0_n] SDFH*
eco_master_is [eco_driver $drop1_n] SDFH*

set valid_flop [eco_inst {u_regs/error_valid$_SDFF_PN0_}]
set valid_next [eco_driver [eco_net_of $valid_flop D]]
eco_master_is $valid_next OA21x*
set drop_any [eco_net_of $valid_next A2]
set reset_n [eco_net_of $valid_next B]

set wdata31_n [eco_net_of [eco_inst {u_axi_slave/core_wdata[31]$_DFF_P_}] QN]
set wdata28_n [eco_net_of [eco_inst {u_axi_slave/core_wdata[28]$_DFF_P_}] QN]

# Bit 28 of the result register: response data when a partition answers,
# else the top word selected by the address, which enters on B2.
set result28 [eco_inst {u_regs/core_rdata[28]$_DFF_P_}]
set result28_mux [eco_through_buffers [eco_net_of $result28 D]]
eco_master_is $result28_mux OAI22x*
set words01_28 [eco_net_of $result28_mux B2]
foreach bit {2 3 4} {
  set address$bit [eco_net core_addr\[$bit\]]
  eco_master_is [eco_driver [set address$bit]] INVx*
}

# MORE
# A spare flop of the cluster on the ungated clock. Its QN gives ~MORE,
# and its next state is built below.
eco_gate sdfh more_n QN {} {}
set more_flop [eco_inst $::eco_last]
set more_n [eco_net eco1_more_n]

# VALID CLEAR
# The clear's access term is qualified with write data bit 31 where it
# enters the AOI21, so that capture and VALID both see the new clear.
set access_n [eco_gate inv clear_access_n Y [list A $clear_access] {}]
set clear_valid [eco_gate nor2 clear_valid Y [list A $access_n B $wdata31_n] {}]
eco_break $kept_driver A2 $clear_valid

# MORE NEXT STATE
# more_next = reset_n & ((drop0 & drop1) | (drop & VALID & ~clear_valid) | (MORE & ~clear_more))
set drop_both [eco_gate nor2 drop_both Y [list A $drop0_n B $drop1_n] {}]
set lost_n [eco_gate nand2 drop_lost_n Y [list A $drop_any B $kept_valid] {}]
set clear_n [eco_gate nand2 clear_n Y [list A $clear_region B $clear_access] {}]
set more [eco_gate inv more Y [list A $more_n] {}]
set hold_n [eco_gate aoi22 more_hold_n Y [list A1 $more A2 $clear_n B1 $more B2 $wdata28_n] {}]
set lost_or_hold [eco_gate nand2 more_lost_or_hold Y [list A $lost_n B $hold_n] {}]
set reset_copy [eco_nearest_copy $reset_n $::eco_anchor]
set next_n [eco_gate oai22 more_next_n Y [list A1 $drop_both A2 $lost_or_hold B1 $reset_copy] {B2 low}]
set next [eco_gate nor2 more_next Y [list A $next_n] {B low}]
eco_connect $more_flop D $next

# READ DATA BIT 28
# MORE enters the top word mux of bit 28 where words 0 and 1 do, gated by
# the ERROR_INFO word (address bits 4:2 = 2). The term is built from
# two-input gates, since every cluster keeps its last AOI22 and OAI22.
set word2_low [eco_gate nor2 word2_low Y [list A $address4 B $address2] {}]
set word2_n [eco_gate nand2 word2_n Y [list A $word2_low B $address3] {}]
set word2_more [eco_gate nor2 word2_more Y [list A $word2_n B $more_n] {}]
set words01_n [eco_gate inv words01_28_n Y [list A $words01_28] {}]
set word_bit28 [eco_gate nor2 word_bit28 Y [list A $words01_n B $word2_more] {}]
eco_break $result28_mux B2 $word_bit28

# SCAN STITCH
eco_stitch $more_flop more

eco_finish
