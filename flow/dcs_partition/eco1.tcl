read_db $::env(ECO_BASE_ODB)
source $::env(SHARED_SCRIPTS)/eco_spares.tcl

eco_pool spare_register_u_regs

# REGISTER BUS INPUTS
# The port registers of the register bus give the decode through their QN
# pins, so an address bit that must be 0 reads 1 there. Each tap is the
# copy of the signal nearest the cluster that is routed below M5.
set request_n [eco_nearest_copy [eco_net_of [eco_inst {u_ingress/reg_req$_DFF_P_}] QN] $::eco_anchor 5]
set write_n [eco_nearest_copy [eco_net_of [eco_inst {u_ingress/reg_write$_DFF_P_}] QN] $::eco_anchor 5]
for {set bit 0} {$bit < 10} {incr bit} {
  set flop [eco_inst "u_ingress/reg_addr\[$bit\]\$_DFF_P_"]
  set address_n($bit) [eco_nearest_copy [eco_net_of $flop QN] $::eco_anchor 5]
}

# RING_HWM WRITE DECODE
# A write at word b x 0x40 + 0x04: bits 9:7, 5:3 and 1:0 low, bit 2 high,
# bit 6 the bucket. An AOI22 with its inputs in pairs is a NAND2, and an
# OAI22 with one input of each pair on tie-low is a NAND2 too.
set zero_98 [eco_gate nand2 hwm_zero_98_n Y [list A $address_n(9) B $address_n(8)] {}]
set zero_75 [eco_gate nand2 hwm_zero_75_n Y [list A $address_n(7) B $address_n(5)] {}]
set zero_43 [eco_gate nand2 hwm_zero_43_n Y [list A $address_n(4) B $address_n(3)] {}]
set zero_10 [eco_gate nand2 hwm_zero_10_n Y [list A $address_n(1) B $address_n(0)] {}]
set zero_high [eco_gate nor2 hwm_zero_high Y [list A $zero_98 B $zero_75] {}]
set zero_low [eco_gate nor2 hwm_zero_low Y [list A $zero_43 B $zero_10] {}]
set zero_n [eco_gate oai22 hwm_zero_n Y [list A1 $zero_high B1 $zero_low] {A2 low B2 low}]
set offset [eco_gate nor2 hwm_offset Y [list A $zero_n B $address_n(2)] {}]
set access [eco_gate nor2 hwm_write_access Y [list A $request_n B $write_n] {}]
set load_n [eco_gate aoi22 hwm_load_n Y [list A1 $offset A2 $access B1 $offset B2 $access] {}]
set bucket1 [eco_gate inv hwm_bucket1 Y [list A $address_n(6)] {}]

# HIGH-WATER MARK ENABLES
# Each bucket's mark gate takes the load as one more term of its enable,
# from the register cluster beside that bucket's statistics.
foreach bucket {0 1} select [list $bucket1 $address_n(6)] {
  set gate [eco_inst u_bucket$bucket/u_stats/u_hwm_gate/u_icg]
  set enable [eco_net_of $gate ENA]
  eco_pool spare_register_u_bucket${bucket}_u_stats
  set enable_n [eco_gate inv hwm_enable${bucket}_n Y [list A $enable] {}]
  set new_enable [eco_gate oai22 hwm_enable$bucket Y [list A1 $load_n A2 $select B1 $enable_n] {B2 low}]
  eco_break $gate ENA $new_enable
}

eco_finish
