# level: partition
# expect: FAIL  layers: signal routing M2 to M7, limit M6
set ::env(MAX_ROUTING_LAYER) M7
