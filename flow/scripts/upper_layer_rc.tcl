# the platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021); values from the
# extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
