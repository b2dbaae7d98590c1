# Wide leaf nets
# Below a small clock gate the tree builder can leave one buffer driving
# registers spread over 46 um, whose far clock pins then see 96 ps of slew at
# TT (limit 60 ps). Such a leaf is cut in two along its longer side, and the
# second half gets a copy of the buffer at its centre.
proc leaf_sinks {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^(DFF|SDF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    } else {
      return {}
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    return {}
  }
  if {![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  return [list $driver $sinks]
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc split_wide_leaves {max_span_um} {
  set block [ord::get_db_block]
  set max_span [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
  set split 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set wide {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set leaf [leaf_sinks $net]
      if {[llength $leaf] == 0 || [llength [lindex $leaf 1]] < 2} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [lindex $leaf 1] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {max($span_x, $span_y) > $max_span} {
        lappend wide [list $net {*}$leaf [expr {$span_x >= $span_y ? 0 : 1}]]
      }
    }
    if {[llength $wide] == 0} {
      break
    }
    foreach entry $wide {
      lassign $entry net driver sinks axis
      set keyed {}
      foreach iterm $sinks {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
      }
      set ordered [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
      set half [expr {[llength $ordered] / 2}]
      set first [lrange $ordered 0 [expr {$half - 1}]]
      set second [lrange $ordered $half end]

      set original [$driver getInst]
      set copy [odb::dbInst_create $block [$original getMaster] "[$original getName]_split[incr split]"]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$split"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$original findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach iterm $second {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation {*}[centre $second]
      $copy setPlacementStatus PLACED
      $original setLocation {*}[centre $first]
      $original setPlacementStatus PLACED
    }
    puts "clock_leaves: pass $pass, [llength $wide] leaf nets over $max_span_um um split"
  }
  return $split
}

# Registers on branch nets
# The tree builder can hang a register straight on a branch net that also
# drives leaf buffers over some 150 um, where its clock pin sees the slew of
# the whole net. Each such register gets a leaf buffer of its own.
proc hang_lone_registers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set branches 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^BUFx} $name]} {
        incr branches
      } elseif {[regexp {^(DFF|SDF)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {$branches == 0} {
      continue
    }
    foreach iterm $registers {
      set buffer [odb::dbInst_create $block $master clkbuf_lone_[incr count]]
      set leaf [odb::dbNet_create $block clknet_lone_$count]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      $iterm disconnect
      $iterm connect $leaf
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      puts "clock_leaves: [[$iterm getInst] getName] taken off the branch net [$net getName]"
    }
  }
  return $count
}

# Port registers
# Registers that a data input reaches, or that reach an output, through at
# most three cells. The scan ports and the enable are left out, since the
# shift mode allows them ten times the skew. Buffers and inverters are not
# counted: once placement had buffered the reset, the count stopped short of
# the registers behind it (u_sign_unit.p2_word_q, 69 ps late at SS with
# global-route wires, run P9).
proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(scan_|core_clk|ring_clk)} $name] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pending [list [list $net 0]]
    set visited [dict create]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net depth
      set pending [lrange $pending 1 end]
      if {[dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set next_depth [expr {[regexp {^(BUF|INV|HB)} $master] ? $depth : $depth + 1}]
        if {[$bterm getIoType] eq "INPUT"} {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[regexp {^(DFF|SDF)} $master]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              dict set registers $inst 1
            }
          } elseif {![[$inst getMaster] isBlock] && [$inst getFirstOutput] ne "NULL" && $next_depth <= 3} {
            lappend pending [list [[$inst getFirstOutput] getNet] $next_depth]
          }
        } else {
          if {![$iterm isOutputSignal]} {
            continue
          }
          if {[regexp {^(DFF|SDF)} $master]} {
            dict set registers $inst 1
          } elseif {![[$inst getMaster] isBlock] && $next_depth <= 3} {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [list [$input getNet] $next_depth]
              }
            }
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

# Port registers on leaves of their own
# Each leaf buffer that drives port registers beside others gets a copy for
# the port registers, fed from the same net, so that the port leaves can be
# delayed without moving the registers inside.
proc split_port_leaves {registers} {
  set block [ord::get_db_block]
  set is_port [dict create]
  foreach inst $registers {
    dict set is_port $inst 1
  }
  set leaves [dict create]
  foreach inst $registers {
    dict lappend leaves [[$inst findITerm CLK] getNet] [$inst findITerm CLK]
  }
  set split 0
  dict for {net pins} $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $is_port [$iterm getInst]]} {
        incr others
      }
    }
    if {$others == 0} {
      continue
    }
    set original [$driver getInst]
    set copy [odb::dbInst_create $block [$original getMaster] "[$original getName]_port"]
    set copy_net [odb::dbNet_create $block "[$net getName]_port"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$original findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[centre $pins]
    $copy setPlacementStatus PLACED
    incr split
  }
  puts "clock_leaves: $split leaves split into port and inner registers"
  return $split
}

# Leaves balanced on the mean
# A leaf whose registers (of those given) are early on average gets buffers in
# front of its leaf buffer (a BUFx4 adds 25 to 35 ps at the slow corner), and
# one that is late is fed from one level higher in the tree.
proc balance_leaves {registers window prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  set raised [dict create]
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set total 0.0
    set number 0
    foreach inst [$block getInsts] {
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set total [expr {$total + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]}]
        incr number
      }
    }
    set mean [expr {$total / $number}]
    set sums [dict create]
    set worst 0.0
    foreach inst $registers {
      set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
      set worst [expr {max($worst, abs($arrival - $mean))}]
      dict lappend sums [[$inst findITerm CLK] getNet] $arrival
    }
    puts [format "clock_leaves: %s, pass %d, mean arrival %.1f ps, %d registers up to %.1f ps from it" $prefix $pass $mean [llength $registers] $worst]
    set changed 0
    dict for {net arrivals} $sums {
      set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set leaf [$driver getInst]
      set input [$leaf findITerm A]
      if {$offset < -$window} {
        set stages [expr {max(1, round(-$offset / 30.0))}]
        set feed [$input getNet]
        lassign [$leaf getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
          set buffer [odb::dbInst_create $block $master ${prefix}_[incr count]]
          set padded [odb::dbNet_create $block clknet_${prefix}_$count]
          $padded setSigType CLOCK
          [$buffer findITerm A] connect $feed
          [$buffer findITerm Y] connect $padded
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          set feed $padded
        }
        $input disconnect
        $input connect $feed
        incr changed
      } elseif {$offset > 2 * $window && ![dict exists $raised $leaf]} {
        set parent [[$input getNet] getFirstOutput]
        if {$parent eq "NULL" || ![regexp {^BUFx} [[[$parent getInst] getMaster] getName]]} {
          continue
        }
        set feed [[[$parent getInst] findITerm A] getNet]
        $input disconnect
        $input connect $feed
        dict set raised $leaf 1
        incr changed
      }
    }
    puts "clock_leaves: $prefix, pass $pass, $changed leaves moved"
    if {$changed == 0} {
      break
    }
    detailed_placement
  }
  return $count
}

# Port branches beside the strip
# The tree builder left the branch buffers of the strip's leaves 40 to 50 um
# west of it (clkbuf_2_3_0_u_xin_gate.gclk at x = 143.2 um fed 18 leaves
# between 182 and 195 um in run P8). A port leaf at the far end of such a
# net saw about 90 ps of wire at every corner, so it was on time at SS and
# 100 ps late at FF. A buffer that feeds port leaves in the strip is moved
# beside them when they are all it feeds, and otherwise gets a copy there,
# fed from its own input, which takes over those leaves. The next pass does
# the same one level up, for the buffers so brought to the strip.
proc feed_port_leaves_near {registers strip_x0 min_distance_um} {
  set block [ord::get_db_block]
  set min_distance [expr {round($min_distance_um * [$block getDbUnitsPerMicron])}]
  set loads {}
  foreach inst $registers {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend loads [$driver getInst]
    }
  }
  for {set pass 1} {$pass <= 2} {incr pass} {
    set fed [dict create]
    # The loads are taken in the order of their names. Sorted as handles
    # they came in the order of their addresses, which differs from one
    # session to the next, and so did the order in which this pass created
    # its copies: the partition's clock tree databases of runs P13R and P14,
    # made from the same scan database, held the same instances and nets in
    # a different order, and the later stages diverged from there (global
    # route setup +4.2 ps against -67.9 ps).
    foreach name [lsort -unique [lmap load $loads {$load getName}]] {
      set load [$block findInst $name]
      if {![regexp {^BUFx} [[$load getMaster] getName]] || [lindex [$load getLocation] 0] < $strip_x0} {
        continue
      }
      set branch [[[$load findITerm A] getNet] getFirstOutput]
      if {$branch eq "NULL" || ![regexp {^BUFx} [[[$branch getInst] getMaster] getName]]} {
        continue
      }
      dict set fed [$branch getInst] [$load findITerm A] 1
    }

    set moved 0
    set copied 0
    set loads {}
    dict for {branch inputs} $fed {
      set inputs [dict keys $inputs]
      lassign [centre $inputs] x y
      lassign [$branch getLocation] branch_x branch_y
      if {abs($x - $branch_x) + abs($y - $branch_y) < $min_distance} {
        continue
      }
      set net [[$branch findITerm Y] getNet]
      if {[llength [$net getITerms]] == [llength $inputs] + 1} {
        $branch setLocation $x $y
        $branch setPlacementStatus PLACED
        lappend loads $branch
        incr moved
        continue
      }
      set copy [odb::dbInst_create $block [$branch getMaster] "[$branch getName]_strip"]
      set copy_net [odb::dbNet_create $block "[$net getName]_strip"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$branch findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach iterm $inputs {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      lappend loads $copy
      incr copied
    }
    puts "clock_leaves: port branches, pass $pass, $moved buffers moved beside the strip, $copied copied there"
  }
}

# Branch buffers kept clear of the macros
# Run P10's worst static drop lay under BUFx12 branch buffers that the tree
# builder had put in the 6.5 um channel between two SRAMs, beside an SRAM's
# corner and in front of a pin edge, where the grid's straps stop short of
# the macro (clkbuf_4_8__f_core_clk_regs, 1.62% of VSS; the root buffer
# clkbuf_0_core_clk_regs at 0.76%). Every clock buffer that drives other
# buffers, and so carries a branch's current, is moved out of a zone
# margin_um around each macro to the nearest point outside all zones; leaf
# buffers stay beside their registers. A buffer whose nearest such point is
# more than max_move_um away stays: in P11's first clock tree, moves of up to
# 25 um out of the channels doubled back branch wires and left leaves up to
# 89 ps late. The balancing that follows measures the moved tree.
proc clear_macro_zones {margin_um max_move_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set step [expr {round(0.5 * $dbu)}]
  set max_move [expr {round($max_move_um * $dbu)}]
  set core [$block getCoreArea]
  set zones {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set moved 0
  set kept 0
  set distance_sum 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^BUFx} [$master getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set drives_buffer 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [regexp {^BUFx} [[[$load getInst] getMaster] getName]]} {
        set drives_buffer 1
        break
      }
    }
    if {!$drives_buffer} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set inside [zones_hit $zones $x $y $width $height]
    if {[llength $inside] == 0} {
      continue
    }
    # candidates: out of each zone that the buffer touches, on each side,
    # and once more out of any zone that a candidate then lands in
    set candidates {}
    set frontier [list [list $x $y]]
    for {set depth 0} {$depth < 2} {incr depth} {
      set next {}
      foreach point $frontier {
        lassign $point px py
        foreach zone [zones_hit $zones $px $py $width $height] {
          lassign $zone zx0 zy0 zx1 zy1
          lappend next [list [expr {$zx0 - $width - $step}] $py] [list [expr {$zx1 + $step}] $py] \
                       [list $px [expr {$zy0 - $height - $step}]] [list $px [expr {$zy1 + $step}]]
        }
      }
      lappend candidates {*}$next
      set frontier $next
    }
    set best ""
    set best_distance 0
    foreach point $candidates {
      lassign $point px py
      if {$px < [$core xMin] || $py < [$core yMin] || $px + $width > [$core xMax] || $py + $height > [$core yMax]} {
        continue
      }
      if {[llength [zones_hit $zones $px $py $width $height]]} {
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance <= $max_move && ($best eq "" || $distance < $best_distance)} {
        set best $point
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      incr kept
      continue
    }
    $inst setLocation {*}$best
    $inst setPlacementStatus PLACED
    incr moved
    incr distance_sum $best_distance
  }
  puts [format "clock_leaves: %d branch buffers moved out of %.1f um around the macros (%.1f um on average), %d farther than %.1f um from the nearest place outside left" \
    $moved $margin_um [expr {$moved ? double($distance_sum) / $moved / $dbu : 0.0}] $kept $max_move_um]
  return $moved
}

proc zones_hit {zones x y width height} {
  set hit {}
  foreach zone $zones {
    lassign $zone zx0 zy0 zx1 zy1
    if {$x + $width > $zx0 && $x < $zx1 && $y + $height > $zy0 && $y < $zy1} {
      lappend hit $zone
    }
  }
  return $hit
}
