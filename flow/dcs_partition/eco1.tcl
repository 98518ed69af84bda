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

# COUNTER ACCESS FLAGS
# Three spare flops on the ungated clock record whether CNT_INDEX,
# CNT_DATA_LO and CNT_DATA_HI were loaded since core reset, and QN gives
# each one's complement. The register cluster gives two, so the third
# comes from the statistics cluster of bucket 0. A flag's next state is
# its own value or its register's clock gate enable, held low in reset,
# since each enable is already the register's load term or reset.
eco_pool spare_register_u_regs
eco_gate sdfh index_loaded_n QN {} {}
set flag_flop(index) [eco_inst $::eco_last]
eco_gate sdfh lo_loaded_n QN {} {}
set flag_flop(lo) [eco_inst $::eco_last]
eco_pool spare_register_u_bucket0_u_stats
eco_gate sdfh hi_loaded_n QN {} {}
set flag_flop(hi) [eco_inst $::eco_last]

# Each flag's gates come from around its own flop.
foreach flag {index lo hi} {
  eco_pool [eco_cluster_of $flag_flop($flag)]
  set in_reset [eco_nearest_copy [eco_net_of [eco_inst {u_ingress/rst_n$_DFF_P_}] QN] $::eco_anchor 5]
  set loaded_n($flag) [eco_net_of $flag_flop($flag) QN]
  set loaded($flag) [eco_gate inv ${flag}_loaded Y [list A $loaded_n($flag)] {}]
  set enable [eco_nearest_copy [eco_net_of [eco_inst u_regs/u_${flag}_gate/u_icg] ENA] $::eco_anchor 5]
  set idle [eco_gate nor2 ${flag}_idle Y [list A $loaded($flag) B $enable] {}]
  set next [eco_gate nor2 ${flag}_next Y [list A $idle B $in_reset] {}]
  eco_connect $flag_flop($flag) D $next
}

eco_pool spare_register_u_regs

# RESPONSE DECODE
# The error port register's AND5 takes the request, the counter space
# (address bits 9:2), the command word (bits 1:0) and the command check on
# the write data. The last two are told apart by the port registers behind
# them.
set error_register [eco_inst {u_ingress/pin_reg_err$_DFF_P_}]
set error_old [eco_net_of $error_register D]
set error_gate [eco_through_buffers $error_old]
eco_master_is $error_gate AND5x*
set space_sources {}
for {set bit 2} {$bit < 10} {incr bit} { lappend space_sources "u_ingress/reg_addr\[$bit\]\$_DFF_P_" }
set command_invalid ""
set counter_space ""
foreach pin {A B C D E} {
  set net [eco_net_of $error_gate $pin]
  set sources [eco_cone_sources $net 8]
  if {[llength $sources] == 32 && [llength [lsearch -all -inline -glob $sources {u_ingress/reg_wdata*}]] == 32} {
    set command_invalid $net
  } elseif {$sources eq [lsort $space_sources]} {
    set counter_space $net
  }
}
if {$command_invalid eq "" || $counter_space eq ""} { eco_fail "command check or counter space not found at [$error_gate getName]" }
set counter_space [eco_nearest_copy $counter_space $::eco_anchor 5]

# COMMAND REFUSAL
# The command check's loads take command_valid & index loaded & (command 1
# or both data halves loaded) instead, so that the start, the
# acknowledge and the error all follow it. A valid command is 1 or 2, so
# write data bit 1 tells them apart.
set command_loads {}
foreach net [eco_tree $command_invalid] {
  if {$net ne $command_invalid} { eco_fail "the command check [$command_invalid getName] is buffered" }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend command_loads [list [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
}
set wdata1 [eco_inverse [eco_net_of [eco_inst {u_ingress/reg_wdata[1]$_DFF_P_}] QN] wdata1]
set command_index [eco_gate nor2 command_index Y [list A $command_invalid B $loaded_n(index)] {}]
set data_loaded_n [eco_gate nand2 data_loaded_n Y [list A $loaded(lo) B $loaded(hi)] {}]
set command_data [eco_gate nand2 command_data Y [list A $wdata1 B $data_loaded_n] {}]
set command_refused [eco_gate nand2 command_refused Y [list A $command_index B $command_data] {}]
foreach load $command_loads {
  eco_break [lindex $load 0] [lindex $load 1] $command_refused
}

# READ REFUSAL
# Words 0 to 2 of the counter space answer SLVERR while their register is
# not loaded: !a1 & ((!a0 & !index) | (a0 & !lo)) | (a1 & !a0 & !hi).
set address(0) [eco_inverse $address_n(0) address0]
set address(1) [eco_inverse $address_n(1) address1]
set index_or_a0 [eco_gate nand2 read_index_or_a0 Y [list A $address_n(0) B $loaded_n(index)] {}]
set lo_word_n [eco_gate nand2 read_lo_word_n Y [list A $address(0) B $loaded_n(lo)] {}]
set low_words [eco_gate nand2 read_low_words Y [list A $index_or_a0 B $lo_word_n] {}]
set low_refused_n [eco_gate nand2 read_low_refused_n Y [list A $address_n(1) B $low_words] {}]
set hi_word [eco_gate nor2 read_hi_word Y [list A $address(0) B $loaded(hi)] {}]
set hi_refused_n [eco_gate nand2 read_hi_refused_n Y [list A $address(1) B $hi_word] {}]
set word_refused [eco_gate nand2 read_word_refused Y [list A $low_refused_n B $hi_refused_n] {}]
set request [eco_inverse $request_n request]
set read_access_n [eco_gate nand2 read_access_n Y [list A $request B $write_n] {}]
set space_refused_n [eco_gate nand2 read_space_refused_n Y [list A $word_refused B $counter_space] {}]
set read_refused [eco_gate nor2 read_refused Y [list A $space_refused_n B $read_access_n] {}]
set error_n [eco_gate nor2 error_n Y [list A $error_old B $read_refused] {}]
set error [eco_gate inv error Y [list A $error_n] {}]
eco_break $error_register D $error

# SCAN STITCH
foreach flag {index lo hi} {
  eco_pool [eco_cluster_of $flag_flop($flag)]
  eco_stitch $flag_flop($flag) ${flag}_loaded
}

eco_finish
