# Partitions' clock at the top (sourced by flow/cts.tcl at the top level)
#
# A partition's registers lie its own insertion delay (from its slow view,
# $partition_insertion) behind its clock pin. The tree builder, given the
# pins, put them on a macro tree 250 ps off the top's registers, so the
# pins are set aside while it builds and fed here by a line of their own:
#
#   port -> root buffer -+-> line of BUFx12 repeaters -> partition clock pin
#                        +-> pad stages -> the tree builder's top tree
#
# The line starts at the root buffer's output, so it carries only the root's
# delay and its own wire. If the partitions' registers then come later than
# the mean of the top's registers, the top's whole tree is delayed by pad
# stages after the root (every top branch alike, so the tree builder's own
# balance between them is kept); a partition that comes early gets pad
# buffers in front of its pin.

set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm core_clk] getNet]
set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    lappend roots [$iterm getInst]
  }
}
if {[llength $roots] != 1} {
  utl::error FLW 20 "cts: core_clk's port drives [llength $roots] buffers, not one root"
}
set root [lindex $roots 0]
set root_net [[$root getFirstOutput] getNet]
lassign [$root getLocation] root_x root_y
puts [format "cts: root %s at %.1f %.1f um" [$root getName] [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

proc new_buffer {master name x y} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# feed lines: up or down the spine from the root, then across to the pin,
# a BUFx12 every 60 um and the last one just outside the pin's edge
set step [expr {60.0 * $dbu}]
set feed_buffers [dict create]
set line_count 0
foreach entry $partition_clock_pins {
  lassign $entry iterm old_net
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set outward [expr {$root_x >= $pin_x ? 1 : -1}]
  set end_x [expr {$pin_x + $outward * 3.0 * $dbu}]
  set length [expr {abs($pin_y - $root_y) + abs($end_x - $root_x)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $root_net
  incr line_count
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $count}]
    set vertical [expr {abs($pin_y - $root_y)}]
    if {$along <= $vertical} {
      set x $root_x
      set y [expr {$root_y + ($pin_y > $root_y ? 1 : -1) * $along}]
    } else {
      set x [expr {$root_x + ($end_x > $root_x ? 1 : -1) * ($along - $vertical)}]
      set y $pin_y
    }
    set buffer [new_buffer BUFx12_ASAP7_75t_L clkbuf_part_${line_count}_$i $x $y]
    dict set feed_buffers [$buffer getName] 1
    [$buffer findITerm A] connect $net
    set net [new_clock_net clknet_part_${line_count}_$i]
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  puts [format "cts: %s/core_clk fed by %d BUFx12 over %.1f um" [$inst getName] $count [expr {$length / $dbu}]]
}
detailed_placement

# mean clock arrival of the top's core_clk registers, and of each
# partition's registers (pin arrival plus insertion delay), at SS
proc partition_balance {} {
  global block partition_insertion
  estimate_parasitics -placement
  set count 0
  set total 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[lindex [clock_source [$inst findITerm CLK]] 0] ne "core_clk"} {
      continue
    }
    incr count
    set total [expr {$total + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]}]
  }
  set partitions [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ldpc_partition"} {
      set arrival [get_property [sta::find_pin "[$inst getName]/core_clk"] arrival_max_rise]
      dict set partitions [$inst getName] [expr {$arrival + $partition_insertion}]
    }
  }
  return [list [expr {$total / $count}] $partitions]
}

set root_pads 0
for {set pass 1} {$pass <= 5} {incr pass} {
  lassign [partition_balance] top_mean partitions
  set latest [tcl::mathfunc::max {*}[dict values $partitions]]
  puts [format "cts: pass %d, top registers %.1f ps, partitions' registers %s" $pass $top_mean \
    [join [lmap {name value} $partitions {format "%.1f" $value}] " "]]
  set changed 0
  if {$latest - $top_mean > 15} {
    # the whole top tree later by BUFx8 stages after the root (25 to 30 ps each)
    set stages [expr {max(1, int(($latest - $top_mean) / 30))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr root_pads
      set buffer [new_buffer BUFx8_ASAP7_75t_L clkpad_root_$root_pads $root_x $root_y]
      set padded_net [new_clock_net clknet_pad_root_$root_pads]
      foreach load [$root_net getITerms] {
        if {[$load getIoType] ne "INPUT" || [dict exists $feed_buffers [[$load getInst] getName]]} {
          continue
        }
        $load disconnect
        $load connect $padded_net
      }
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm Y] connect $padded_net
    }
    set changed 1
    puts "cts: top tree delayed by $stages stages"
  } else {
    dict for {name arrival} $partitions {
      set shortfall [expr {$top_mean - $arrival}]
      if {$shortfall < 15} {
        continue
      }
      set stages [expr {max(1, int($shortfall / 30))}]
      set iterm [[$block findInst $name] findITerm core_clk]
      set net [$iterm getNet]
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        incr pad_count
        set buffer [new_buffer BUFx4_ASAP7_75t_L clkpad_$pad_count $x $y]
        set padded_net [new_clock_net clknet_pad_$pad_count]
        [$buffer findITerm A] connect $net
        $iterm disconnect
        [$buffer findITerm Y] connect $padded_net
        $iterm connect $padded_net
        set net $padded_net
      }
      puts "cts: $name padded by $stages stages"
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
}
