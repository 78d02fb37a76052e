source $::env(PLATFORM_DIR)/setRC.tcl

# clock-tree wires are routed on M5 and above, and the platform's default clock estimate is 51 ohm/um
set_wire_rc -clock -layer M5

# the platform gives M8 and M9 no resistance; values from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
