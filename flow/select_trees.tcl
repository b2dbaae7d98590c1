# Select trees of the crossbar's rotation levels, built by location.
#
# Each register u_crossbar.delta_d4[k] drives the select of one rotation
# level: 1,536 AO22 inputs in each polarity, the complement through one
# inverter (flow/select_map.v). Synthesis buffers these nets without
# positions, into nets of up to 106 loads spread over the hub. On run T19's
# clock tree database, global-route parasitics put 452 ps between
# delta_d4[3]'s output and the first AO22 of the latest path (the last
# buffer a BUFx6f driving 89 loads and 73.8 fF), where placement estimates
# had put 287 ps on the latest path, from delta_d4[1]; T19's global route
# stage read setup -180.8 ps after its repairs.
#
# Here the buffers on each select net are taken out, the inverters that
# make the complement stay on the register's net, and the AO22 inputs of
# each polarity are grouped by location into groups of at most fanout
# loads, a buffer at the centre of each group, level by level until at most
# fanout buffers are left on the net (as flow/fanout_tree.tcl does for the
# scan enable).

# Takes every buffer off a net and the nets below it, joining their loads
# to the net. Returns the loads.
proc select_net_loads {block net} {
  set loads {}
  set pending [list $net]
  set removed 0
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
    if {$current ne $net} {
      set driver ""
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      foreach iterm [$current getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $current
      incr removed
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  return [list $loads $removed]
}

# Groups the loads by location under buffers, level by level. Returns the
# number of buffers and levels.
proc select_net_tree {block net loads fanout master} {
  set name [$net getName]
  regsub -all {[^A-Za-z0-9_]} $name _ base
  set count 0
  set level 0
  while {[llength $loads] > $fanout} {
    incr level
    set located {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set groups [expr {int(ceil(double([llength $located]) / $fanout))}]
    set columns [expr {max(1, int(round(sqrt($groups))))}]
    set per_column [expr {int(ceil(double([llength $located]) / $columns))}]
    set located [lsort -integer -index 0 $located]
    set next_loads {}
    for {set start 0} {$start < [llength $located]} {incr start $per_column} {
      set column [lsort -integer -index 1 [lrange $located $start [expr {$start + $per_column - 1}]]]
      for {set first 0} {$first < [llength $column]} {incr first $fanout} {
        set group [lrange $column $first [expr {$first + $fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach entry $group {
          incr sum_x [lindex $entry 0]
          incr sum_y [lindex $entry 1]
        }
        set buffer [odb::dbInst_create $block $master ${base}_select_[incr count]]
        set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
        set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block ${base}_select_[set count]_net]
        foreach entry $group {
          set iterm [lindex $entry 2]
          $iterm disconnect
          $iterm connect $branch
        }
        [$buffer findITerm Y] connect $branch
        [$buffer findITerm A] connect $net
        lappend next_loads [$buffer findITerm A]
      }
    }
    set loads $next_loads
  }
  return [list $count $level]
}

# Returns {nets, buffers removed, buffers added, deepest tree}.
proc build_select_trees {fanout master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 41 "no cell $master_name"
  }
  set pending {}
  foreach inst [$block getInsts] {
    if {[string match "u_crossbar.delta_d4*" [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  if {[llength $pending] != 8} {
    utl::error FLW 42 "[llength $pending] select registers of the crossbar, 8 expected"
  }
  set nets 0
  set removed 0
  set added 0
  set deepest 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lassign [select_net_loads $block $net] loads net_removed
    incr removed $net_removed
    # inverters stay on the net and their outputs get trees of their own
    set inverters {}
    set selects {}
    foreach iterm $loads {
      if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
        lappend inverters $iterm
      } else {
        lappend selects $iterm
      }
    }
    foreach iterm $inverters {
      $iterm disconnect
    }
    lassign [select_net_tree $block $net $selects $fanout $master] net_added levels
    foreach iterm $inverters {
      $iterm connect $net
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
    incr nets
    incr added $net_added
    set deepest [expr {max($deepest, $levels)}]
  }
  return [list $nets $removed $added $deepest]
}
