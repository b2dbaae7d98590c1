set level $::env(LEVEL)
set input scan
if {[info exists ::env(CTS_INPUT)]} {
  set input $::env(CTS_INPUT)
}
read_db build/$level/$input.odb
source flow/corners.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_enable]
# The enable is timed in the shift mode, at 10 ns. Here it only gets a
# budget of 0 ps so that repair builds its tree and sees the shift paths'
# hold without chasing a 1 ns setup budget into the clock gates.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_enable]
scan_enable_flow_constraints

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set block [ord::get_db_block]

# clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and M6 (19 and 12 ohm/um), so it is estimated on M5.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, which clocks the
# SRAMs well before the registers around them. Their clock pins are taken off
# while it builds and hung on the register tree afterwards.
set macro_clock_pins {}
set partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in {clk rclk wclk}} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    } elseif {$name eq "core_clk" && [$master getName] eq "ldpc_partition"} {
      # A partition's registers lie its own insertion delay behind its
      # clock pin, so the pin is fed by a line of its own after the tree.
      lappend partition_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins set aside"

# port registers off the tree
if {$level eq "ldpc_top"} {
  source flow/clock_leaves.tcl
  source flow/clock_ports.tcl
  set port_clock_pins [take_port_registers_off core_clk]
}

# tree
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# SRAM clock pins beside the registers' leaf buffers
# Each SRAM clock pin gets a buffer of its own, fed from the net that feeds
# the nearest leaf buffer, so that it is clocked with the registers around it
# and adds no load to their leaf net.
proc leaf_buffers {clock_net} {
  set leaves {}
  set pending [list $clock_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output_net [[$inst getFirstOutput] getNet]
      set feeds_buffer 0
      foreach load [$output_net getITerms] {
        if {[$load getIoType] eq "INPUT" && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          set feeds_buffer 1
        }
      }
      set feeds_register 0
      foreach load [$output_net getITerms] {
        if {[$load getIoType] eq "INPUT" && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
          set feeds_register 1
        }
      }
      if {$feeds_buffer} {
        lappend pending $output_net
      } elseif {$feeds_register} {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

set dbu [$block getDbUnitsPerMicron]
set leaves_of {}
set sram_count 0
foreach entry $macro_clock_pins {
  lassign $entry iterm net
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "ldpc_partition"} {
    continue
  }
  if {![dict exists $leaves_of [$net getName]]} {
    dict set leaves_of [$net getName] [leaf_buffers $net]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of [$net getName]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 10 "no leaf buffer of [$net getName] for [$inst getName]"
  }
  set feed [[$best findITerm A] getNet]
  set name clkbuf_sram_[incr sram_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block clknet_sram_$sram_count]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  puts [format "cts: %s/%s fed by %s beside %s (%.1f um)" [$inst getName] [[$iterm getMTerm] getName] $name [$best getName] [expr {double($best_distance) / $dbu}]]
}

# wide leaf nets
source flow/clock_leaves.tcl
if {$level eq "ldpc_partition"} {
  clear_macro_zones 8.0 10.0
  detailed_placement

  # From here on the tree is estimated as if on M3. On P10's final
  # database, register by register, the extracted clock arrival at SS
  # differed from the placement estimate with a standard deviation of
  # 19.6 ps with the wires on M5 and 14.3 ps on M3 (M4 18.3, M2 15.5), so
  # the balancing below works on M3.
  set_wire_rc -clock -layer M3
}
split_wide_leaves 25
detailed_placement

# port leaves and scan order
# The port strip is 16 um deep and 198 um long, and its registers sat on
# leaves shared with inner registers, up to 75 ps from the mean arrival
# (run P7). They get leaves of their own, balanced below, and the chains are
# stitched again leaf by leaf.
if {$level eq "ldpc_partition"} {
  hang_lone_registers
  set port_registers [port_registers]
  puts "cts: [llength $port_registers] port registers"
  split_port_leaves $port_registers
  set strip_x0 [[$block getCoreArea] xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set strip_x0 [expr {max($strip_x0, [[$inst getBBox] xMax])}]
    }
  }
  feed_port_leaves_near $port_registers $strip_x0 20
  detailed_placement
  source flow/scan_leaves.tcl
  restitch_by_leaf build/$level/scan_chains.txt
}

# gated branches balanced against the deepest one
# The tree builder balances the register tree against the deepest gated
# branch but leaves shallower gated branches early, by up to 110 ps in this
# block. Each clock gate whose registers are early on average gets a chain of
# buffers in front of its clock pin.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gate ""
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" $gate]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
}

proc branch_latencies {} {
  global block
  estimate_parasitics -placement
  report_worst_slack -max
  set sums [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set key [clock_source [$inst findITerm CLK]]
    set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    if {[dict exists $sums $key]} {
      lassign [dict get $sums $key] count total
    } else {
      lassign {0 0.0} count total
    }
    dict set sums $key [list [expr {$count + 1}] [expr {$total + $arrival}]]
  }
  set means [dict create]
  dict for {key entry} $sums {
    lassign $entry count total
    dict set means $key [expr {$total / $count}]
  }

  # A partition's registers lie its own insertion delay behind its clock
  # pin, and the buffer that drives the pin is padded like a gate.
  global partition_insertion partition_drivers
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ldpc_partition"} {
      continue
    }
    set feed [[[[$inst findITerm core_clk] getNet] getFirstOutput] getInst]
    dict set partition_drivers [$feed getName] 1
    set key [list core_clk [$feed getName]]
    set arrival [get_property [sta::find_pin "[$inst getName]/core_clk"] arrival_max_rise]
    dict set means $key [expr {$arrival + $partition_insertion}]
  }
  return $means
}

# the partition's insertion delay at SS: the mean arrival at its registers
set partition_insertion 0.0
set partition_drivers [dict create]
if {$level eq "ldpc_top"} {
  # The partition's port budgets count from the mean arrival at its
  # registers, so the top puts that mean on the top's own (flow/views.tcl
  # writes it beside the slow view). Up to run T13 the top was balanced on
  # the view's latest register (max_clock_tree_path, 616.3 ps on P13's
  # views), which left the partition's registers about 130 ps before the
  # top's at SS, and T13's hold repair after the tree stopped at -49.9 ps
  # with 11,699 buffers on partition-to-crossbar paths.
  set file [open build/ldpc_partition/views/ldpc_partition_slow.arrival r]
  set text [read $file]
  close $file
  if {![regexp -line {^core_clk ([0-9.]+)$} $text -> partition_insertion] || $partition_insertion <= 0} {
    utl::error FLW 11 "no mean core_clk arrival in the partition's slow view (build/ldpc_partition/views/ldpc_partition_slow.arrival)"
  }
  puts "cts: partition insertion delay (mean register arrival at SS) $partition_insertion ps"
}

# The ungated registers of a clock hang on a tree of their own below the
# root, and that tree's first buffer is padded like a gate.
proc register_tree_root {port} {
  global block
  set port_net [[$block findBTerm $port] getNet]
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_source [$inst findITerm CLK]] ne [list $port ""]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    while {$net ne $port_net} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set net [[$driver findITerm A] getNet]
    }
    return [$driver getName]
  }
  return ""
}

set_propagated_clock [all_clocks]
set pad_count 0
set targets [dict create]
if {$level eq "ldpc_top"} {
  # Leaf buffers far from their registers
  # Below the cloned clock gate clone_1_u_sample_mover.u_smp_low_gate, whose
  # registers stand in two groups at the spine's east and west edges, the
  # tree builder left leaf buffers up to 94 um from the centre of the
  # registers that they drive (run T13: clkbuf_4_11_0_clonenet_1_u_sample_
  # mover.smp_low_clk at (266.4, 88.6) um for 13 registers at (320, 45 to
  # 60) um), and the far clock pins saw 108.8 ps of slew at TT, against a
  # limit of 60 ps. The split of wide leaves above measures only the
  # registers' spread, so it left them alone. A leaf buffer more than 20 um
  # from the centre of its registers is now moved to that centre, and the
  # long wire is driven at its input by the branch buffer above it.
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf [leaf_sinks $net]
    if {[llength $leaf] == 0} {
      continue
    }
    lassign $leaf driver sinks
    set buffer [$driver getInst]
    lassign [centre $sinks] centre_x centre_y
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {double(abs($buffer_x - $centre_x) + abs($buffer_y - $centre_y)) / $dbu}]
    if {$distance > 20.0} {
      $buffer setLocation $centre_x $centre_y
      $buffer setPlacementStatus PLACED
      incr moved
      puts [format "cts: leaf buffer %s moved %.1f um to the centre of its %d registers" [$buffer getName] $distance [llength $sinks]]
    }
  }
  puts "cts: $moved leaf buffers moved to their registers"
  detailed_placement

  hang_port_registers core_clk $port_clock_pins 20 40
  source flow/cts_partitions.tcl

  # The top's chains are stitched by place before the tree exists, and 8,936
  # hops of its eight core chains joined flops of two leaves in run T9. Most
  # of the top's hold endpoints under the repair's margin were those scan
  # inputs, so the chains are stitched again leaf by leaf, as in the
  # partition. The ring chain keeps its order and its line in the chain list.
  source flow/scan_leaves.tcl
  set chains_file build/$level/scan_chains.txt
  set file [open $chains_file r]
  set ring_chains [lsearch -all -inline [split [read $file] "\n"] scan_ring_in*]
  close $file
  restitch_by_leaf $chains_file
  set file [open $chains_file a]
  foreach line $ring_chains {
    puts $file $line
  }
  close $file
}
for {set pass 1} {$pass <= ($level eq "ldpc_top" ? 0 : 3)} {incr pass} {
  set means [branch_latencies]
  if {$pass == 1} {
    dict for {key mean} $means {
      set port [lindex $key 0]
      if {[dict exists $partition_drivers [lindex $key 1]]} {
        continue
      }
      if {![dict exists $targets $port] || $mean > [dict get $targets $port]} {
        dict set targets $port $mean
      }
    }
  }
  set padded 0
  dict for {key mean} $means {
    lassign $key port gate
    set shortfall [expr {[dict get $targets $port] - $mean}]
    if {$shortfall < 20} {
      continue
    }
    if {$gate eq ""} {
      set gate [register_tree_root $port]
      if {$gate eq ""} {
        continue
      }
    }
    # One BUFx4 with its short wire adds 25 to 35 ps at the slow corner. The
    # chain is built short and lengthened in the next pass, since a branch
    # that overshoots would raise the target for all.
    set stages [expr {max(1, int($shortfall / 35))}]
    set gate_inst [$block findInst $gate]
    set clock_pin [$gate_inst findITerm [expr {[string match ICG* [[$gate_inst getMaster] getName]] ? "CLK" : "A"}]]
    set net [$clock_pin getNet]
    lassign [[$block findInst $gate] getLocation] gate_x gate_y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name clkpad_[incr pad_count]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
      $buffer setLocation $gate_x $gate_y
      $buffer setPlacementStatus PLACED
      set padded_net [odb::dbNet_create $block clknet_pad_$pad_count]
      $padded_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      $clock_pin disconnect
      [$buffer findITerm Y] connect $padded_net
      $clock_pin connect $padded_net
      set net $padded_net
    }
    incr padded
  }
  puts [format "cts: pass %d, %d gates padded, targets %s" $pass $padded $targets]
  if {$padded == 0} {
    break
  }
  detailed_placement
}
if {$level eq "ldpc_partition"} {
  # Inside each branch the tree builder balances its leaves on M5 estimates,
  # and on M3 estimates 27 of 1,838 leaves stood more than 40 ps from the
  # mean (up to 89 ps late) in P11's first tree. Every leaf is balanced
  # first, and the port leaves then within a narrower window.
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  balance_leaves $registers 25 clkpad_leaf
  balance_leaves $port_registers 15 clkpad_port

  # clock entry buffer
  # The tree's root buffer stands near the middle of the partition, and in
  # run P7E the port's driver (the SDC's BUFx4) reached its input over 136 um
  # of wire at 334 ps at SS, over the 320 ps limit. A BUFx12 beside the
  # core_clk pin now drives that wire and every other load of the port. It
  # is added after the balancing, so it delays every branch alike.
  set port_term [$block findBTerm core_clk]
  set port_net [$port_term getNet]
  set pin_box [$port_term getBBox]
  set core [$block getCoreArea]
  set entry [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_entry_core_clk]
  set entry_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$entry getMaster] getWidth])}]
  set entry_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$entry getMaster] getHeight])}]
  $entry setLocation $entry_x $entry_y
  $entry setPlacementStatus PLACED
  set entry_net [odb::dbNet_create $block clknet_entry_core_clk]
  $entry_net setSigType CLOCK
  set loads [$port_net getITerms]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $entry_net
  }
  [$entry findITerm A] connect $port_net
  [$entry findITerm Y] connect $entry_net
  puts "cts: [llength $loads] loads of core_clk behind clkbuf_entry_core_clk"
  detailed_placement
}
set final_means [branch_latencies]
dict for {key mean} $final_means {
  lassign $key port gate
  puts [format "cts: branch %-10s %-50s %.1f ps" $port [expr {$gate eq "" ? "(ungated)" : $gate}] $mean]
}
write_db build/$level/cts_tree.odb
if {[info exists ::env(CTS_TREE_ONLY)]} {
  exit
}

# constraints against the built tree
# Port budgets now count from the mean arrival at the registers, which the
# SDC reads once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_enable]
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_enable]
scan_enable_flow_constraints
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# port buffers and electrical repair
# Stitching and synthesis leave some ports on logic or on long wires, and
# sign-off wants a buffer at each one. Timing repair must then keep them.
source flow/port_buffers.tcl
buffer_bare_ports {core_clk ring_clk}
detailed_placement
estimate_parasitics -placement
repair_design
if {$level eq "ldpc_top"} {
  source flow/clock_taps.tcl
}

# timing repair with the clock tree
# Hold is repaired at the fast corner with 15 ps to spare, since flat timing
# reads hold inside a block a few picoseconds worse than alone.
# The top's setup repair is bounded. In run T11 it ran for 102 minutes on
# pay_data endpoints, whose shortfall lies in the clock and the wire from
# the pin, until the stage was stopped. T10's repair had ended by itself
# after 2,600 iterations, and the global route stage repairs setup again.
set setup_bound {}
if {$level eq "ldpc_top"} {
  set setup_bound {-max_iterations 2000}
}
# The top's failing cones take faster flavours first (flow/vt_swap_bulk.tcl).
if {$level eq "ldpc_top"} {
  source flow/vt_swap_bulk.tcl
  foreach {from to threshold} {R L 20 L SL 20} {
    swap_failing_cones $from $to $threshold
    estimate_parasitics -placement
    report_worst_slack -max
  }
}
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffer_removal {*}$setup_bound
repair_timing -hold -hold_margin 15
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db build/$level/cts.odb

estimate_parasitics -placement
set report build/$level/cts_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_clock_skew >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
report_design_area >> $report
puts [exec head -6 $report]
