# level: top
# expect: FAIL  scan: 2 spine chains set
set ::env(SPINE_SCAN_CHAINS) 2
