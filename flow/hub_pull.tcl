# Crossbar cells pulled back to their neighbours after global placement.
#
# Global placement leaves a few hundred of the crossbar's rotator cells
# spread over the spine north and south of the hub, over the burst-buffer
# SRAMs and in the gaps between them, up to 200 um from the hub. The
# legalizer then puts them in those gaps. A select that shifts by 32 lanes
# or more may then cross the spine twice: on run T18's tree database the
# latest path ran from u_crossbar.delta_d4[0] through a level 5 select at
# y = 343.7 um and a level 6 select at y = 4.3 um, 1,238 ps of data, and
# setup read -308.9 ps. 330 of the 18,927 cells of the rotator's cone lay
# outside the band from y = 110 to 290 um around the hub (its centre at
# y = 205.5 um).
#
# The cone is every cell reached from the stage 3 registers through logic,
# up to the next registers. A cone cell whose position lies more than
# pull_distance from the mean of the other pins on its nets (nets of at
# most max_pins pins, so that the select trees do not count) moves to that
# mean. The passes run in order over the cone with the positions already
# moved, so that a chain of such cells comes back together; detailed
# placement legalizes them afterwards.

proc crossbar_cone {block} {
  set cone {}
  set seen [dict create]
  set front {}
  foreach inst [$block getInsts] {
    if {[string match "u_crossbar.g_slice*stage3_q*" [$inst getName]]} {
      lappend front $inst
    }
  }
  if {[llength $front] == 0} {
    utl::error FLW 40 "no stage 3 registers of the crossbar"
  }
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set cell [$load getInst]
          set master [$cell getMaster]
          if {[$master isBlock] || [$master isSequential] || [dict exists $seen $cell]} {
            continue
          }
          if {[$cell getPlacementStatus] ne "PLACED"} {
            continue
          }
          dict set seen $cell 1
          lappend cone $cell
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return $cone
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# returns {cells moved, moves, largest move in dbu, cone size}
proc pull_crossbar_cells {pull_distance max_pins passes} {
  set block [ord::get_db_block]
  set cone [crossbar_cone $block]
  set moved_cells [dict create]
  set moves 0
  set farthest 0.0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set pass_moves 0
    foreach inst $cone {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $max_pins} {
          continue
        }
        foreach pin $pins {
          if {[$pin getInst] eq $inst} {
            continue
          }
          set other [$pin getInst]
          if {[[$other getMaster] isBlock]} {
            set box [$pin getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
          } else {
            lassign [cell_centre $other] px py
          }
          set sum_x [expr {$sum_x + $px}]
          set sum_y [expr {$sum_y + $py}]
          incr count
        }
      }
      if {$count == 0} {
        continue
      }
      set mean_x [expr {$sum_x / $count}]
      set mean_y [expr {$sum_y / $count}]
      lassign [cell_centre $inst] cx cy
      set distance [expr {hypot($mean_x - $cx, $mean_y - $cy)}]
      if {$distance <= $pull_distance} {
        continue
      }
      set master [$inst getMaster]
      $inst setLocation [expr {round($mean_x - [$master getWidth] / 2.0)}] \
        [expr {round($mean_y - [$master getHeight] / 2.0)}]
      dict set moved_cells $inst 1
      incr moves
      incr pass_moves
      set farthest [expr {max($farthest, $distance)}]
    }
    if {$pass_moves == 0} {
      break
    }
  }
  return [list [dict size $moved_cells] $moves $farthest [llength $cone]]
}
