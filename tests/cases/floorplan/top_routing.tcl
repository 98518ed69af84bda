# level: top
# expect: FAIL  layers: signal routing M2 to M8
set ::env(MAX_ROUTING_LAYER) M8
