# CLOCK WIRES
# The platform estimates clock wires with a lower layer's resistance. The tree's
# upper levels run on M5, so the estimate before routing follows that layer.
set_wire_rc -clock -layer M5
