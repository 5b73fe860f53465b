# CLOCK WIRES
# The platform estimates clock wires at the M2 figure of about 51 ohm/um. The
# tree is routed on M4 to M6, so it is built against M5.
set_wire_rc -clock -layer M5
