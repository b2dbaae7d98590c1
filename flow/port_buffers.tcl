# Every port that switches gets a buffer of its own beside its pin. Scan
# stitching connects scan inputs straight to their first flop, and synthesis
# leaves some ports on logic or on a partition's pin, so these are buffered
# here, after stitching. Clock ports and tied outputs are left alone.
proc port_buffer_cell {} {
  return BUFx4_ASAP7_75t_L
}

proc is_buffer {iterm} {
  return [regexp {^(BUFx|INVx|HB[0-9]x)} [[[$iterm getInst] getMaster] getName]]
}

proc bterm_location {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 2000))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 2000))}]
  return [list $x $y]
}

proc new_port_buffer {bterm index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [port_buffer_cell]]
  set buffer [odb::dbInst_create $block $master port_buffer_$index]
  $buffer setLocation {*}[bterm_location $bterm]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc buffer_bare_ports {clock_ports} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ni {SIGNAL RESET SCAN}} {
      continue
    }
    if {[llength [$net getBTerms]] != 1} {
      error "port_buffers: net [$net getName] joins [llength [$net getBTerms]] ports"
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] == 0} {
        continue
      }
      if {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]} {
        continue
      }
      set buffer [new_port_buffer $bterm [incr count]]
      set load_net [odb::dbNet_create $block port_buffer_${count}_net]
      $load_net setSigType [$net getSigType]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $load_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $load_net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set drivers {}
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        }
      }
      if {[llength $drivers] != 1} {
        error "port_buffers: output [$bterm getName] has [llength $drivers] drivers"
      }
      set driver [lindex $drivers 0]
      if {[regexp {^TIE(HI|LO)x} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[llength $iterms] == 1 && [is_buffer $driver]} {
        continue
      }
      set buffer [new_port_buffer $bterm [incr count]]
      set inner_net [odb::dbNet_create $block port_buffer_${count}_net]
      $inner_net setSigType [$net getSigType]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner_net
      }
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $net
    }
  }
  puts "port_buffers: $count ports buffered"
  return $count
}
