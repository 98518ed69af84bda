# A trial global route of the placed top, to read the overflow at the foot
# of the spine before the clock tree is built.
read_db $::env(CONGESTION_ODB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(CONGESTION_REPORT)
