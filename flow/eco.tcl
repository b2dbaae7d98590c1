# ECO on the routed database, then fill and the final database
#
# Timing is read with parasitics extracted from the routed wires (the
# kit's extraction rules, as for the views), setup is repaired at SS and
# hold at FF, and only the nets whose pins were added, resized or moved are
# rerouted in detail. ECO_ROUNDS rounds are run at most, each in a session
# of its own, and a round that finds nothing failing ends them; with
# ECO_ROUNDS=0 the stage only fills.
set level $::env(LEVEL)
set input routed
if {[info exists ::env(ECO_INPUT)]} {
  set input $::env(ECO_INPUT)
}
set rounds 0
if {[info exists ::env(ECO_ROUNDS)]} {
  set rounds $::env(ECO_ROUNDS)
}
set first_round 1
if {[info exists ::env(ECO_FIRST_ROUND)]} {
  set first_round $::env(ECO_FIRST_ROUND)
}

# the detailed route of one round, in a session of its own
# A pin that the router still finds no access point for (DRT-1231) loses
# its net's wires, and the route starts again, up to three times. The
# router's own output names the pin; the error carries only its number.
if {[info exists ::env(ECO_ROUTE)]} {
  set round $::env(ECO_ROUTE)
  read_db build/$level/eco_round${round}_unrouted.odb
  if {![grt::have_routes]} {
    utl::error FLW 43 "build/$level/eco_round${round}_unrouted.odb has no global routes"
  }
  set block [ord::get_db_block]
  set top_layer [dict get {ldpc_partition M6 ldpc_top M7} $level]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set passes 20
  if {[info exists ::env(DRT_PASSES)]} {
    set passes $::env(DRT_PASSES)
  }
  file delete -force build/$level/eco_violations.rpt
  for {set attempt 1} {1} {incr attempt} {
    set route_output ""
    set route_start [clock seconds]
    if {![catch {
      tee -variable route_output [list detailed_route \
        -output_drc build/$level/eco_violations.rpt \
        -droute_end_iter $passes \
        -verbose 1]
    } message]} {
      puts "eco: round $round, detailed route [expr {[clock seconds] - $route_start}] s"
      break
    }
    if {$attempt >= 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $route_output -> inst_name pin_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "eco: DRT-1231 on $inst_name/$pin_name, net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set markers 0
  set report [open build/$level/eco_violations.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
  puts "eco: round $round, $markers router markers left"
  write_db build/$level/eco_round${round}_routed.odb
  exit
}

# rounds
# Each round is this script again in a new session (ECO_ROUND), which reads
# the result of the round before. The detailed router keeps its memory to the
# end of its session (31.5 GB of P7 through the next round's extraction), and
# a second repair after a global route in the same session stopped on
# RSZ-0074. Each round records how its input reads when extracted
# (eco_round<N>_before.slack), for the choice of the final database below.
if {![info exists ::env(ECO_ROUND)]} {
  # A stage resumed at a later round (ECO_FIRST_ROUND, with ECO_INPUT the
  # routed database of the round before) keeps the records of the rounds
  # before it, so that the choice below still sees them.
  if {$rounds >= $first_round} {
    foreach record [glob -nocomplain build/$level/eco_round*_before.slack] {
      if {![regexp {eco_round([0-9]+)_before\.slack$} $record -> number] || $number >= $first_round} {
        file delete $record
      }
    }
  }
  for {set round $first_round} {$round <= $rounds} {incr round} {
    set unrouted build/$level/eco_round${round}_unrouted.odb
    set result build/$level/eco_round${round}_routed.odb
    file delete -force $unrouted $result
    exec env ECO_ROUND=$round ECO_INPUT=$input openroad -no_init -no_splash -exit -threads [thread_count] \
      -log build/$level/eco_round$round.log flow/eco.tcl >@stdout 2>@stderr
    if {![file exists $unrouted]} {
      puts "eco: round $round, nothing to repair"
      break
    }
    exec env ECO_ROUTE=$round openroad -no_init -no_splash -exit -threads [thread_count] \
      -log build/$level/eco_round${round}_route.log flow/eco.tcl >@stdout 2>@stderr
    if {![file exists $result]} {
      utl::error FLW 44 "round $round wrote no $result"
    }
    file delete $unrouted
    set input eco_round${round}_routed
  }
}

read_db build/$level/$input.odb
source flow/corners.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_enable]
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_enable]
scan_enable_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set block [ord::get_db_block]
set top_layer [dict get {ldpc_partition M6 ldpc_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The global router works with the capacities of the grt stage, so that
# routes made again fit the kept wires of the nets around them.
set_global_routing_layer_adjustment M2-$top_layer 0.15
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2

set incremental [expr {[info exists ::env(ECO_GLOBAL)] && $::env(ECO_GLOBAL) eq "incremental"}]
set passes 20
if {[info exists ::env(DRT_PASSES)]} {
  set passes $::env(DRT_PASSES)
}

proc extracted_timing {tag} {
  global level
  # Placement estimates first, so that the nets that the repair changes are
  # estimated again (from global routes, the resizer stopped on nets whose
  # routes miss a pin, RSZ-0074); the extracted parasitics then replace them.
  estimate_parasitics -placement

  # Extraction runs on a copy in a session of its own, since it rewrites
  # every wire of the database that it reads and drops the detailed router's
  # patches (minimum area, via enclosure), which the GDS then misses.
  set copy build/$level/eco_$tag.odb
  write_db $copy
  set spef build/$level/eco_$tag.spef
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit -threads 4 \
    -log build/$level/eco_${tag}_extract.log flow/extract.tcl >@stdout 2>@stderr
  file delete $copy
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "eco: %s, extracted: setup %.1f ps (TNS %.1f ns), hold %.1f ps" $tag $setup \
    [expr {[total_negative_slack -max] / 1000.0}] $hold]
  return [list $setup $hold]
}

# place and master of every instance, to find what the repair touched
proc snapshot {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $state
}

# Far loads over the slew limit, by net
# The resizer judges a net's slew by its Steiner estimate, and on P7 it left
# long nets whose far loads read up to 457 ps (limit 320 ps) with extracted
# parasitics. Clock nets are left to the tree. The report is parsed, and a
# count that differs from the timer's own stops the stage.
proc slow_loads {} {
  global level block
  set report build/$level/eco_slew.rpt
  report_check_types -max_slew -violators -max_count 100000 -no_line_splits > $report
  set pins {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    }
  }
  close $stream
  set count [sta::max_slew_violation_count]
  if {[llength $pins] != $count} {
    utl::error FLW 41 "[llength $pins] slew violations read from $report, the timer counts $count"
  }
  set loads [dict create]
  foreach name $pins {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    # the database keeps the escapes of bus-bit names, which the timer drops
    set net_name [get_full_name [get_nets -of_objects $pin]]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 42 "no net $net_name in the database for $name"
    }
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      dict lappend loads [$net getName] $name
    } elseif {![dict exists $loads [$net getName]]} {
      dict set loads [$net getName] {}
    }
  }
  return $loads
}

# Each net with far loads over the limit gets a buffer halfway from its
# driver to those loads, which drives them. A net whose driver alone is over
# hands the farther half of its loads to the buffer.
proc split_slow_nets {loads tag} {
  global block
  set count 0
  dict for {name far} $loads {
    set net [$block findNet $name]
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$iterm isOutputSignal]} {
        set driver $point
      } else {
        dict set sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $point
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $point
      }
    }
    if {$driver eq "" || [dict size $sinks] == 0} {
      continue
    }
    lassign $driver x0 y0
    if {[llength $far] == 0} {
      set reach 0
      dict for {sink point} $sinks {
        lassign $point x y
        set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
      }
      dict for {sink point} $sinks {
        lassign $point x y
        if {abs($x - $x0) + abs($y - $y0) > $reach / 2} {
          lappend far $sink
        }
      }
    }
    set x_sum 0
    set y_sum 0
    set load_pins {}
    foreach sink $far {
      set key [string map {\\ {}} $sink]
      dict for {sink_name point} $sinks {
        if {[string map {\\ {}} $sink_name] eq $key} {
          lassign $point x y
          set x_sum [expr {$x_sum + $x}]
          set y_sum [expr {$y_sum + $y}]
          lappend load_pins [get_pins [string map {[ \\[ ] \\]} $key]]
        }
      }
    }
    if {[llength $load_pins] == 0} {
      continue
    }
    set units [$block getDbUnitsPerMicron]
    set x [expr {($x0 + $x_sum / [llength $load_pins]) / 2.0 / $units}]
    set y [expr {($y0 + $y_sum / [llength $load_pins]) / 2.0 / $units}]
    # without its names given, insert_buffer crashed (signal 11)
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net $name -load_pins $load_pins -location [list $x $y] \
      -buffer_name ${tag}_$count -net_name ${tag}_${count}_net
    incr count
  }
  return $count
}

# Same place and orientation, and the same master or one with the same
# outline, pins and routing obstructions (a threshold-voltage swap), so that
# the instance's wires can stay.
proc kept_in_place {before after} {
  lassign $before x0 y0 orient0 master0
  lassign $after x1 y1 orient1 master1
  if {$x0 != $x1 || $y0 != $y1 || $orient0 ne $orient1} {
    return 0
  }
  return [expr {$master0 eq $master1 || [footprint $master0] eq [footprint $master1]}]
}

proc footprint {name} {
  global footprints
  if {[info exists footprints($name)]} {
    return $footprints($name)
  }
  set master [[ord::get_db] findMaster $name]
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
        lappend shapes [list [$mterm getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set footprints($name) [list [$master getWidth] [$master getHeight] [lsort $shapes]]
  return $footprints($name)
}

# Kept wires cut on a gcell line over a pin of their own net
# The detailed router splits a wire where a worker's box ends. A later worker
# whose box starts on that line takes the pin from the wire's end but looks
# for the pin's access points inside its own box only, and stops on DRT-1231
# when the pin reaches just across the line (u_layer_state.stage_q2[105]/SE
# of run P7: its M2 bar ends at x = 164.741 um, the wire was cut at the gcell
# line x = 164.730 um, and its access points lie left of that line).
proc nets_cut_over_pins {} {
  global block
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y [dict create]
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }

    # pin shapes of the net, placed
    set shapes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set orient [$inst getOrient]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          set left [$shape xMin]
          set right [$shape xMax]
          set bottom [$shape yMin]
          set top [$shape yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
          }
          lappend shapes [list [$layer getName] [expr {$x0 + $left}] [expr {$y0 + $bottom}] \
            [expr {$x0 + $right}] [expr {$y0 + $top}]]
        }
      }
    }

    # wire points without extension on a gcell line
    $decoder begin $wire
    set layer ""
    set cut 0
    while {!$cut} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        continue
      }
      if {$op != $odb::dbWireDecoder_POINT} {
        continue
      }
      lassign [$decoder getPoint] x y
      if {![dict exists $lines_x $x] && ![dict exists $lines_y $y]} {
        continue
      }
      foreach shape $shapes {
        lassign $shape name left bottom right top
        if {$name eq $layer && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          set cut 1
          break
        }
      }
    }
    if {$cut} {
      lappend found $net
    }
  }
  return $found
}

# Early leaves padded on extracted wires
# The clock tree stage balances its leaves on placement estimates, and on
# P10 the extracted arrivals then differed from those estimates with a
# standard deviation of 33 ps in the east port strip (15 ps inside), which
# left port registers 69 ps from the mean arrival at sign-off (limit 50 ps).
# Here each leaf of the given registers that is more than window_ps early on
# the extracted arrivals gets BUFx4 stages in front of its leaf buffer
# (about 30 ps each at SS). Late leaves are left alone: fed from one level
# higher, as the tree stage does on estimates, they came out later still or
# loaded the branch above them, and P11's second round read setup -160.9 ps
# and port registers 114 ps from the mean. Leaves on the skipped nets are
# left alone too. The nets so changed are routed again with the repair's.
# A pad delays every path that the leaf's registers launch, so a leaf gets
# no more stages than keep out_margin_ps of their worst outgoing setup
# slack, and none where that leaves no stage. In P12's first round the
# u_inflight.get_sel leaf, 45.6 ps early with 17.0 ps of outgoing slack,
# took two stages, and its path to pnew_q[328] ended the rounds at -6.4 ps.
proc mean_register_arrival {registers} {
  set total 0.0
  foreach inst $registers {
    set total [expr {$total + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]}]
  }
  return [expr {$total / [llength $registers]}]
}

# the clock port that a register's clock pin comes from, through buffers,
# inverters and clock gates ("" where the trace ends elsewhere)
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc pad_early_leaves {registers skip mean window_ps out_margin_ps tag label} {
  global block
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set sums [dict create]
  set outgoing [dict create]
  set early 0.0
  set late 0.0
  set outside 0
  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $skip [$net getName]]} {
      continue
    }
    set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    set early [expr {min($early, $arrival - $mean)}]
    set late [expr {max($late, $arrival - $mean)}]
    if {abs($arrival - $mean) > $window_ps} {
      incr outside
    }
    dict lappend sums $net $arrival
    set worst_out 1e9
    foreach pin {Q QN} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set slack [get_property [sta::find_pin "[$inst getName]/$pin"] slack_max]
        if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6} {
          set worst_out [expr {min($worst_out, $slack)}]
        }
      }
    }
    if {![dict exists $outgoing $net] || $worst_out < [dict get $outgoing $net]} {
      dict set outgoing $net $worst_out
    }
  }
  puts [format "eco: %s, mean arrival %.1f ps, %s from %+.1f to %+.1f ps of it, %d beyond %.0f ps" \
    $tag $mean $label $early $late $outside $window_ps]
  set padded 0
  set count 0
  dict for {net arrivals} $sums {
    set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    set driver [$net getFirstOutput]
    if {$offset >= -$window_ps || $driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf [$driver getInst]
    set input [$leaf findITerm A]
    set worst_out [dict get $outgoing $net]
    set stages [expr {min(max(1, round(-$offset / 30.0)), int(floor(($worst_out - $out_margin_ps) / 30.0)))}]
    if {$stages < 1} {
      puts [format "eco: %s, %s left %.1f ps early, its registers keep %.1f ps outgoing" \
        $tag [$net getName] $offset $worst_out]
      continue
    }
    set feed [$input getNet]
    lassign [$leaf getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $master ${tag}_clkpad_[incr count]]
      set pad_net [odb::dbNet_create $block ${tag}_clknet_pad_$count]
      $pad_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $pad_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $pad_net
    }
    lappend ::balanced_nets [[$input getNet] getName] [$feed getName]
    $input disconnect
    $input connect $feed
    incr padded
  }
  puts "eco: $tag, $padded leaves padded with $count buffers"
  return $padded
}

# Late gated port branches
# A gated branch that feeds port registers starts at an ICGx1, which on P11
# drove 50 um of wire to the port strip in 91 ps at SS. Its xin_q registers
# came out 30 to 53 ps after the mean arrival when extracted, beyond the port
# check's 50 ps, and they launch the slowest paths into u_layer_state.run_q
# and the in-flight SRAMs' write data. Such a gate is taken one size up when
# its latest port register is more than window_ps late, which moves the whole
# branch earlier without touching its leaves. With ICGx3 and larger a trial
# on P11 read a worst slack of -1.19 ns whose path was not read, so ICGx2 is
# the limit.
proc branch_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return $cell
    }
    if {![regexp {^BUF} $master]} {
      return NULL
    }
    set net [[$cell findITerm A] getNet]
  }
  return NULL
}

proc upsize_late_gates {registers mean window_ps tag} {
  set latest [dict create]
  foreach inst $registers {
    set gate [branch_gate $inst]
    if {$gate eq "NULL"} {
      continue
    }
    set offset [expr {[get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise] - $mean}]
    if {![dict exists $latest $gate] || $offset > [dict get $latest $gate]} {
      dict set latest $gate $offset
    }
  }
  set resized 0
  dict for {gate offset} $latest {
    set master [[$gate getMaster] getName]
    if {$offset <= $window_ps || ![regexp {^ICGx1_} $master]} {
      continue
    }
    regsub {^ICGx1_} $master ICGx2_ larger
    $gate swapMaster [[ord::get_db] findMaster $larger]
    incr resized
    puts [format "eco: %s, %s %s to %s, latest port register %+.1f ps" $tag [$gate getName] $master $larger $offset]
  }
  return $resized
}

# Useful skew on gated branches
# On P11 the worst setup paths end at u_layer_state.run_q, whose run_clk
# branch sits at the mean arrival while its registers' outgoing paths keep
# more than 300 ps. A branch whose registers fail setup on the way in and
# keep ample slack on the way out is delayed as a whole by BUFx4 stages
# ahead of its gate (about 30 ps each at SS), so that paths within the branch
# keep their skew. Branches with port registers are left to the port check.
proc pad_slow_gates {ports margin_ps tag} {
  global block
  set port_set [dict create]
  foreach inst $ports {
    dict set port_set $inst 1
  }
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      set gate [branch_gate $inst]
      if {$gate ne "NULL"} {
        dict lappend members $gate $inst
      }
    }
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  set padded 0
  dict for {gate registers} $members {
    set worst_in 1e9
    set worst_out 1e9
    set has_port 0
    foreach inst $registers {
      set name [$inst getName]
      if {[dict exists $port_set $inst]} {
        set has_port 1
      }
      set worst_in [expr {min($worst_in, [get_property [sta::find_pin $name/D] slack_max])}]
      foreach pin {Q QN} {
        if {[$inst findITerm $pin] ne "NULL"} {
          set worst_out [expr {min($worst_out, [get_property [sta::find_pin $name/$pin] slack_max])}]
        }
      }
    }
    if {$has_port || $worst_in >= 0} {
      continue
    }
    set stages [expr {min(int(ceil(-$worst_in / 30.0)), int(floor(($worst_out - $margin_ps) / 30.0)), 3)}]
    if {$stages < 1} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    lappend ::balanced_nets [$feed getName]
    lassign [$gate getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $master ${tag}_gatepad_[incr count]]
      set pad_net [odb::dbNet_create $block ${tag}_gatepad_net_$count]
      $pad_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $pad_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $pad_net
    }
    lappend ::balanced_nets [$feed getName]
    $clock_pin disconnect
    $clock_pin connect $feed
    incr padded
    puts [format "eco: %s, %s (%d registers) %d stages, setup in %.1f ps, out %.1f ps" \
      $tag [$gate getName] [llength $registers] $stages $worst_in $worst_out]
  }
  return $padded
}

# Cells on large and long nets keep their footprint
# A cell that takes another size, and with it another outline and pins,
# makes every net on it lose its wires and be routed again, and the new
# route's topology then decides the delay to each load. In P15's second
# round the repair took place19376, driver of a 59-pin net, from BUFx5 to
# BUFx6f on estimates, and once routed again the wire to place19375 alone
# was 31 ps slower: the sign unit's path from p2_edge_q[7] to p2_data[119]
# went from +0.1 to -28.0 ps extracted, and the round ended worse than it
# began (-12.1 ps). With such drivers held, P16's second round resized
# _068325_, a load of place24959's 4-pin net of 25 fF, and the rerouted
# net (28.9 fF) slowed its other load _068334_ so that run_q[260] went
# from +1.9 to -11.8 ps. So the sizing pass of the setup repair may not
# touch the driver of a signal net of more than large_pins pins, nor any
# cell of a net whose pins span more than long_um (half perimeter).
# Threshold-voltage swaps keep outline and pins, and so the wires; they
# run before, on every cell. Returns the instances held.
proc hold_large_nets {large_pins long_um tag} {
  global block
  set units [$block getDbUnitsPerMicron]
  set held [dict create]
  set large 0
  set long 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $large_pins} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict set held [[$driver getInst] getName] 1
      }
      incr large
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    if {$span > $long_um} {
      foreach iterm [$net getITerms] {
        dict set held [[$iterm getInst] getName] 1
      }
      incr long
    }
  }
  set instances {}
  foreach name [dict keys $held] {
    lappend instances [sta::find_instance $name]
  }
  puts "eco: $tag, $large nets of more than $large_pins pins and $long nets longer than $long_um um, [llength $instances] cells held"
  set_dont_touch $instances
  return $instances
}

# one round, in a session of its own
if {[info exists ::env(ECO_ROUND)]} {
  set round $::env(ECO_ROUND)
  lassign [extracted_timing "round${round}_before"] setup hold
  set slow [slow_loads]
  set record [open build/$level/eco_round${round}_before.slack w]
  puts $record [list $input $setup $hold [dict size $slow]]
  close $record
  set before [snapshot]
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
  }
  # early port leaves beyond 45 ps, the others beyond 40 ps, each keeping
  # 30 ps of its registers' outgoing slack
  # The input registers launch paths of about 850 ps into u_layer_state.run_q,
  # and P11's rounds with a 25 ps window padded exactly those leaves and took
  # away the skew that the paths lived on (setup -46.2 to -149.2 ps). 45 ps
  # keeps the port check's 50 ps with a margin for the next extraction.
  # A padded leaf's net loses the leaf and gains the pad, so its pin count
  # stays, and every net that the padding changes is listed to be routed
  # again.
  set leaves_moved 0
  set gates_resized 0
  set balanced_nets {}
  # At the top the same runs on core_clk's registers. T13's first two rounds
  # sized the crossbar's stage 4 cones to +5.4 ps on estimates and read -51.3
  # ps when extracted. The paths start at the ungated u_crossbar.delta_d4
  # registers and end on the gated stage 4 branches, which meet the ungated
  # tree only at its root, so the derates act on some 450 ps of clock path
  # that the two do not share: launch at 739.8 ps, the capture's early
  # arrival at 630.8 ps where its branch's late arrivals lie at 702.8 to
  # 741.5 ps, and 30.9 ps given back. The stage 4 registers keep 287 to 430
  # ps of outgoing slack, so their branches are delayed by pad_slow_gates.
  if {$level in {ldpc_partition ldpc_top}} {
    source flow/clock_leaves.tcl
    # The registers of the balanced clock: every register of the partition,
    # and core_clk's at the top, whose ring_clk registers hang on a tree of
    # their own at about 120 ps at SS.
    set clocked {}
    foreach inst [$block getInsts] {
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
          && ($level eq "ldpc_partition" || [clock_port $inst] eq "core_clk")} {
        lappend clocked $inst
      }
    }
    set ports {}
    foreach inst [port_registers] {
      if {$level eq "ldpc_partition" || [clock_port $inst] eq "core_clk"} {
        lappend ports $inst
      }
    }
    set gates_resized [upsize_late_gates $ports [mean_register_arrival $clocked] 25 eco${round}_gate]
    incr gates_resized [pad_slow_gates $ports 100 eco${round}]
    if {$gates_resized > 0} {
      estimate_parasitics -placement
      foreach corner {slow fast} {
        read_spef -corner $corner build/$level/eco_round${round}_before.spef
      }
    }
    set mean [mean_register_arrival $clocked]
    set port_nets [dict create]
    foreach inst $ports {
      dict set port_nets [[[$inst findITerm CLK] getNet] getName] 1
    }
    incr leaves_moved [pad_early_leaves $ports {} $mean 45 30 eco${round}_port "[llength $ports] port registers"]
    incr leaves_moved [pad_early_leaves $clocked $port_nets $mean 40 30 eco${round}_inner "the other registers"]

    # The timer's parasitics came from the extraction, which knows none of
    # the new clock nets, and the estimator then stopped on EST-0104, also
    # after a gate's master alone was swapped. The nets are estimated again
    # and the extraction read once more, so that only the new and changed
    # nets keep their estimates.
    if {$leaves_moved > 0} {
      estimate_parasitics -placement
      foreach corner {slow fast} {
        read_spef -corner $corner build/$level/eco_round${round}_before.spef
      }
    }
  }
  if {$setup >= 0 && $hold >= 0 && [dict size $slow] == 0 && $leaves_moved == 0 && $gates_resized == 0} {
    puts "eco: round $round, nothing to repair"
    exit
  }
  # On a database whose every net has wires, repair_timing takes the
  # parasitics as detailed routes, and the resizer then marks the nets that it
  # changes in the global router and builds its buffer trees from global
  # routes. A session that has not routed holds neither, and the resizer
  # crashed (signal 11, P7's second round on net _018633_), so the nets are
  # routed globally first. Buffering and cloning stay off in the setup
  # repair (below), since trees taken from those routes miss pins (RSZ-0074,
  # RSZ-0075).
  if {$incremental} {
    global_route -start_incremental
  } else {
    global_route -congestion_iterations 10 -allow_congestion
  }
  repair_design
  puts "eco: round $round, [split_slow_nets $slow eco${round}_slew] of [dict size $slow] nets with far loads over the slew limit buffered"
  # Setup is repaired by sizing and threshold-voltage swaps only. In P12's
  # first attempt the rounds also buffered, on placement estimates, and the
  # extraction then read run_q paths through the new rebuffer chains at
  # -88.8 and -145.7 ps where the resizer had counted +5 ps.
  # Threshold-voltage swaps first, to a wider margin, since they keep every
  # wire; then sizing, with the cells of large and long nets held.
  if {$setup < 0} {
    repair_timing -setup -setup_margin 15 -sequence vt_swap
    set held_large [hold_large_nets 16 40 eco${round}_large]
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning
    unset_dont_touch $held_large
  }
  repair_timing -hold -hold_margin 10

  # Hold buffers next to their loads
  # The hold repair places a buffer between the driver and the loads that it
  # delays, and on long nets that leaves a BUFx2 in the middle of the wire.
  # In P14's fourth round hold41953 stood 69 um from its driver and 72 um
  # from its one load, drove 18.0 fF in 261 ps once routed, and the path
  # from xin_q[304] to the in-flight SRAM's write data read -321.7 ps; P14's
  # third round had 25 hold buffers more than 40 um from a load. A new hold
  # buffer whose farthest load stands more than 20 um away is therefore put
  # at the centre of its loads, so that it drives a short wire and the
  # driver before it the long one, as before the repair. A buffer that
  # feeds another new buffer follows it in a later pass. P14's fourth round,
  # run again on its third round's database with this move, moved 8 of its
  # 127 hold buffers and read -209.4 ps when extracted after its route
  # (-321.7 ps without it), with the sign unit's slot registers now the
  # latest (-133 to -149 ps on the way in), so the round fails for a
  # further reason.
  set hold_moved [dict create]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set moved_now 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] || ![string match hold* $name]} {
        continue
      }
      set loads {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      lassign [$inst getLocation] x y
      set sum_x 0.0
      set sum_y 0.0
      set farthest 0
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
        set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
      }
      if {$farthest > 20 * [$block getDbUnitsPerMicron]} {
        $inst setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
        dict set hold_moved $name 1
        incr moved_now
      }
    }
    if {$moved_now == 0} {
      break
    }
  }
  puts "eco: round $round, [dict size $hold_moved] hold buffers moved to the centre of their loads"

  # Only the repair's own cells are legalized, and the others are held where
  # they stand, so that no net that the repair left alone is routed again.
  # Free to move, the detailed placement had shifted 2,192 cells of P7, port
  # inverters among them, whose 75 um input nets then doubled their
  # capacitance when routed again (xout_data[339], -99 ps).
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [kept_in_place [dict get $before $name] $state]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set after [snapshot]

  # Nets on an instance that is new, moved, flipped or of another footprint
  # lose their wires, and so do nets whose pin count changed, so that the
  # detailed router routes them again; the rest keep theirs.
  set touched [dict create]
  set swapped 0
  dict for {name state} $after {
    if {[dict exists $before $name] && [kept_in_place [dict get $before $name] $state]} {
      if {[dict get $before $name] ne $state} {
        incr swapped
      }
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] != [llength [$net getITerms]]} {
      dict set touched [$net getName] $net
    }
  }
  foreach name [lsort -unique $balanced_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  set changed [expr {[dict size $after] - [dict size $before]}]
  puts "eco: round $round, $changed instances added, $swapped swapped in place, [dict size $touched] nets to reroute"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # ECO_GLOBAL=full (the default) makes every net's route again, with the
  # grt stage's settings, and keeps the detailed wires of untouched nets.
  # Incremental routing from the routed database (ECO_GLOBAL=incremental)
  # took 18 minutes on one thread for the 3,593 changed nets of P7 and left
  # 14,858 units of overflow, since it sees only about half of the tracks.
  if {$incremental} {
    global_route -end_incremental -allow_congestion
  } else {
    global_route -congestion_iterations 10 -allow_congestion
  }

  set cut_nets [nets_cut_over_pins]
  foreach net $cut_nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: round $round, [llength $cut_nets] kept wires cut over a pin, routed again"

  # The detailed route runs in a session of its own (ECO_ROUTE, started by
  # the rounds' loop above once this session has ended), which reads the
  # round's database with its global routes. In this session the timer keeps
  # the extracted parasitics of both corners, and T13's first round, routed
  # here, reached 45.1 GB (of 47 GB) in its second pass, where the route
  # stage alone peaked at 41.9 GB.
  write_db build/$level/eco_round${round}_unrouted.odb
  exit
}
lassign [extracted_timing final] setup hold

# The final database
# A round repairs on estimates for the nets that it changes, and the
# extraction after the route can read worse than the round before it: P12's
# third round took setup from -1.5 to -6.4 ps. So the round whose result reads
# best when extracted is kept: no far loads over the slew limit first, then
# the larger of the worst setup and hold slack, the later database on a tie.
# The rounds' records give each earlier database; when one of them reads
# better than the last, this script starts again on it with no rounds
# (ECO_CHOSEN), and that session fills and writes the final database.
if {![info exists ::env(ECO_CHOSEN)] && $rounds >= $first_round} {
  proc database_rank {setup hold slow} {
    return [list [expr {$slow == 0}] [expr {min($setup, $hold)}]]
  }
  proc ranks_above {a b} {
    lassign $a a_clean a_slack
    lassign $b b_clean b_slack
    return [expr {$a_clean > $b_clean || ($a_clean == $b_clean && $a_slack > $b_slack)}]
  }
  set best $input
  set last_slow [dict size [slow_loads]]
  set best_rank [database_rank $setup $hold $last_slow]
  puts [format "eco: final, %s: setup %.1f ps, hold %.1f ps, %d nets with far loads over the slew limit" \
    $input $setup $hold $last_slow]
  set records [lsort -dictionary [glob -nocomplain build/$level/eco_round*_before.slack]]
  foreach path [lreverse $records] {
    set file [open $path]
    lassign [read $file] candidate candidate_setup candidate_hold candidate_slow
    close $file
    if {$candidate eq $input} {
      continue
    }
    puts [format "eco: final, %s: setup %.1f ps, hold %.1f ps, %d nets with far loads over the slew limit" \
      $candidate $candidate_setup $candidate_hold $candidate_slow]
    set rank [database_rank $candidate_setup $candidate_hold $candidate_slow]
    if {[ranks_above $rank $best_rank]} {
      set best $candidate
      set best_rank $rank
    }
  }
  if {$best ne $input} {
    puts "eco: final, $best reads best and is taken instead of $input"
    exec env ECO_CHOSEN=1 ECO_ROUNDS=0 ECO_INPUT=$best openroad -no_init -no_splash -exit -threads [thread_count] \
      -log build/$level/eco_chosen.log flow/eco.tcl >@stdout 2>@stderr
    exit
  }
  puts "eco: final, $input is kept"
}
check_antennas -report_file build/$level/antennas.rpt

# fill
# Decap cells go in first, where they fit, and plain fillers close the rest.
# Each threshold-voltage implant needs fill of its own flavour (DPL-0050).
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db build/$level/final.odb
write_def build/$level/final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} build/$level/final.v

set report build/$level/eco_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
report_design_area >> $report
