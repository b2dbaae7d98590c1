# Port registers of the top on leaves of their own (sourced by flow/cts.tcl
# at the top level, with flow/clock_leaves.tcl)
#
# Global placement leaves some rx_data_q registers in the west port strip
# beside their pins, 200 um from the spine where the rest of the tree stands.
# The tree builder reached them over one long wire, its long-wire repair
# (RSZ-0047) hung their leaf behind two wire buffers, and in run T11 they
# were clocked 202 ps after the reference register at FF (hold -216.8 ps
# before repair). The ungated port registers are therefore taken off the
# clock before the tree is built, like the SRAM clock pins, and hung on
# leaves of their own afterwards, which are then balanced on the mean.

proc take_port_registers_off {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set pins {}
  foreach inst [port_registers] {
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq $port_net} {
      lappend pins $iterm
      $iterm disconnect
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 30 "no port register on the $port net"
  }
  puts "clock_ports: [llength $pins] port registers of $port taken off the tree"
  return $pins
}

# nets of the ungated tree below the port, with their drivers
proc ungated_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUFx} [[$inst getMaster] getName]]} {
        continue
      }
      set output_net [[$inst getFirstOutput] getNet]
      lappend found [list $output_net $inst]
      lappend pending $output_net
    }
  }
  return $found
}

proc slow_arrival {inst pin} {
  return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

proc registers_mean_arrival {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      set total [expr {$total + [slow_arrival $inst CLK]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Repeater line from the point (start_x, start_y) to a port leaf at (x, y),
# first up or down to the leaf's height, then across, one BUFx16f every
# 80 um, fed from the net feed. Returns the first buffer and the number of
# buffers; a line shorter than 80 um has one buffer.
proc build_port_line {leaf feed start_x start_y x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set line_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set step [expr {80.0 * $dbu}]
  set length [expr {abs($y - $start_y) + abs($x - $start_x)}]
  set stages [expr {max(1, int(ceil($length / $step)) - 1)}]
  set net $feed
  set first ""
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / ($stages + 1)}]
    if {$along <= abs($y - $start_y)} {
      set point_x $start_x
      set point_y [expr {$start_y + ($y > $start_y ? $along : -$along)}]
    } else {
      set rest [expr {$along - abs($y - $start_y)}]
      set point_x [expr {$start_x + ($x > $start_x ? $rest : -$rest)}]
      set point_y $y
    }
    set buffer [odb::dbInst_create $block $line_master clkbuf_port_line_[incr ::port_line_count]]
    $buffer setLocation [expr {round($point_x)}] [expr {round($point_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_port_line_$::port_line_count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {$first eq ""} {
      set first $buffer
    }
  }
  [$leaf findITerm A] connect $net
  return [list $first $stages]
}

# Removes the line that ends at the leaf, from its first buffer on.
proc remove_port_line {leaf first} {
  set input [$leaf findITerm A]
  set buffer $first
  while {1} {
    set net [[$buffer findITerm Y] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_port_line_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    odb::dbInst_destroy $buffer
    if {$next eq ""} {
      $input disconnect
      odb::dbNet_destroy $net
      break
    }
    odb::dbNet_destroy $net
    set buffer $next
  }
}

proc members_arrival {members} {
  set arrival [tcl::mathop::+ {*}[lmap iterm $members {slow_arrival [$iterm getInst] CLK}]]
  return [expr {$arrival / [llength $members]}]
}

# A line whose start has no earlier net near it (in run T15 the west strip's
# rx_data_q leaf stood 97 ps after the mean, all nets within reach of its
# start being late) is built again from a net further up the ungated tree.
# The line's delay per um, from the output of the driver of the net that
# feeds it to the leaf's input, and the leaf's own delay to its registers
# are read on the line as built; the net whose arrival, with that delay over
# the distance from its driver to the leaf, brings the leaf closest to the
# mean without passing it is taken (the earliest, if every net passes it).
# The registers are read again after each line, and at most three lines are
# built while they stand more than window ps after the mean.
proc rebuild_port_line {leaf first members candidates mean window} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set arrival [members_arrival $members]
    if {$attempt > 1 && $arrival <= $mean + $window} {
      break
    }
    set feed [[$first findITerm A] getNet]
    set feed_driver [[$feed getFirstOutput] getInst]
    set feed_arrival [slow_arrival $feed_driver Y]
    set leaf_input [slow_arrival $leaf A]
    lassign [$leaf getLocation] x y
    lassign [$feed_driver getLocation] feed_x feed_y
    set rate [expr {($leaf_input - $feed_arrival) / max(1.0, double(abs($feed_x - $x) + abs($feed_y - $y)))}]
    set own [expr {$arrival - $leaf_input}]
    set choice ""
    set choice_arrival 0.0
    foreach candidate $candidates {
      lassign $candidate net driver net_arrival
      if {$net eq $feed} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set predicted [expr {$net_arrival + $rate * (abs($driver_x - $x) + abs($driver_y - $y)) + $own}]
      set better [expr {$choice eq ""
        || ($predicted <= $mean && ($choice_arrival > $mean || $predicted > $choice_arrival))
        || ($predicted > $mean && $choice_arrival > $mean && $predicted < $choice_arrival)}]
      if {$better} {
        set choice $candidate
        set choice_arrival $predicted
      }
    }
    if {$choice eq ""} {
      puts "clock_ports: [$leaf getName], no other ungated net to start its line on"
      return
    }
    lassign $choice net driver net_arrival
    lassign [$driver getLocation] driver_x driver_y
    remove_port_line $leaf $first
    lassign [build_port_line $leaf $net $driver_x $driver_y $x $y] first stages
    detailed_placement
    estimate_parasitics -placement
    puts [format "clock_ports: %s at %.1f ps, line %d built from %s at %.1f ps over %d buffers, %.1f ps expected, %.1f ps read" \
      [$leaf getName] $arrival $attempt [$net getName] $net_arrival $stages $choice_arrival [members_arrival $members]]
  }
}

# Port leaves
# One leaf buffer for the port registers in each square of side square_um,
# fed from the net that feeds the tree's nearest leaf buffer. A leaf farther
# than reach_um from any leaf of the tree gets a line of BUFx16f, one every
# 80 um from there, and the line then starts on the tree net, driven within
# reach_um of that leaf buffer, whose arrival brings the leaf closest to the
# mean arrival of the registers without passing it. Where no such net is
# driven within reach_um, the line is built again from a net further up the
# tree (rebuild_port_line).
proc hang_port_registers {port pins square_um reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set line_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set tree_leaves [leaf_buffers [[$block findBTerm $port] getNet]]
  set square [expr {round($square_um * $dbu)}]
  set reach [expr {round($reach_um * $dbu)}]
  set ::port_line_count 0

  set groups [dict create]
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [list [expr {$x / $square}] [expr {$y / $square}]] $iterm
  }

  set count 0
  set lines {}
  dict for {key members} $groups {
    lassign [centre $members] x y
    set best ""
    set best_distance 0
    foreach leaf $tree_leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 31 "no leaf buffer below $port"
    }
    set feed [[$best findITerm A] getNet]

    set leaf [odb::dbInst_create $block $leaf_master clkbuf_port_[incr count]]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block clknet_port_$count]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $members {
      $iterm connect $leaf_net
    }

    if {$best_distance > $reach} {
      lassign [$best getLocation] start_x start_y
      lassign [build_port_line $leaf $feed $start_x $start_y $x $y] first stages
      lappend lines [list $leaf $first $members $start_x $start_y $x $y]
      puts [format "clock_ports: %s for %d registers, %.1f um from %s, over %d %s" [$leaf getName] [llength $members] \
        [expr {double($best_distance) / $dbu}] [$best getName] $stages [$line_master getName]]
    } else {
      [$leaf findITerm A] connect $feed
    }
  }
  puts "clock_ports: [llength $pins] port registers on $count leaves, [llength $lines] of them at the end of a line"
  detailed_placement

  # line starts moved to the net whose arrival brings the leaf to the mean
  if {[llength $lines]} {
    estimate_parasitics -placement
    set mean [registers_mean_arrival]
    set candidates {}
    foreach entry [ungated_nets $port] {
      lassign $entry net driver
      if {[string match clkbuf_port_* [$driver getName]] || [string match clkbuf_sram_* [$driver getName]]} {
        continue
      }
      lappend candidates [list $net $driver [slow_arrival $driver Y]]
    }
    foreach entry $lines {
      lassign $entry leaf first members start_x start_y
      set arrival [members_arrival $members]
      set input [$first findITerm A]
      set feed_arrival [slow_arrival [[[$input getNet] getFirstOutput] getInst] Y]
      set target [expr {$feed_arrival - ($arrival - $mean)}]
      set choice ""
      foreach candidate $candidates {
        lassign $candidate net driver net_arrival
        lassign [$driver getLocation] driver_x driver_y
        if {abs($driver_x - $start_x) + abs($driver_y - $start_y) > $reach || $net_arrival > $target} {
          continue
        }
        if {$choice eq "" || $net_arrival > [lindex $choice 2]} {
          set choice $candidate
        }
      }
      if {$choice eq ""} {
        puts [format "clock_ports: %s at %.1f ps against a mean of %.1f ps, no earlier net near its line" \
          [$leaf getName] $arrival $mean]
        rebuild_port_line $leaf $first $members $candidates $mean 15.0
        continue
      }
      lassign $choice net driver net_arrival
      $input disconnect
      $input connect $net
      puts [format "clock_ports: %s at %.1f ps against a mean of %.1f ps, its line moved from %.1f to %.1f ps (%s)" \
        [$leaf getName] $arrival $mean $feed_arrival $net_arrival [$net getName]]
    }
  }
  set registers [lmap iterm $pins {$iterm getInst}]
  balance_leaves $registers 15 clkpad_port
  return $registers
}
