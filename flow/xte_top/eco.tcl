source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc

# The flow's stages bar the platform's weak cells themselves, and so must
# this one: without it, repair used HB1xp67 and HB4xp67 cells (R07).
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The routed database's own extraction serves both corners, since ASAP7 has
# one set of extraction rules.
set spef $::env(XTE_ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# STARTING STATE
# Each cell's master and place, and each net's pins and their places, are
# noted, to find the cells that legalization may move and the nets whose
# routes must go.
set block [ord::get_db_block]
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}

# INCREMENTAL GLOBAL ROUTE
# The global router gives guides only to nets that change after it starts, so
# it starts ahead of every edit. Started after the clock stages, it left three
# of their nets without guides, and the ECO route then ended with them
# unrouted (R13). It takes the flow's layer settings again first.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_setup.tcl]
global_route -start_incremental

# CLOCK LEAF BUFFERS
# The tree step gives distant leaf buffers a buffer beside their registers.
# Leaves are only counted here, since moving one lengthens its parent's net.
source [file join [file dirname [info script]] leaf_buffers.tcl]
report_leaf_buffers 10.0

# CAPTURE CLOCK STAGES
# Two rounds, the second for misses that the first one's stages leave. The
# SRAM leads below are measured after them.
source [file join [file dirname [info script]] capture_skew.tcl]
set capture_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach round {1 2} {
  set added [capture_skew_stages $block $capture_master 20.0 5.0]
  utl::info FLW 946 "Capture clock round $round: $added stages."
}
report_worst_slack -max
report_worst_slack -min

# SRAM CLOCK LEADS
# Each SRAM's clock is to lead the registers that drive its inputs by 60 ps
# at the slow corner. The tree step sets that on placement parasitics, and
# on the routed R06 database banks 2 and 3 then led by 97 ps (flat timing)
# against the 49 to 67 ps that the tree step had measured. An SRAM that leads
# by more than 70 ps on the routed wires gets one delay stage ahead of its
# clock buffer for each 20 ps over 60.
source /opt/signoff/sdc.tcl
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [dict get $times core_clk slow]}]
  }
  return [sta::time_sta_ui [expr {$total / [llength $pins]}]]
}
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set sram_pads 0
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "xte_tile"} {
    continue
  }
  set name [$inst getName]
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq ""} {
    utl::error FLW 975 "No clock net on $name."
  }
  set drivers {}
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[string match */CLK [get_full_name $start]]} {
      lappend drivers $start
    }
  }
  if {![llength $drivers]} {
    utl::error FLW 976 "No register drives the inputs of $name."
  }
  set buffer ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set clock [get_pins "$name/[[$clock_pin getMTerm] getName]"]
  lappend sram_clocks [list $name $clock $drivers $buffer [expr {[mean_arrival $drivers] - [mean_arrival $clock]}]]
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# EARLY SRAM TAPS
# An SRAM that leads by less than 37.8 ps gets a BUFx12f clock buffer, which
# then moves up the register tree, past any pad stage, to the first tree
# buffer's net that brings the lead to 50 ps. On R13 three SRAMs led by 0.9 to
# 14.4 ps, their BUFx4f 144 um from the tap that the tree step chose, with
# 95 to 113 ps of slew at its input and 60 to 66 ps through it. A moved net
# has no extracted wires, so the delay stages below count from the arrivals
# along the branch that it leaves. The trunk's buffers are never passed, so
# that the tile pins keep their arrival.
set strong_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set moves {}
set leads {}
foreach entry $sram_clocks {
  lassign $entry name clock drivers buffer lead
  if {$lead >= 37.8} {
    dict set leads $name $lead
    continue
  }
  set unsized [mean_arrival $clock]
  $buffer swapMaster $strong_master
  set lead [expr {$lead + $unsized - [mean_arrival $clock]}]
  set tap [[$buffer findITerm A] getNet]
  set tap_driver [driver_of $tap]
  set tap_arrival [mean_arrival [list [pin_of [$tap_driver findITerm Y]]]]
  set net $tap
  set target ""
  set gain 0.0
  while {$lead + $gain < 50.0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [string match core_clock_trunk_* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set upper [driver_of $net]
    if {$upper eq "" || [string match core_clock_trunk_* [$upper getName]]} {
      break
    }
    if {[string match BUFx12_* [[$upper getMaster] getName]]} {
      set gain [expr {$tap_arrival - [mean_arrival [list [pin_of [$driver findITerm A]]]]}]
      set target $net
    }
  }
  if {$target eq ""} {
    utl::warn FLW 947 [format "%s leads its input registers by %.1f ps with a BUFx12f clock buffer, and no earlier tree net was found." $name $lead]
    dict set leads $name $lead
    continue
  }
  lappend moves [list $buffer $target]
  dict set leads $name [expr {$lead + $gain}]
  utl::info FLW 948 [format "%s led by %.1f ps with a BUFx12f clock buffer on %s; moved to %s for a predicted lead of %.1f ps." \
    $name $lead [$tap getName] [$target getName] [expr {$lead + $gain}]]
}
foreach move $moves {
  lassign $move buffer target
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $target
}

# DELAY STAGES
foreach entry $sram_clocks {
  lassign $entry name clock drivers buffer
  set lead [dict get $leads $name]
  set stages [expr {$lead > 70.0 ? int(round(($lead - 60.0) / 20.0)) : 0}]
  utl::info FLW 977 [format "%s clocked %.1f ps ahead of its input registers, %d delay stages added." $name $lead $stages]
  if {$lead < 37.8} {
    utl::warn FLW 978 [format "%s leads its input registers by %.1f ps only." $name $lead]
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set pad [odb::dbInst_create $block $pad_master "sram_clock_eco_pad_[incr sram_pads]"]
    set padded [odb::dbNet_create $block "sram_clock_eco_pad_$sram_pads"]
    $padded setSigType CLOCK
    $input disconnect
    $input connect $padded
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $padded
    $pad setLocation {*}[$buffer getLocation]
    $pad setPlacementStatus PLACED
  }
}

# DISTANT REGISTER CLOCK PINS
# The tree builder can leave a register on a branch net far from its driver
# (R10: one register 73 um away, 67.5 ps of clock slew at TT). Such a register
# gets a clock buffer of its own beside it.
set clock_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set local_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] || [$master getType] ne "CORE" || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance <= 50.0} {
      continue
    }
    set buffer [odb::dbInst_create $block $clock_buffer_master "clock_eco_local_[incr local_buffers]"]
    set local [odb::dbNet_create $block "clock_eco_local_$local_buffers"]
    $local setSigType CLOCK
    $iterm disconnect
    $iterm connect $local
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 971 [format "%s is %.1f um from its clock driver %s: local clock buffer %s." \
      [$inst getName] $distance [$driver getName] [$buffer getName]]
  }
}

# REPAIR
# Repair here sees the extracted wires, so the flow's margins against the
# global-route estimate give way to 5 ps each, which covers the new routes of
# the changed nets.
set ::env(SETUP_SLACK_MARGIN) 5
set ::env(HOLD_SLACK_MARGIN) 5
repair_design_helper
repair_timing_helper -setup -max_passes $::env(XTE_SETUP_PASSES)
repair_timing_helper -hold

# Cells that repair left as they were are locked, so that legalization moves
# only new and resized cells.
set locked {}
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list [[$inst getMaster] getName] {*}[$inst getLocation]] eq $state} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1000 200}
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGED NETS
# A net whose pins changed, or whose cells moved or were resized, loses its
# detailed route and is routed again from new guides.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 980 "Routing $rerouted changed nets again."

# NETS ON SECOND-METAL PINS
# The D and SI pins of the scan flop have a shape on M2, and the earlier
# route reached many of them by an M2 wire that ends inside that shape, away
# from the pin's access point (R12: SI of u_solver.u_mac_a.total[29] at
# x 264465 against its access point at 264393). When a repair pass takes up
# such a net and its window holds the wire's end but not the access point,
# the router stops with DRT-1231 (R11, R12). Every net on such a pin is
# therefore routed again here, so that the router's own wires reach those
# pins at their access points.
set second_metal {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
            dict set second_metal [$master getName]/[$mterm getName] 1
          }
        }
      }
    }
  }
}
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $second_metal [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
      break
    }
  }
}
utl::info FLW 981 "Routing $cleared more nets that reach a pin with a shape on M2 ([dict size $second_metal] such pins in the library)."
global_route -end_incremental
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_placed.sdc
