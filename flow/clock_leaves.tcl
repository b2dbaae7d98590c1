# Wide leaf nets
# Below a small clock gate the tree builder can leave one buffer driving
# registers spread over 46 um, whose far clock pins then see 96 ps of slew at
# TT (limit 60 ps). Such a leaf is cut in two along its longer side, and the
# second half gets a copy of the buffer at its centre.
proc leaf_sinks {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^(DFF|SDF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    } else {
      return {}
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    return {}
  }
  if {![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  return [list $driver $sinks]
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc split_wide_leaves {max_span_um} {
  set block [ord::get_db_block]
  set max_span [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
  set split 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set wide {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set leaf [leaf_sinks $net]
      if {[llength $leaf] == 0 || [llength [lindex $leaf 1]] < 2} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [lindex $leaf 1] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {max($span_x, $span_y) > $max_span} {
        lappend wide [list $net {*}$leaf [expr {$span_x >= $span_y ? 0 : 1}]]
      }
    }
    if {[llength $wide] == 0} {
      break
    }
    foreach entry $wide {
      lassign $entry net driver sinks axis
      set keyed {}
      foreach iterm $sinks {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
      }
      set ordered [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
      set half [expr {[llength $ordered] / 2}]
      set first [lrange $ordered 0 [expr {$half - 1}]]
      set second [lrange $ordered $half end]

      set original [$driver getInst]
      set copy [odb::dbInst_create $block [$original getMaster] "[$original getName]_split[incr split]"]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$split"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$original findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach iterm $second {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation {*}[centre $second]
      $copy setPlacementStatus PLACED
      $original setLocation {*}[centre $first]
      $original setPlacementStatus PLACED
    }
    puts "clock_leaves: pass $pass, [llength $wide] leaf nets over $max_span_um um split"
  }
  return $split
}
