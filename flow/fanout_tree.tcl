# Buffer tree for a net that reaches every flop (scan_enable). The resizer
# splits such a net into a chain of 35 buffers, 2 ns deep, so the loads are
# grouped by location instead, a buffer at the centre of each group, level by
# level until one group is left on the net.
proc buffer_fanout_tree {net_name fanout master_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster $master_name]

  # buffers that global placement put on the net are taken out first
  set loads {}
  set pending [list $net]
  set removed 0
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output_net [[$inst findITerm Y] getNet]
        lappend pending $output_net
      } else {
        lappend loads $iterm
      }
    }
    if {$current ne $net} {
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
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
  set level 0
  set count 0
  while {[llength $loads] > $fanout} {
    incr level

    # columns by x, then groups by y within a column
    set located {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend located [list $x $y $iterm]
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
        set name ${net_name}_tree_[incr count]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        # The net is named apart from its driver: Verilog readers refuse a
        # cell and a wire of one name.
        set branch [odb::dbNet_create $block ${name}_net]
        foreach entry $group {
          set iterm [lindex $entry 2]
          $iterm disconnect
          $iterm connect $branch
        }
        [$buffer findITerm Y] connect $branch
        set input [$buffer findITerm A]
        $input connect $net
        lappend next_loads $input
      }
    }
    set loads $next_loads
  }
  puts "fanout tree: $net_name, $removed buffers removed, $count buffers in $level levels"
}
