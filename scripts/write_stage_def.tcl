read_db $::env(DIGEST_ODB)
source flow/scripts/sort_net_pins.tcl
write_def $::env(DIGEST_DEF)
