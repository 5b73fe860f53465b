# CAPTURE CLOCK STAGES
# The setup misses that repair leaves, after the tree and after the route,
# sit on registers that capture long averaging and divider paths while their
# own outputs keep slack (R13). Such a register's leaf buffer gets delay
# stages ahead of its input,
# as many as the worst miss on the leaf needs and the worst path launched from
# the leaf's registers allows, at 20 ps a stage. Hold into those registers is
# repaired afterwards like any other.
# Registers below a clock net, through buffers only. A clock gate, macro or
# tile below it makes the net unfit. The tree builder's dummy loads drive
# nothing and are left out.
proc clock_subtree_registers {net} {
  set plain 1
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    set drives 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set drives 1
      }
    }
    if {!$drives} {
      continue
    }
    if {[$master getType] eq "CORE" && [string match BUF* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [clock_subtree_registers [$output getNet]] below more
          set plain [expr {$plain && $below}]
          lappend registers {*}$more
        }
      }
    } elseif {[$master getType] ne "CORE" || ![$master isSequential] || [string match ICG* [$master getName]]} {
      set plain 0
    } else {
      lappend registers $inst
    }
  }
  return [list $plain $registers]
}

set ::capture_pads 0

proc capture_skew_stages {block pad_master stage_ps margin_ps {prefix capture_clock_eco_pad}} {
  set misses {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set slack [get_property $path slack]
    set db_pin [sta::sta_to_db_pin $endpoint]
    if {$db_pin eq "NULL"} {
      continue
    }
    set inst [$db_pin getInst]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_iterm ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        set clock_iterm $iterm
      }
    }
    if {$clock_iterm eq ""} {
      continue
    }
    set leaf [$clock_iterm getNet]
    set need [expr {$margin_ps - $slack}]
    if {![dict exists $misses [$leaf getName]] || [dict get $misses [$leaf getName]] < $need} {
      dict set misses [$leaf getName] $need
    }
  }

  set count 0
  dict for {leaf_name need} $misses {
    set leaf [$block findNet $leaf_name]
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [clock_subtree_registers $leaf] plain registers
    if {$driver eq "" || !$plain || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::warn FLW 943 [format "Clock net %s misses setup by %.1f ps but does not feed registers and buffers alone from a buffer." $leaf_name [expr {$need - $margin_ps}]]
      continue
    }

    # The worst path launched from the leaf's registers into a register on
    # another clock net, since paths between registers of the leaf keep their
    # slack.
    set names {}
    foreach inst $registers {
      dict set names [$inst getName] 1
    }
    set room 1e9
    foreach inst $registers {
      foreach path [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
        set end_pin [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$end_pin ne "NULL" && [dict exists $names [[$end_pin getInst] getName]]} {
          continue
        }
        set room [expr {min($room, [get_property $path slack])}]
        break
      }
    }
    set wanted [expr {int(ceil($need / $stage_ps))}]
    set allowed [expr {int(floor(($room - $margin_ps) / $stage_ps))}]
    set stages [expr {min($wanted, $allowed)}]
    if {$stages <= 0} {
      utl::warn FLW 944 [format "Clock net %s misses setup by %.1f ps, and its registers launch paths with %.1f ps only: no stage added." $leaf_name [expr {$need - $margin_ps}] $room]
      continue
    }
    set input [$driver findITerm A]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set feed [$input getNet]
      incr count
      set pad [odb::dbInst_create $block $pad_master "${prefix}_[incr ::capture_pads]"]
      set padded [odb::dbNet_create $block "${prefix}_$::capture_pads"]
      $padded setSigType CLOCK
      $input disconnect
      $input connect $padded
      [$pad findITerm A] connect $feed
      [$pad findITerm Y] connect $padded
      $pad setLocation {*}[$driver getLocation]
      $pad setPlacementStatus PLACED
      set input [$pad findITerm A]
    }
    utl::info FLW 945 [format "Clock net %s (%d registers): setup miss %.1f ps, launch slack %.1f ps, %d capture stages added." \
      $leaf_name [llength $registers] [expr {$need - $margin_ps}] $room $stages]
  }
  return $count
}
