# Scan chains in clock-leaf order
# The chains are stitched on the placed design, before the tree exists, so a
# hop often joins flops of two leaves, which differ by up to 100 ps at FF and
# then need hold buffers. Once the leaves are known, each chain keeps its
# flops, its ports and its synchronizer pairs but takes them leaf by leaf.
# Leaves go in the order of their mean place along the old chain, and each
# keeps its flops' old order.
proc chain_members {port_net} {
  set members {}
  set net $port_net
  set seen [dict create]
  while {1} {
    set next {}
    foreach load [$net getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[[$load getMTerm] getName] eq "SI" && [regexp {^SDFHx} $master]} {
        lappend next $load
      } elseif {[llength $members] == 0 && [$load isInputSignal] && [regexp {^BUFx} $master]} {
        # a port buffer in front of the first flop
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
      set net [[$inst getFirstOutput] getNet]
      continue
    }
    if {[dict exists $seen $inst]} {
      error "scan_leaves: [$inst getName] is on a loop"
    }
    dict set seen $inst 1
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $members
}

# the pin or port on the last flop's net that leads to the scan output
proc scan_out_load {bterm} {
  set net [$bterm getNet]
  set load $bterm
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      return [list $net $load]
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
}

proc restitch_by_leaf {chains_file} {
  set block [ord::get_db_block]
  set report {}
  set crossings_before 0
  set crossings_after 0
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set members [chain_members [$in_port getNet]]
    if {[llength $members] == 0} {
      error "scan_leaves: scan_in\[$index\] reaches no flop"
    }
    lassign [scan_out_load $out_port] out_net out_load
    if {[[[lindex $members end] findITerm QN] getNet] ne $out_net} {
      error "scan_leaves: scan_in\[$index\] does not end at scan_out\[$index\]"
    }
    set first_net [[[lindex $members 0] findITerm SI] getNet]

    # units: a synchronizer's first stage goes with the flop after it
    set units {}
    set position 0
    for {set i 0} {$i < [llength $members]} {incr i} {
      set inst [lindex $members $i]
      if {[regexp {\.meta\M} [$inst getName]] && $i + 1 < [llength $members]} {
        lappend units [list $position [list $inst [lindex $members [incr i]]]]
      } else {
        lappend units [list $position [list $inst]]
      }
      incr position
    }
    set leaves [dict create]
    set previous ""
    foreach unit $units {
      set leaf [[[lindex $unit 1 end] findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings_before
      }
      set previous $leaf
      dict lappend leaves $leaf $unit
    }
    set leaf_order [lsort -real -index 1 [lmap {leaf group} $leaves {
      list $leaf [expr {[tcl::mathop::+ {*}[lmap unit $group {lindex $unit 0}]] / double([llength $group])}]
    }]]
    set order {}
    foreach entry $leaf_order {
      foreach unit [dict get $leaves [lindex $entry 0]] {
        lappend order {*}[lindex $unit 1]
      }
    }
    incr crossings_after [expr {[llength $leaf_order] - 1}]
    if {[lsort $order] ne [lsort $members]} {
      error "scan_leaves: scan_in\[$index\] lost or gained flops"
    }

    # stitch again
    set net $first_net
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }
    if {$net ne $out_net} {
      $out_load disconnect
      $out_load connect $net
    }
    set ends [lmap inst [list [lindex $order 0] [lindex $order end]] {string map {\\ {}} [$inst getName]}]
    lappend report [list "scan_in\[$index\]" "scan_out\[$index\]" [llength $order] core_clk {*}$ends]
  }

  # the chains read back from the database
  foreach line $report {
    lassign $line in_name out_name length
    set members [chain_members [[$block findBTerm $in_name] getNet]]
    if {[llength $members] != $length} {
      error "scan_leaves: $in_name holds [llength $members] flops after the restitch, $length before"
    }
    if {[[[lindex $members end] findITerm QN] getNet] ne [lindex [scan_out_load [$block findBTerm $out_name]] 0]} {
      error "scan_leaves: $in_name does not end at $out_name after the restitch"
    }
  }
  puts "scan_leaves: [llength $report] chains, leaf changes inside chains $crossings_before before, $crossings_after after"

  set file [open $chains_file w]
  puts $file [format "%-14s %-15s %6s %-9s %s %s" input output length domain first last]
  foreach line $report {
    puts $file [format "%-14s %-15s %6d %-9s %s %s" {*}$line]
  }
  close $file
}
