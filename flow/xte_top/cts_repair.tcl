# SRAM CLOCKS
# Each SRAM clock pin joins the tree net whose slow-corner arrival comes
# nearest to 60 ps before the registers' mean, among the nets driven within
# 40 um of the pin. Their inputs then get hold margin from the early clock,
# and the read has time to spare.
global sram_clock_pins
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set target [expr {[mean_clock_arrival core_clk slow] - 60.0}]
set reach [ord::microns_to_dbu 40.0]

set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      lassign [$inst getLocation] x y
      lappend taps [list $arrival $x $y [$iterm getNet]]
    }
  }
}

foreach name $sram_clock_pins {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm clk] getBBox]
  set best ""
  foreach tap $taps {
    lassign $tap arrival x y net
    if {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin]) > $reach} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $arrival $net]
    }
  }
  if {$best eq ""} {
    utl::error FLW 991 "No clock tree net within reach of $name."
  }
  [$inst findITerm clk] connect [lindex $best 2]
  utl::info FLW 992 [format "%s clocked from %s at %.1f ps, target %.1f ps." $name [[lindex $best 2] getName] [lindex $best 1] $target]
}

source $::env(XTE_ROOT)/flow/common/cts_repair.tcl
