source $::env(XTE_ROOT)/flow/common/scan_swap.tcl

# The crossing exceptions name flop pins, which the swap replaces, so they are
# read only now, on the scan flops.
read_sdc [file join [file dirname [info script]] xte_top_crossings.sdc]
