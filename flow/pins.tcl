set level $::env(LEVEL)
read_db build/$level/macros.odb

# each pin is pulled half its length inside the die edge, which the placer reports for every one
suppress_message PPL 70

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins go on the tracks of their layer (M4 at 12 + 48k nm in y, M5 at
# 12 + 48k nm in x), one every step from start, along one die edge.
proc place_row {names edge start step} {
  global die_x0 die_y0 die_x1 die_y1
  set track [expr {round(($start - 0.012) / 0.048) * 0.048 + 0.012}]
  foreach name $names {
    switch $edge {
      east  { place_pin -pin_name $name -layer M4 -location [list $die_x1 $track] -pin_size {0.192 0.024} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer M4 -location [list $die_x0 $track] -pin_size {0.192 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $track $die_y1] -pin_size {0.024 0.192} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $track $die_y0] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
    set track [expr {$track + $step}]
  }
  return $track
}

if {$level eq "ldpc_partition"} {
  # Every signal pin is on the spine-facing edge, the crossbar bits first
  # from the corner at the hub, each lane's xout and xin bits side by side.
  set crossbar {}
  foreach out [ports xout_data*] in [ports xin_data*] {
    lappend crossbar $out $in
  }
  set core [$block getCoreArea]
  set y [expr {double([$core yMin]) / $dbu + 1.0}]
  set y [place_row $crossbar east $y 0.096]
  set y [place_row core_clk east [expr {$y + 0.48}] 0.096]
  foreach group {seq_* smp_* nbr_* stat_* cfg_* core_rst_n part_index* scan_*} {
    set y [place_row [ports $group] east [expr {$y + 0.48}] 0.096]
  }
} else {
  # rx_ and pay_ enter at the mouths of the west and east channels
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ldpc_partition"} {
      lappend partitions $inst
    }
  }
  set channel_y0 $die_y0
  set channel_y1 $die_y1
  foreach inst $partitions {
    set box [$inst getBBox]
    set center_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {$center_y < ($die_y0 + $die_y1) / 2} {
      set channel_y0 [expr {max($channel_y0, double([$box yMax]) / $dbu)}]
    } else {
      set channel_y1 [expr {min($channel_y1, double([$box yMin]) / $dbu)}]
    }
  }
  set channel_center [expr {($channel_y0 + $channel_y1) / 2}]
  set rx [concat rx_valid rx_first rx_last [ports rx_data*]]
  place_row $rx west [expr {$channel_center - [llength $rx] * 0.048 / 2}] 0.048
  set pay [concat pay_valid pay_ready pay_first pay_last [ports pay_status*] [ports pay_data*]]
  place_row $pay east [expr {$channel_center - [llength $pay] * 0.048 / 2}] 0.048

  # ring on the north edge and clock, reset and scan on the south, over the spine
  set center_x [expr {($die_x0 + $die_x1) / 2}]
  set north [concat ring_clk ring_rst_n [ports ring_in_*] [ports ring_out_*]]
  place_row $north north [expr {$center_x - [llength $north] * 0.096 / 2}] 0.096
  set south [concat core_clk core_rst_n scan_enable [ports scan_in*] [ports scan_out*] [ports scan_ring_*] [ports scan_part_in*] [ports scan_part_out*]]
  place_row $south south [expr {$center_x - [llength $south] * 0.096 / 2}] 0.096
}

write_db build/$level/pins.odb
