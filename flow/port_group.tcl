# Cells of the data ports
# The registers that a data input reaches, or that reach a data output,
# through at most three cells, and the cells on the way, for the directions
# given. The reset and the instance index reach deep into the lanes and stay
# out, and so do scan and the clocks.
proc port_path_cells {{directions {INPUT OUTPUT}}} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
        || [regexp {^(scan_|core_clk|ring_clk|core_rst_n|part_index)} [$bterm getName]]
        || [$bterm getIoType] ni $directions} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || ($input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal])} {
            continue
          }
          if {[regexp {^(DFF|SDF)} [$master getName]]} {
            if {!$input || [[$iterm getMTerm] getName] eq "D"} {
              dict set cells $inst register
            }
            continue
          }
          if {$depth == 3} {
            continue
          }
          if {![dict exists $cells $inst]} {
            dict set cells $inst logic
          }
          if {$input} {
            lappend next [[$inst getFirstOutput] getNet]
          } else {
            foreach pin [$inst getITerms] {
              if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend next [$pin getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $cells
}

# Output registers at their pins
# Each output's driver chain, from its pin back through at most three
# buffers or gates (one input followed) to the register, is moved to `inset`
# database units inside the east core edge at the pin's height. Chains that
# end elsewhere than on a register, and fixed cells, stay. Returns the moved
# cells, the registers and the longest move in database units.
proc move_output_chains {inset} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr {[$core xMax] - $inset}]
  set moved 0
  set registers 0
  set farthest 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [regexp {^scan_} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin_box [$bterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set chain {}
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isBlock]} {
        break
      }
      lappend chain $driver
      if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
        break
      }
      set next ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
          break
        }
      }
      if {$next eq ""} {
        break
      }
      set net $next
    }
    if {$chain eq "" || ![regexp {^(DFF|SDF)} [[[lindex $chain end] getMaster] getName]]} {
      continue
    }
    incr registers
    foreach inst $chain {
      if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
        continue
      }
      lassign [$inst getLocation] old_x old_y
      set farthest [expr {max($farthest, abs($old_x - $x) + abs($old_y - $pin_y))}]
      $inst setLocation $x $pin_y
      incr moved
    }
  }
  return [list $moved $registers $farthest]
}
