source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5, whose resistance is well below the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5
