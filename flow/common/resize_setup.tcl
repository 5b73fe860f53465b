# SCAN ENABLE TREE
# Case analysis holds scan_en in both modes, which hides its net from slew and
# capacitance repair. It is released for this step, so the enable tree to every
# scan flop and clock gate is buffered like any other net. Later stages read
# the SDC again with the case analysis in place.
unset_case_analysis [get_ports scan_en]
