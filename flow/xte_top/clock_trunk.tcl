# CORE CLOCK TRUNK
# The tree builder has clocked the top's registers from the core clock port.
# Here a buffered trunk along the band carries the clock to every tile's clock
# pin, its root takes over the port and the register tree, and a delay line
# ahead of the register tree sets the registers' mean arrival to that of the
# tiles' own flops, which see the clock well after the tile pin. Lengths are
# in database units and times in ps at the slow corner.
global tile_clock_pins sram_clock_pins trunk_index trunk_master max_segment trunk_y reach_limit sram_tap_master sram_wire_limit
global delay_master root root_net register_head trunk_head late_side delay_x delay_y delay_line
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4f_ASAP7_75t_L]
set trunk_index 0

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# A clock buffer centered on the given point, left to the legalizer.
proc clock_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The loads move from their net onto a new net behind a buffer on the old one.
proc insert_stage {net loads master name x y} {
  set buffer [clock_buffer $master $name $x $y]
  set output [odb::dbNet_create [ord::get_db_block] $name]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Mean arrival at the slow corner over a list of pins, midway between early
# and late as the port budgets count it.
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [dict get $times core_clk slow]}]
  }
  return [sta::time_sta_ui [expr {$total / [llength $pins]}]]
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LONG LEAF NETS
# The tree builder can put sinks far apart on one leaf of a gated branch: in
# R05 one BUFx12 leaf drove registers 58 um apart on M2 and M3, and 19 clock
# pins read up to 88 ps of slew against 60. A leaf whose sinks span more
# than 40 um is cut at the widest gap along its longer side, and the far part
# gets a BUFx12 of its own at its center, fed from the same net. The tree
# builder's dummy loads stay where they are, since a buffer that drives no
# register would get no arrival to balance.
set leaf_span [ord::microns_to_dbu 40.0]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list $iterm {*}[iterm_center $iterm]]
    }
  }
  if {!$leaf || $driver eq "" || [llength $sinks] < 2
      || ![string match BUFx12_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $leaf_span} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set low [lrange $sorted 0 [expr {$cut - 1}]]
  set high [lrange $sorted $cut end]
  lassign [iterm_center $driver] driver_x driver_y
  set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
  set far [expr {abs([lindex $low 0 $axis] - $driver_position) > abs([lindex $high end $axis] - $driver_position) ? $low : $high}]
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set input_net [[[$driver getInst] findITerm A] getNet]
  set buffer [clock_buffer [[$driver getInst] getMaster] "[$net getName]_split" \
    [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  set output [odb::dbNet_create $block "[$net getName]_split_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  foreach sink $far {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $output
  }
  incr split_count
}
utl::info FLW 989 "Split $split_count clock leaf nets whose sinks spanned more than 40 um."

# DISTANT LEAF BUFFERS
# The tree builder places a gated branch's lower buffers at the branch points
# of its H-tree, which can lie tens of microns from the registers that they
# drive. In R06 one such BUFx12 stood 30 um from its seven registers, which
# saw 98 ps of clock slew at TT. Moving the buffer to its registers (R08) put
# the long wire on the parent's net instead, where four such wires slowed the
# parent's slew to 118 ps at FF and made the registers 40 ps late. A leaf
# buffer farther than 10 um from the center of its registers now keeps its
# place and drives a new BUFx12 at that center, which takes the registers.
# The padding below balances the extra stage with the rest of the tree.
set leaf_reach [ord::microns_to_dbu 10.0]
set local_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {!$leaf || $driver eq "" || ![llength $sinks]
      || ![string match BUFx12_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [iterm_center $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $sinks]}]
  set center_y [expr {$sum_y / [llength $sinks]}]
  lassign [iterm_center $driver] driver_x driver_y
  if {abs($driver_x - $center_x) + abs($driver_y - $center_y) <= $leaf_reach} {
    continue
  }
  insert_stage $net $sinks [[$driver getInst] getMaster] "[$net getName]_local" $center_x $center_y
  incr local_count
}
utl::info FLW 988 "Gave $local_count distant clock leaf buffers a buffer beside their registers."

# REGISTER TREE PADDING
# The tree builder leaves the registers' arrivals spread over about 100 ps,
# mostly because it balances the gated branches coarsely against the free
# ones. Early branches get delay buffers ahead of their clock input, up to the
# arrival that nine registers in ten reach. Each stage goes on the highest
# buffer or clock gate whose every leaf still needs it, so few buffers serve
# many registers. A second round takes up what the first one missed.
global pad_master pad_count leaf_need node_need pad_count_sram
set pad_master [$db findMaster BUFx2_ASAP7_75t_L]
set pad_count 0

# Buffers and clock gates fed by a net, with their clock inputs. The tree
# builder's dummy loads drive nothing and are left out.
proc tree_nodes {net} {
  set nodes {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match ICG* $master])
        && [[node_output $iterm] getNet] ne "NULL"} {
      lappend nodes $iterm
    }
  }
  return $nodes
}

# The output of the node whose clock input is given.
proc node_output {input} {
  foreach iterm [[$input getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Stages that every leaf below a net still needs, recorded for each node.
proc subtree_need {net} {
  global leaf_need node_need
  set need [expr {[dict exists $leaf_need $net] ? [dict get $leaf_need $net] : 1000}]
  foreach input [tree_nodes $net] {
    set output [[node_output $input] getNet]
    set child [subtree_need $output]
    dict set node_need $input $child
    set need [expr {min($need, $child)}]
  }
  return $need
}

# Stages go in top down, each node taking what its subtree needs beyond the
# stages above it.
proc apply_need {net above} {
  global node_need pad_master pad_count
  foreach input [tree_nodes $net] {
    set output [[node_output $input] getNet]
    set extra [expr {[dict get $node_need $input] - $above}]
    set clock_input $input
    lassign [[$input getInst] getLocation] x y
    for {set stage 0} {$stage < $extra} {incr stage} {
      set buffer [insert_stage [$clock_input getNet] [list $clock_input] $pad_master "core_clock_pad_[incr pad_count]" $x $y]
      set clock_input [$buffer findITerm A]
    }
    apply_need $output [expr {$above + max($extra, 0)}]
  }
}

set pad_delay 25.0
set port_net [[$block findBTerm core_clk] getNet]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set leaf_times {}
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set time [sta::time_sta_ui [dict get $corners slow]]
    dict lappend leaf_times [[sta::sta_to_db_pin $pin] getNet] $time
    lappend times $time
  }
  set times [lsort -real $times]
  set ceiling [lindex $times [expr {[llength $times] * 9 / 10}]]
  set leaf_need {}
  dict for {net values} $leaf_times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set leaf_need $net [expr {max(0, int(floor(($ceiling - $mean) / $pad_delay + 0.3)))}]
  }
  set node_need {}
  set before $pad_count
  subtree_need $port_net
  apply_need $port_net 0
  utl::info FLW 997 [format "Padding round %d: %d stages towards %.1f ps, registers at %.1f to %.1f ps before." \
    $round [expr {$pad_count - $before}] $ceiling [lindex $times 0] [lindex $times end]]
}

# TRUNK
# A binary trunk along the band, with each buffer midway between the two
# halves that it feeds, so every tile pin sees the same wire and the same
# number of buffers. Branches longer than 60 um get evenly spaced repeaters.
set first_tile [$block findInst [lindex $tile_clock_pins 0 0]]
set trunk_y [expr {[[$first_tile getBBox] yMax] + [ord::microns_to_dbu 3.5]}]
set max_segment [ord::microns_to_dbu 60.0]

# A sink reached from the point x, y through repeaters where it is far.
proc reach {sink x y} {
  global trunk_index trunk_master max_segment trunk_y
  lassign $sink iterm sink_x sink_y
  set length [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
  set repeaters [expr {int(ceil(double($length) / $max_segment)) - 1}]
  for {set step $repeaters} {$step >= 1} {incr step -1} {
    set repeater_x [expr {$x + ($sink_x - $x) * $step / ($repeaters + 1)}]
    set name "core_clock_trunk_[incr trunk_index]"
    set repeater [clock_buffer $trunk_master $name $repeater_x $trunk_y]
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    $iterm connect $net
    set iterm [$repeater findITerm A]
  }
  return $iterm
}

# The input of a trunk buffer that feeds the given sinks, west to east.
proc trunk_branch {sinks} {
  global trunk_index trunk_master max_segment trunk_y
  if {[llength $sinks] == 1} {
    return [lindex $sinks 0]
  }
  set half [expr {[llength $sinks] / 2}]
  set west [trunk_branch [lrange $sinks 0 [expr {$half - 1}]]]
  set east [trunk_branch [lrange $sinks $half end]]
  set x [expr {([lindex $west 1] + [lindex $east 1]) / 2}]
  set name "core_clock_trunk_[incr trunk_index]"
  set buffer [clock_buffer $trunk_master $name $x $trunk_y]
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach child [list $west $east] {
    [reach $child $x $trunk_y] connect $net
  }
  return [list [$buffer findITerm A] $x $trunk_y]
}

set tile_sinks {}
foreach entry $tile_clock_pins {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  lappend tile_sinks [list $iterm {*}[iterm_center $iterm]]
}
set tile_sinks [lsort -integer -index 1 $tile_sinks]
set root [[lindex [trunk_branch $tile_sinks] 0] getInst]
set root_net [[$root findITerm Y] getNet]
set trunk_head {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend trunk_head $iterm
  }
}

# ROOT
# The trunk's first buffer, at the middle of the tile row, is the root of the
# whole core clock. It takes the port, which comes down the gap past the
# snapshot buffer, and drives the register tree beside the trunk, so the two
# share only the root.
set port_net [[$block findBTerm core_clk] getNet]
set register_head [$port_net getITerms]
foreach load $register_head {
  $load disconnect
  $load connect $root_net
}
[$root findITerm A] connect $port_net
utl::info FLW 993 "Built the core clock trunk to [llength $tile_sinks] tile clock pins with $trunk_index buffers, rooted at [$root getName]."

# REGISTER DELAY LINE
# The tile's flops see the clock XTE_TILE_CLOCK_INSERTION after its pin. The
# delay line grows one buffer at a time, next to the register tree's own root,
# until the registers' mean arrival is nearest to the tile pins' mean plus that
# insertion. Should the registers already be later, the trunk gets the stages.
estimate_parasitics -placement
set tile_pins [lmap sink $tile_sinks {pin_of [lindex $sink 0]}]
set tile_mean [mean_arrival $tile_pins]
set target [expr {$tile_mean + $::env(XTE_TILE_CLOCK_INSERTION)}]
set register_mean [mean_clock_arrival core_clk slow]
utl::info FLW 994 [format "Tile pins at %.1f ps, registers at %.1f ps, target %.1f ps." $tile_mean $register_mean $target]

# Every stage shifts all the pins behind it alike, so stages are timed at
# the head of the side that they delay. The first stage gives the delay of
# one, the rest of the line goes in at once, and single stages then come off
# or go on while that brings the two sides closer. The registers are measured
# again only at the end, because each full measurement takes about a minute.
set delay_x [lindex [iterm_center [lindex $register_head 0]] 0]
set delay_y [lindex [iterm_center [lindex $register_head 0]] 1]
set late_side [expr {$register_mean < $target ? "registers" : "trunk"}]
set gap [expr {abs($target - $register_mean)}]
set reference [expr {$late_side eq "registers" ? [list [pin_of [lindex $register_head 0]]] : $tile_pins}]
set delay_line {}

proc add_stage {} {
  global late_side register_head trunk_head root root_net delay_master delay_x delay_y delay_line
  if {$late_side eq "registers"} {
    set loads $register_head
  } else {
    set loads $trunk_head
    lassign [iterm_center [$root findITerm Y]] delay_x delay_y
  }
  set stage [insert_stage $root_net $loads $delay_master "core_clock_delay_[expr {[llength $delay_line] + 1}]" $delay_x $delay_y]
  if {$late_side eq "registers"} {
    set register_head [list [$stage findITerm A]]
  } else {
    set trunk_head [list [$stage findITerm A]]
  }
  lappend delay_line $stage
}

# The stage nearest the root comes out, and its loads go back on the root.
proc remove_stage {} {
  global late_side register_head trunk_head root_net delay_line
  set stage [lindex $delay_line end]
  set delay_line [lrange $delay_line 0 end-1]
  set output [[$stage findITerm Y] getNet]
  set loads {}
  foreach load [$output getITerms] {
    if {[$load getInst] ne $stage} {
      $load disconnect
      $load connect $root_net
      lappend loads $load
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  if {$late_side eq "registers"} {
    set register_head $loads
  } else {
    set trunk_head $loads
  }
}

proc shift_of {reference start} {
  estimate_parasitics -placement
  return [expr {[mean_arrival $reference] - $start}]
}

set start [mean_arrival $reference]
add_stage
set stage_delay [shift_of $reference $start]
for {set count [expr {int(round($gap / $stage_delay))}]} {[llength $delay_line] < $count} {} {
  add_stage
}
set shift [shift_of $reference $start]
while {[llength $delay_line] && $shift - $gap > $stage_delay / 2} {
  remove_stage
  set shift [shift_of $reference $start]
}
while {$gap - $shift > $stage_delay / 2} {
  add_stage
  set shift [shift_of $reference $start]
}
set stages [llength $delay_line]
estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk slow]
set tile_mean [mean_arrival $tile_pins]
utl::info FLW 995 [format "%d delay stages on the %s side: tile pins at %.1f ps, registers at %.1f ps." \
  $stages $late_side $tile_mean $register_mean]

# SRAM CLOCKS
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# ungated register tree where the arrival comes nearest to 60 ps before the
# registers that drive the SRAM's inputs. The inputs then gain hold margin
# from the early clock, and the read has time to spare.
set sram_lead 60.0

# The clock buffer beside an SRAM is a BUFx12f. A tap lies up to 130 um from
# the pin, and behind such a wire a BUFx4f took 61 to 63 ps at SS, so that
# four of six SRAMs led their registers by 32 to 46 ps only (this stage on
# R16's first tree). On R13's extraction a BUFx12f there took 43 to 45 ps.
set sram_master [$db findMaster BUFx12f_ASAP7_75t_L]
set reach_limit [ord::microns_to_dbu 150.0]

# Candidate taps are the buffer outputs of the ungated register tree, found
# by walking it from the delay line through buffers only. Only the tree
# builder's own BUFx12 buffers serve as taps, since a long wire on a pad or
# delay stage would slow the registers behind it. The trunk shares the root's
# net and is left out, so that its tile pin arrivals stay put.
set taps {}
set nets [list [[lindex $register_head 0] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
        || [string match core_clock_trunk_* [$inst getName]]
        || ($late_side eq "trunk" && [string match core_clock_delay_* [$inst getName]])} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      if {[string match BUFx12_* [[$inst getMaster] getName]]} {
        lappend taps [list [$output getNet] {*}[$inst getLocation] [mean_arrival [list [pin_of $output]]]]
      }
      lappend nets [$output getNet]
    }
  }
}

# The tap whose arrival plus the buffer's delay comes nearest the target.
# Taps come in steps of a tree level, so the latest tap that still arrives
# before the target is taken, and pad stages make up the rest. Such a tap is
# sought within the reach limit, then within twice that, and then anywhere
# on the tree. Only where none is early enough does the nearest one within
# reach serve. On R13 the tree step found no early tap within twice the
# reach for three SRAMs, took a late one, and they led their registers by
# 0.9 to 14.4 ps against the 60 ps aimed at.
proc nearest_tap {taps x y target buffer_delay} {
  global reach_limit
  set fallback ""
  foreach reach [list $reach_limit [expr {2 * $reach_limit}] 1e12] {
    set best ""
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival
      if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} {
        continue
      }
      set miss [expr {$target - $arrival - $buffer_delay}]
      if {$miss >= -5.0 && ($best eq "" || $miss < [lindex $best 0])} {
        set best [list $miss $net $arrival $tap_x $tap_y]
      }
      if {$reach == $reach_limit && ($fallback eq "" || abs($miss) < [lindex $fallback 0])} {
        set fallback [list [expr {abs($miss)}] $net $arrival $tap_x $tap_y]
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return $fallback
}

# An SRAM's clock buffer hangs on its tap net directly only where the tap
# lies within 20 um. A farther tap gets a BUFx12f tap buffer of the SRAM's
# own beside the tap's driver, which drives the long wire, so that the wire
# loads no tree net that clocks registers. On R13 the first ECO round hung
# such wires on tree nets, and the registers behind them came late enough to
# miss hold (R14). On R16's second tree, with three SRAM wires of up to
# 130 um on one delay net, the divider's remainder missed setup by 106 ps at
# global route, against 50 ps on the first tree.
set sram_tap_master [$db findMaster BUFx12f_ASAP7_75t_L]
set sram_wire_limit [ord::microns_to_dbu 20.0]
proc hang_sram_buffer {buffer index best pin_x pin_y} {
  global sram_wire_limit sram_tap_master
  lassign $best miss net arrival tap_x tap_y
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set old [$input getNet]
  if {$old ne "NULL"} {
    $input disconnect
    set tap_buffer [$block findInst "sram_clock_tap_$index"]
    if {$tap_buffer ne "NULL"} {
      odb::dbInst_destroy $tap_buffer
      odb::dbNet_destroy $old
    }
  }
  if {abs($tap_x - $pin_x) + abs($tap_y - $pin_y) <= $sram_wire_limit} {
    $input connect $net
    return
  }
  set tap_buffer [odb::dbInst_create $block $sram_tap_master "sram_clock_tap_$index"]
  set tap_net [odb::dbNet_create $block "sram_clock_tap_$index"]
  $tap_net setSigType CLOCK
  [$tap_buffer findITerm A] connect $net
  [$tap_buffer findITerm Y] connect $tap_net
  $input connect $tap_net
  $tap_buffer setLocation $tap_x $tap_y
  $tap_buffer setPlacementStatus PLACED
  utl::info FLW 1007 [format "%s hangs on %s, %.1f um away, through a tap buffer." \
    [$buffer getName] [$net getName] [ord::dbu_to_microns [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]]]
}

# Each buffer's delay is first taken as 30 ps, and the tap is chosen again
# once it is measured.
set srams {}
set sram_index 0
foreach entry $sram_clock_pins {
  lassign $entry name pin_name
  set inst [$block findInst $name]
  set pin [$inst findITerm $pin_name]
  lassign [iterm_center $pin] pin_x pin_y

  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[string match */CLK [get_full_name $start]]} {
      lappend drivers $start
    }
  }
  if {![llength $drivers]} {
    utl::error FLW 996 "No register drives the inputs of $name."
  }
  set target [expr {[mean_arrival $drivers] - $sram_lead}]

  set buffer [odb::dbInst_create $block $sram_master "sram_clock_buffer_$sram_index"]
  set sram_clock [odb::dbNet_create $block "sram_clock_$sram_index"]
  $sram_clock setSigType CLOCK
  [$buffer findITerm Y] connect $sram_clock
  $pin connect $sram_clock
  set outside [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
  set edge [expr {$outside < 0 ? [[$inst getBBox] xMin] - [ord::microns_to_dbu 3.0] : [[$inst getBBox] xMax] + [ord::microns_to_dbu 3.0]}]
  $buffer setLocation $edge $pin_y
  $buffer setPlacementStatus PLACED

  set best [nearest_tap $taps $pin_x $pin_y $target 30.0]
  if {$best eq ""} {
    utl::error FLW 991 "No clock tree net within reach of $name."
  }
  hang_sram_buffer $buffer $sram_index $best $pin_x $pin_y
  lappend srams [list $name $pin $buffer $pin_x $pin_y $target [lindex $best 2] [lindex $best 1] $sram_index $drivers]
  incr sram_index
}

estimate_parasitics -placement
set moved 0
foreach sram $srams {
  lassign $sram name pin buffer pin_x pin_y target tap_arrival tap_net index
  set buffer_delay [expr {[mean_arrival [list [pin_of $pin]]] - $tap_arrival}]
  set best [nearest_tap $taps $pin_x $pin_y $target $buffer_delay]
  if {[lindex $best 1] ne $tap_net} {
    hang_sram_buffer $buffer $index $best $pin_x $pin_y
    incr moved
  }
}
estimate_parasitics -placement

# A tap's arrival is taken before any SRAM buffer loads its net, and up to
# three SRAMs can share one tap, so an SRAM can come out later than its
# target (R16's second tree: four of six led by 19 to 28 ps). Such an SRAM
# climbs to the net ahead of its tap's driver, a tree level earlier, until it
# arrives no more than 5 ps after its target. The pads below then delay it to
# the target.
set tap_places {}
foreach tap $taps {
  lassign $tap net tap_x tap_y
  dict set tap_places [$net getName] [list $tap_x $tap_y]
}
for {set pass 0} {$pass < 6} {incr pass} {
  set climbed 0
  foreach sram $srams {
    lassign $sram name pin buffer pin_x pin_y target tap_arrival tap_net index drivers
    set target [expr {[mean_arrival $drivers] - $sram_lead}]
    set arrival [mean_arrival [list [pin_of $pin]]]
    if {$arrival <= $target + 5.0} {
      continue
    }
    set tap_buffer [$block findInst "sram_clock_tap_$index"]
    set head_input [expr {$tap_buffer ne "NULL" ? [$tap_buffer findITerm A] : [$buffer findITerm A]}]

    # Pad stages of the register tree are passed over on the way up.
    set upper [$head_input getNet]
    for {set level 0} {$level < 8} {incr level} {
      set driver ""
      foreach iterm [$upper getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set upper [expr {$driver ne "" && [$driver findITerm A] ne "NULL" ? [[$driver findITerm A] getNet] : "NULL"}]
      if {$upper eq "NULL" || [dict exists $tap_places [$upper getName]]} {
        break
      }
    }
    if {$upper eq "NULL" || ![dict exists $tap_places [$upper getName]]} {
      utl::warn FLW 1008 [format "%s arrives %.1f ps after its target, and its tap has no earlier tap above it." $name [expr {$arrival - $target}]]
      continue
    }
    hang_sram_buffer $buffer $index [list 0.0 $upper 0.0 {*}[dict get $tap_places [$upper getName]]] $pin_x $pin_y
    incr climbed
  }
  if {!$climbed} {
    break
  }
  estimate_parasitics -placement
}

# SRAM CLOCK PADS
# Each pad stage is first taken as 20 ps, and one stage more or fewer then
# goes in where the measured clock still misses its target by over half a
# stage.
set pad_count_sram 0
proc add_sram_pad {buffer} {
  global pad_master pad_count_sram
  lassign [$buffer getLocation] x y
  insert_stage [[$buffer findITerm A] getNet] [list [$buffer findITerm A]] $pad_master "sram_clock_pad_[incr pad_count_sram]" $x $y
}
proc remove_sram_pad {buffer} {
  set input [$buffer findITerm A]
  set pad_output [$input getNet]
  foreach iterm [$pad_output getITerms] {
    if {[$iterm isOutputSignal]} {
      set pad [$iterm getInst]
    }
  }
  set pad_input [[$pad findITerm A] getNet]
  $input disconnect
  $input connect $pad_input
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_output
}
set padded {}
foreach sram $srams {
  lassign $sram name pin buffer pin_x pin_y target tap_arrival tap_net index drivers
  set target [expr {[mean_arrival $drivers] - $sram_lead}]
  set arrival [mean_arrival [list [pin_of $pin]]]
  set count [expr {max(0, int(round(($target - $arrival) / 20.0)))}]
  for {set stage 0} {$stage < $count} {incr stage} {
    add_sram_pad $buffer
  }
  lappend padded [list $buffer $pin $drivers $arrival $count]
}

# A pad ahead of the BUFx12f takes more than 20 ps, and one correction left
# two SRAMs 35 ps late (R16's third tree), so the count is corrected a stage
# at a time, measured each time.
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set changed 0
  set corrected {}
  foreach entry $padded {
    lassign $entry buffer pin drivers before count
    set target [expr {[mean_arrival $drivers] - $sram_lead}]
    set arrival [mean_arrival [list [pin_of $pin]]]
    set stage_delay [expr {$count ? max(5.0, ($arrival - $before) / $count) : 20.0}]
    if {$target - $arrival > $stage_delay / 2} {
      add_sram_pad $buffer
      incr count
      incr changed
    } elseif {$count && $arrival - $target > $stage_delay / 2} {
      remove_sram_pad $buffer
      incr count -1
      incr changed
    }
    lappend corrected [list $buffer $pin $drivers $before $count]
  }
  set padded $corrected
  if {!$changed} {
    break
  }
}
estimate_parasitics -placement
foreach sram $srams {
  lassign $sram name pin buffer pin_x pin_y target tap_arrival tap_net index drivers
  utl::info FLW 992 [format "%s clocked at %.1f ps from %s, its input registers at %.1f ps." \
    $name [mean_arrival [list [pin_of $pin]]] [[[$buffer findITerm A] getNet] getName] [mean_arrival $drivers]]
}

detailed_placement
global_connect
estimate_parasitics -placement
