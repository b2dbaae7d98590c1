set level $::env(LEVEL)
set database build/$level/final.odb
if {[info exists ::env(FINAL_DB)]} {
  set database $::env(FINAL_DB)
}
if {![file exists $database]} {
  puts "FAIL $database does not exist"
  exit 1
}
read_db $database
puts "outline of $database as $level"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc box_text {box} {
  return [format "(%.3f, %.3f) to (%.3f, %.3f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# outline
puts "die [box_text $die], [format "%.3f by %.3f um" [microns [$die dx]] [microns [$die dy]]]"
puts "core [box_text $core], [format "%.3f by %.3f um" [microns [$core dx]] [microns [$core dy]]]"

# signal pins by group
# A bus bit and a split port bit both end in an index, which is dropped to
# name the group.
proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set groups [dict create]
set supply [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set signal_type [$net getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge [edge_of $box]
      if {$signal_type in {POWER GROUND}} {
        dict lappend supply [list [$net getName] $layer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      regsub {(\\?\[[0-9]+\\?\]|_[0-9]+)$} [$bterm getName] {} group
      if {$edge in {east west}} {
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      dict lappend groups [list $group $edge $layer] $along
    }
  }
}
puts "signal pins: group, edge, layer, count, from, to (um along the edge)"
foreach key [lsort -dictionary [dict keys $groups]] {
  set positions [lsort -integer [dict get $groups $key]]
  puts [format "  %-22s %-6s %-3s %5d %9.3f %9.3f" {*}$key [llength $positions] [microns [lindex $positions 0]] [microns [lindex $positions end]]]
}
puts "supply pins: net, layer, shapes, x span, y span (um)"
foreach key [lsort [dict keys $supply]] {
  set boxes [dict get $supply $key]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  lassign [lindex $boxes 0] first_x0 first_y0 first_x1 first_y1
  puts [format "  %-4s %-3s %4d  x %.3f to %.3f  y %.3f to %.3f  first shape %.3f by %.3f" {*}$key [llength $boxes] \
    [microns $x_min] [microns $x_max] [microns $y_min] [microns $y_max] [microns [expr {$first_x1 - $first_x0}]] [microns [expr {$first_y1 - $first_y0}]]]
}

if {$level ne "ldpc_top"} {
  exit 0
}

# partition copies
# Distances are Manhattan, from the centre of the hub (the mean place of the
# crossbar's cells) to each partition pin, by port group and copy. Equal
# figures in the four copies show that one budget serves every placement.
set hub_x 0.0
set hub_y 0.0
set hub_cells 0
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_partition"} {
    lappend partitions $inst
  } elseif {[string match "u_crossbar*" [$inst getName]]} {
    set box [$inst getBBox]
    set hub_x [expr {$hub_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set hub_y [expr {$hub_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr hub_cells
  }
}
if {$hub_cells == 0} {
  puts "FAIL no crossbar cells found for the hub"
  exit 1
}
set hub_x [expr {$hub_x / $hub_cells}]
set hub_y [expr {$hub_y / $hub_cells}]
puts [format "hub centre (%.3f, %.3f) um, mean of %d crossbar cells" [microns $hub_x] [microns $hub_y] $hub_cells]

proc port_group {name} {
  foreach {group patterns} {
    crossbar {xout_data* xin_data*}
    sequencer {core_clk seq_* smp_*}
    control {nbr_* stat_* cfg_* core_rst_n part_index* scan_*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return other
}
puts "partition copies: instance, orientation, origin, box; distance from the hub to its pins by group, min to max (um)"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
  lassign [$inst getOrigin] origin_x origin_y
  puts [format "  %s %s origin (%.3f, %.3f) box %s" [$inst getName] [$inst getOrient] [microns $origin_x] [microns $origin_y] [box_text [$inst getBBox]]]
  set distances [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    dict lappend distances [port_group [$mterm getName]] [expr {abs($x - $hub_x) + abs($y - $hub_y)}]
  }
  foreach group {crossbar sequencer control other} {
    if {![dict exists $distances $group]} {
      continue
    }
    set values [dict get $distances $group]
    puts [format "    %-9s %4d pins  %7.1f to %7.1f" $group [llength $values] [microns [tcl::mathfunc::min {*}$values]] [microns [tcl::mathfunc::max {*}$values]]]
  }
}
