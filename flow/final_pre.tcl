# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report. They take the extraction rules' figures, and M7's
# capacitance, since no signal runs on them.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47030e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47030e-01
