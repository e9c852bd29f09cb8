# Wire values for estimates, once the design is loaded

source $kit/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the power grid analysis
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47e-01
