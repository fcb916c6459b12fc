# WIRE MODEL
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock wires run on M5 and above, not at the platform's 51 ohm/um default.
set_wire_rc -clock -layer M5
