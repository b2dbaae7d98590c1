# Moves each output register, with the buffers and inverters between it and
# its pin, to 8 um inside the east core edge at its pin's height on a placed
# database, legalizes, and reports the global route's overflow. With MOVE=0
# it routes the database unchanged. DB, MOVE and OUT come from the
# environment; nothing is written back.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set move $::env(MOVE)

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match *SDF* $master]}]
}

# output registers and their pin paths
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set chain {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend chain $driver
    if {[is_register $driver]} {
      break
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  if {$chain eq "" || ![is_register [lindex $chain end]]} {
    continue
  }
  if {$move} {
    set x [expr {[$core xMax] - round(8.0 * $dbu)}]
    foreach inst $chain {
      if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
        continue
      }
      $inst setLocation $x $pin_y
      incr moved
    }
  }
}
puts "probe: moved $moved cells"
if {$move} {
  detailed_placement
  check_placement
}

# global route as the flow's stage sets it
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.15
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
pin_access
global_route -congestion_report_file $::env(OUT) -congestion_iterations 10 -allow_congestion -verbose
