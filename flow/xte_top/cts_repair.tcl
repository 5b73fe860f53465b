# LONG CLOCK NETS
# Splitting them here by groups of loads broke the tree builder's balance: a
# split of the divider's operand clock put its registers 151 ps later on
# global routes, and the remainder missed setup by 159 ps (R16's fourth
# tree). They are reported only.
source [file join [file dirname [info script]] clock_nets.tcl]
report_long_clock_nets 10

source [file join [file dirname [info script]] clock_trunk.tcl]

# REPAIR AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before repair.
# Reading them again redefines both clocks, which drops every exception that
# names a clock, so the crossing exceptions are read once more after them.
set ::clock_tree_built 1
read_sdc $::env(XTE_SDC)
read_sdc [file join [file dirname [info script]] xte_top_crossings.sdc]
set_propagated_clock [all_clocks]

# The enable reaches every tile's own enable tree, whose setup in the tile
# views (867 ps at SS) alone exceeds the flow's 600 ps bound, so repair
# stalled on the tile pins at -540 ps. From here on the flow takes no path
# from scan_en. A case value would have hidden the enable tree's slews from
# repair as well, and left 240 pins over the slew limit after routing (R05).
# The shift paths into SI keep their checks and get hold repair.
set_false_path -from [get_ports scan_en]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Slew and capacitance on the tree's loads and on the enable tree.
repair_design_helper

# Setup repair stops after a bounded number of passes, because paths that the
# logic itself leaves short would otherwise keep it going without gain.
repair_timing_helper -setup -max_passes $::env(XTE_SETUP_PASSES)

# CAPTURE CLOCK STAGES
# The misses that setup repair leaves sit on registers that capture long
# averaging and divider paths from a clock that arrives earlier than the
# launch clock, while their own outputs keep slack (R13: -37.8 ps after this
# repair, and -33.3 ps after the route). Their leaf buffers get delay stages
# here, before the route, with the flow's setup margin. Each round is
# followed by setup repair, and hold repair follows them all, since the
# stages take hold from the paths into those registers.
#
# The stages are chosen on global routes. On placement parasitics the stages
# and repair left -5.9 ps, and the same database read -49.6 ps at global
# route (R16's first tree), the divider's remainder worst.
source [file join [file dirname [info script]] capture_skew.tcl]
# The stage's environment drops the routing layers, which the platform's
# router settings read, so the flow's layers are given again here.
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_setup.tcl]
detailed_placement -max_displacement {1000 200}
global_route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_timing_helper -setup -max_passes $::env(XTE_SETUP_PASSES)

# SLOW CLOCK NETS ON GLOBAL ROUTES
# The drain's clock net reads 233 ps of slew on placement parasitics and
# 514 ps at its far loads on global routes (R16), over the 320 ps limit, so
# slow clock nets are found and split on global routes. A split by span on
# placement parasitics moved the divider's clock by 151 ps (R16).
global_route -start_incremental
set splits [split_slow_clock_nets 160.0]
utl::info FLW 1009 "$splits split buffers on slow clock nets."
detailed_placement -max_displacement {1000 200}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing_helper -setup -max_passes $::env(XTE_SETUP_PASSES)

set capture_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach round {1 2} {
  global_route -start_incremental
  set added [capture_skew_stages [ord::get_db_block] $capture_master 20.0 $::env(SETUP_SLACK_MARGIN) capture_clock_pad]
  utl::info FLW 1006 "Capture clock round $round after the tree: $added stages."
  detailed_placement -max_displacement {1000 200}
  global_route -end_incremental
  if {!$added} {
    break
  }
  estimate_parasitics -global_routing
  report_worst_slack -max
  repair_timing_helper -setup -max_passes $::env(XTE_SETUP_PASSES)
}
repair_timing_helper -hold

# Hold repair stacks its buffers at the SRAM and tile pins, and some then lie
# farther from a free site than the legalizer's default reach (DPL-0036 on 89
# of 6,418 buffers), so it gets the reach of detailed placement.
detailed_placement -max_displacement {1000 200}
check_placement -verbose

source [file join [file dirname [info script]] leaf_buffers.tcl]
report_leaf_buffers 10.0
estimate_parasitics -placement
report_long_clock_nets 10

report_worst_slack -max
report_worst_slack -min
report_tns
