proc is_register_cell {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|TIE|DECAP|FILLER|TAP)} [$master getName]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads_within {net cells} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $cells [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

# Output stage of a link
# The registers that drive the output ports matching `pattern` (through at
# most five buffers or gates), each with the logic that feeds its D pin alone up to
# three levels back, the input ports' buffers and first gates, and the clock
# gates whose gated clock reaches only these registers. Returns a dict from
# each cell to its register, or to "" for the shared cells.
proc link_output_stage {pattern} {
  set block [ord::get_db_block]
  set cells [dict create]
  set registers {}

  # registers behind the output pins
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    set chain {}
    for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "" || [[$driver getMaster] isBlock]} {
        break
      }
      lappend chain $driver
      if {[is_register_cell $driver]} {
        break
      }
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          break
        }
      }
    }
    if {![llength $chain] || ![is_register_cell [lindex $chain end]]} {
      continue
    }
    set register [lindex $chain end]
    foreach inst $chain {
      dict set cells $inst $register
    }
    lappend registers $register
  }

  # data logic of each register, as long as it feeds that register alone
  foreach register $registers {
    set nets {}
    foreach iterm [$register getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "" || [dict exists $cells $driver] || ![is_logic_cell $driver] || ![loads_within $net $cells]} {
          continue
        }
        dict set cells $driver $register
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
      set nets $next
    }
  }

  # input pins, through their buffers to the first gates
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || ![is_logic_cell $inst] || [dict exists $cells $inst]} {
            continue
          }
          dict set cells $inst ""
          if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend next [[$inst getFirstOutput] getNet]
          }
        }
      }
      set nets $next
    }
  }

  # clock gates of these registers alone
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [$gated getITerms]] > 1 && [loads_within $gated $cells]} {
      dict set cells $inst ""
    }
  }
  return $cells
}

proc in_channel {inst channel} {
  lassign [$inst getLocation] x y
  lassign $channel x0 y0 x1 y1
  return [expr {$x >= $x0 && $y >= $y0 && $y <= $y1}]
}

# Places the output stage in a box west of the channel `channel` (x0 y0 x1
# y1), centred on `y_center`, whose area is the cells' area over `fill`.
# Each register takes a slot of its own with its data logic, and the shared
# cells go to the box's centre. The legalizer then spreads each slot. Cells
# in the channel or its port strip stay, since they sit on the wires to the
# pins. Returns the cells moved, the registers, the longest move in database
# units and the box's size in um.
proc place_output_stage {cells channel y_center fill} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x_east [lindex $channel 0]
  set area 0.0
  set groups [dict create]
  dict for {inst register} $cells {
    if {[in_channel $inst $channel]} {
      dict unset cells $inst
      continue
    }
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {$register ne ""} {
      dict lappend groups [$register getName] $inst
    }
  }
  set width [expr {24.0 * $dbu}]
  set height [expr {$area / $fill / $width}]
  set columns [expr {max(1, int(ceil(sqrt([dict size $groups] * $width / $height))))}]
  set rows [expr {max(1, int(ceil(double([dict size $groups]) / $columns)))}]
  set x0 [expr {$x_east - $width}]
  set y0 [expr {$y_center - $height / 2}]

  set farthest 0
  set moved 0
  set slot 0
  foreach name [lsort -dictionary [dict keys $groups]] {
    set x [expr {round($x0 + ($slot % $columns + 0.5) * $width / $columns)}]
    set y [expr {round($y0 + ($slot / $columns + 0.5) * $height / $rows)}]
    foreach inst [dict get $groups $name] {
      if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
        continue
      }
      lassign [$inst getLocation] old_x old_y
      set farthest [expr {max($farthest, abs($old_x - $x) + abs($old_y - $y))}]
      $inst setLocation $x $y
      incr moved
    }
    incr slot
  }
  set x [expr {round($x0 + $width / 2)}]
  set y [expr {round($y_center)}]
  dict for {inst register} $cells {
    if {$register eq "" && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lassign [$inst getLocation] old_x old_y
      set farthest [expr {max($farthest, abs($old_x - $x) + abs($old_y - $y))}]
      $inst setLocation $x $y
      incr moved
    }
  }
  return [list $moved [dict size $groups] $farthest [expr {$width / $dbu}] [expr {$height / $dbu}]]
}

# Buffers of the output stage outside the channel, with the buffer trees
# that its gates drive, so that the repair can buffer the stage again where
# it now stands.
proc output_stage_buffers {cells channel} {
  set buffers {}
  set nets {}
  dict for {inst register} $cells {
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {![in_channel $inst $channel]} {
        lappend buffers $inst
      }
    } elseif {$register eq "" && [is_logic_cell $inst]} {
      lappend nets [[$inst getFirstOutput] getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![dict exists $seen $inst]
            && ![in_channel $inst $channel]} {
          dict set seen $inst 1
          lappend buffers $inst
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
  # in the order of their names, not of their handles (addresses, which
  # differ from one session to the next)
  set names {}
  foreach inst $buffers {
    lappend names [$inst getName]
  }
  return [lsort -unique $names]
}
