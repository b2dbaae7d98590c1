set level $::env(LEVEL)
set in_db build/$level/placed.odb
if {[info exists ::env(SCAN_IN_DB)]} {
  set in_db $::env(SCAN_IN_DB)
}
set out_db build/$level/scan.odb
if {[info exists ::env(SCAN_OUT_DB)]} {
  set out_db $::env(SCAN_OUT_DB)
}
read_db $in_db
source flow/kit.tcl
set start [clock milliseconds]

set block [ord::get_db_block]
proc port_name {bterm} {
  return [string map {\\ {}} [$bterm getName]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock source of a net, through clock gates, buffers and inverters
# An inverter on the way marks the source with ~, so that a flop on the
# falling edge finds no chain instead of joining a rising-edge one.
set clock_sources [dict create]
proc clock_source {net} {
  global clock_sources
  set start_net $net
  if {[dict exists $clock_sources $start_net]} {
    return [dict get $clock_sources $start_net]
  }
  set source ""
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [port_name $bterm]
      }
    }
    if {$source ne ""} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICGx} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUFx|HB[0-9]xp)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INVx|CKINVDCx)} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {$source ne "" && $inverted} {
    set source "~$source"
  }
  dict set clock_sources $start_net $source
  return $source
}

# the first clock gate behind a net, through buffers ("" for none)
proc clock_gate {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICGx} $master]} {
      return [$inst getName]
    } elseif {[regexp {^(BUFx|HB[0-9]xp|INVx|CKINVDCx)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
set branch_changes 0

# The net that an output port shows through its buffers, and the input of
# the buffer nearest that net.
proc port_source {bterm} {
  set net [$bterm getNet]
  set input NULL
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      return [list $net $input]
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
}

# scan flops and their clock domains
set flops {}
set domain_flops [dict create]
set unknown {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx[0-9]+_} [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  set clock_net [[$inst findITerm CLK] getNet]
  set domain ""
  if {$clock_net ne "NULL"} {
    set domain [clock_source $clock_net]
  }
  if {$domain eq ""} {
    lappend unknown [$inst getName]
  } else {
    dict lappend domain_flops $domain $inst
  }
}
if {[llength $unknown] > 0} {
  error "scan_stitch: [llength $unknown] scan flops have no clock port behind their CLK: [lrange $unknown 0 9]"
}
puts "scan_stitch: [llength $flops] scan flops, [join [lmap {domain list} $domain_flops {format "%s %d" $domain [llength $list]}] {, }]"

# chain ports by domain
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [port_name $bterm] $bterm
}
set domain_chains [dict create]
foreach {domain in_name out_name} {core_clk scan_in scan_out ring_clk scan_ring_in scan_ring_out} {
  set chains {}
  if {[dict exists $ports $in_name]} {
    lappend chains [list $in_name $out_name]
  }
  for {set i 0} {[dict exists $ports "$in_name\[$i\]"]} {incr i} {
    lappend chains [list "$in_name\[$i\]" "$out_name\[$i\]"]
  }
  foreach chain $chains {
    if {![dict exists $ports [lindex $chain 1]]} {
      error "scan_stitch: [lindex $chain 0] has no [lindex $chain 1]"
    }
  }
  if {[llength $chains] > 0} {
    dict set domain_chains $domain $chains
  }
}

# A domain without chains of its own would have to share one through a
# lockup latch (DLLx1), which this stitch does not insert.
dict for {domain list} $domain_flops {
  if {![dict exists $domain_chains $domain]} {
    error "scan_stitch: [llength $list] flops on $domain have no chain of their own and need a lockup latch, e.g. [[lindex $list 0] getName]"
  }
}
dict for {domain chains} $domain_chains {
  if {![dict exists $domain_flops $domain]} {
    error "scan_stitch: no scan flops on $domain for [llength $chains] chains"
  }
}

# synchronizer pairs
# Each first stage (meta) goes right before the one flop that it feeds
# directly or through one gate (its second stage, behind the reset gate), so
# that it feeds nothing else and never ends a chain.
set meta_of [dict create]
set is_meta [dict create]
foreach inst $flops {
  if {![regexp {\.meta\M} [$inst getName]]} {
    continue
  }
  dict set is_meta $inst 1
  set nets [list [[$inst findITerm QN] getNet]]
  foreach load [[lindex $nets 0] getITerms] {
    set gate [$load getInst]
    if {[$load isInputSignal] && ![regexp {^SDFHx} [[$gate getMaster] getName]] && [$gate getFirstOutput] ne "NULL"} {
      lappend nets [[$gate getFirstOutput] getNet]
    }
  }
  set stages {}
  foreach net $nets {
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [regexp {^SDFHx} [[[$load getInst] getMaster] getName]]} {
        lappend stages [$load getInst]
      }
    }
  }
  if {[llength $stages] == 1} {
    dict set meta_of [lindex $stages 0] $inst
  }
}

# chain order by location
# Each chain takes a strip of its domain's flops square to the edge of its
# ports, and runs through the strip in an even number of columns, so that it
# starts and ends at that edge.
set die [$block getDieArea]
proc edge_coordinates {edge x y} {
  global die
  switch $edge {
    south {return [list $x [expr {$y - [$die yMin]}]]}
    north {return [list $x [expr {[$die yMax] - $y}]]}
    west {return [list $y [expr {$x - [$die xMin]}]]}
    east {return [list $y [expr {[$die xMax] - $x}]]}
  }
}
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chain_flops [dict create]
dict for {domain chains} $domain_chains {
  set port_xy {}
  foreach chain $chains {
    foreach name $chain {
      lappend port_xy [center [[dict get $ports $name] getBBox]]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $port_xy {lindex $point 0}]] / [llength $port_xy]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $port_xy {lindex $point 1}]] / [llength $port_xy]}]
  set distances [list \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]

  # units of one flop, or of a synchronizer pair placed at its second stage
  set units {}
  set paired [dict create]
  foreach inst [dict get $domain_flops $domain] {
    if {[dict exists $meta_of $inst]} {
      set meta [dict get $meta_of $inst]
      set members [list $meta $inst]
      dict set paired $meta 1
    } else {
      set members [list $inst]
    }
    lappend units [list {*}[edge_coordinates $edge {*}[center [$inst getBBox]]] $members]
  }
  set units [lmap unit $units {
    if {[llength [lindex $unit 2]] == 1 && [dict exists $paired [lindex $unit 2 0]]} {
      continue
    }
    set unit
  }]

  # strips of equal flop count along the edge, pairs split at their borders
  set count [llength [dict get $domain_flops $domain]]
  set chain_count [llength $chains]
  set strips {}
  set strip {}
  set size 0
  foreach unit [lsort -integer -index 0 $units] {
    lassign $unit u v members
    set part {}
    foreach inst $members {
      if {$size == $count / $chain_count + ([llength $strips] < $count % $chain_count)} {
        if {[llength $part] > 0} {
          lappend strip [list $u $v $part]
          set part {}
        }
        lappend strips $strip
        set strip {}
        set size 0
      }
      lappend part $inst
      incr size
    }
    lappend strip [list $u $v $part]
  }
  lappend strips $strip

  # columns inside a strip: their count balances the step along a column
  # against the step across it
  set order {}
  foreach strip $strips {
    set us [lmap unit $strip {lindex $unit 0}]
    set vs [lmap unit $strip {lindex $unit 1}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$us] - [tcl::mathfunc::min {*}$us])}]
    set depth [expr {max(1, [tcl::mathfunc::max {*}$vs] - [tcl::mathfunc::min {*}$vs])}]
    set columns [expr {2 * max(1, round(sqrt([llength $strip] * $width / (3.0 * $depth)) / 2))}]
    set columns [expr {min($columns, max(2, [llength $strip] - [llength $strip] % 2))}]
    set strip [lsort -integer -index 0 $strip]
    set snake {}
    for {set c 0} {$c < $columns} {incr c} {
      set first [expr {$c * [llength $strip] / $columns}]
      set last [expr {($c + 1) * [llength $strip] / $columns - 1}]
      set direction [expr {$c % 2 ? "-decreasing" : "-increasing"}]
      lappend snake {*}[lsort -integer -index 1 $direction [lrange $strip $first $last]]
    }
    # Flops behind one clock gate follow each other, so that a shift path
    # crosses between clock branches only where the chain leaves a gate's
    # group (after the tree, branches of one clock differ by up to 100 ps at
    # FF, which short shift paths cannot hold). Groups go in the order of
    # their mean place along the snake, and each keeps its snake order.
    set groups [dict create]
    set index 0
    foreach unit $snake {
      dict lappend groups [clock_gate [[[lindex $unit 2 end] findITerm CLK] getNet]] [list $index $unit]
      incr index
    }
    set group_order [lsort -real -index 1 [lmap {gate members} $groups {
      list $gate [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    }]]
    set flops_of_strip {}
    foreach entry $group_order {
      foreach member [dict get $groups [lindex $entry 0]] {
        lappend flops_of_strip {*}[lindex $member 1 2]
      }
    }
    incr branch_changes [expr {[llength $group_order] - 1}]
    lappend order $flops_of_strip
  }

  # strips go to the chains in the order of their scan inputs along the edge
  set port_order [lsort -integer -index 1 [lmap chain $chains {
    list $chain [lindex [edge_coordinates $edge {*}[center [[dict get $ports [lindex $chain 0]] getBBox]]] 0]
  }]]
  foreach entry $port_order flops_of_strip $order {
    if {[llength $flops_of_strip] == 0} {
      error "scan_stitch: chain [lindex $entry 0 0] is empty"
    }
    if {[dict exists $is_meta [lindex $flops_of_strip end]]} {
      set flops_of_strip [linsert [lrange $flops_of_strip 0 end-2] end [lindex $flops_of_strip end] [lindex $flops_of_strip end-1]]
    }
    dict set chain_flops [lindex $entry 0] [list $domain $flops_of_strip]
  }
}

# stitch
foreach chain [dict keys $chain_flops] {
  lassign $chain in_name out_name
  set previous [[dict get $ports $in_name] getNet]
  foreach inst [lindex [dict get $chain_flops $chain] 1] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The tie that synthesis left on the output gives way to the chain's last
  # stage, and the port keeps its buffer.
  set out_port [dict get $ports $out_name]
  lassign [port_source $out_port] tie_net buffer_input
  set tie [net_driver $tie_net]
  if {$tie eq "NULL" || ![regexp {^TIE(LO|HI)x} [[[$tie getInst] getMaster] getName]]} {
    error "scan_stitch: $out_name is driven by something other than a tie"
  }
  if {$buffer_input eq "NULL"} {
    $out_port disconnect
    $out_port connect $previous
  } else {
    $buffer_input disconnect
    $buffer_input connect $previous
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
}

# check by connectivity
# Each chain is followed from its input port through the SI and QN pins that
# the database holds, to the net that its output port shows.
set seen [dict create]
set report {}
foreach chain [dict keys $chain_flops] {
  lassign $chain in_name out_name
  set domain [lindex [dict get $chain_flops $chain] 0]
  set net [[dict get $ports $in_name] getNet]
  set members {}
  while {1} {
    set next {}
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "SI" && [regexp {^SDFHx} [[[$load getInst] getMaster] getName]]} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan_stitch: net [$net getName] of $in_name drives [llength $next] scan inputs"
    }
    set inst [lindex $next 0]
    if {[dict exists $seen $inst]} {
      error "scan_stitch: [$inst getName] is on two chains or on a loop"
    }
    dict set seen $inst 1
    if {[clock_source [[$inst findITerm CLK] getNet]] ne $domain} {
      error "scan_stitch: [$inst getName] on $in_name mixes clock domains"
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $members] == 0} {
    error "scan_stitch: chain $in_name is empty"
  }
  if {$net ne [lindex [port_source [dict get $ports $out_name]] 0]} {
    error "scan_stitch: chain $in_name ends at [[lindex $members end] getName], not at $out_name"
  }
  if {[dict exists $is_meta [lindex $members end]]} {
    error "scan_stitch: chain $in_name ends on the synchronizer stage [[lindex $members end] getName]"
  }
  set ends [lmap inst [list [lindex $members 0] [lindex $members end]] {string map {\\ {}} [$inst getName]}]
  lappend report [list $in_name $out_name [llength $members] $domain {*}$ends]
}
set own_input {}
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm D] getNet]} {
    lappend own_input [$inst getName]
  }
}
if {[llength $own_input] > 0} {
  error "scan_stitch: [llength $own_input] scan flops still shift their own D: [lrange $own_input 0 9]"
}
if {[dict size $seen] != [llength $flops]} {
  error "scan_stitch: [expr {[llength $flops] - [dict size $seen]}] scan flops are on no chain"
}
set lengths [lmap line $report {lindex $line 2}]
puts "scan_stitch: [llength $report] chains, [dict size $seen] flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $branch_changes changes of clock gate inside chains"

global_connect
write_db $out_db

set chains_file build/$level/scan_chains.txt
if {[info exists ::env(SCAN_CHAINS)]} {
  set chains_file $::env(SCAN_CHAINS)
}
set file [open $chains_file w]
puts $file [format "%-14s %-15s %6s %-9s %s %s" input output length domain first last]
foreach line $report {
  puts $file [format "%-14s %-15s %6d %-9s %s %s" {*}$line]
}
close $file

# netlist for the shift simulation, without the physical-only cells
set netlist build/$level/scan.v
if {[info exists ::env(SCAN_NETLIST)]} {
  set netlist $::env(SCAN_NETLIST)
}
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $netlist
puts [format "scan_stitch: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
