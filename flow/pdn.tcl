set level $::env(LEVEL)
read_db build/$level/pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The partition's own supply pins are its M6 straps. The top adds an M8 and
# M9 mesh that takes the chip's bumps.
if {$level eq "ldpc_partition"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "ldpc_top"} {
  # Each rail's bumps stand 50 um apart, so a 25 um M9 pitch puts a strap
  # of each net under every bump.
  # The core grid's M8 straps stop at the partitions, so the only M8 that
  # joins M9 straps over a partition's M7 band (where no via stack reaches
  # the partition's M6) runs in the 10.3 um channel between north and south
  # partitions. A pair's ground strap comes first, centred at the core's
  # edge plus the offset, and its power strap 2.8 um above it.
  # A via stack from M5 to M8 takes an M6 pad as wide as the M8 strap, and
  # pdngen leaves a stack out where that pad would meet the other net's M6
  # strap. At an M8 pitch of 25 um against the 5.4 um of M6, the channel's
  # pair (ground at 203.7 um, power at 207.3 um) lay over M6 straps of the
  # other net, so no stack joined it to M5, and the channel's cells reached
  # the bumps only along their rails and the M5 and M6 straps to the spine;
  # in the spine 230 of the VDD stacks were made. Run T13 read a static
  # drop of 6.65% of VDD and 8.83% of VSS, worst at the channel's west end.
  # The M8 pitch is now twice that of M6, so every pair stands alike against
  # M6, and the pair is put where each strap clears the other net's M6
  # straps by their spacing, at least 2.5 um inside the channel (a VDD strap
  # 0.5 um from a partition's edge was dropped along with the VDD M9 straps
  # that only it joined). The spacing of 1.2 um keeps above the kit's 1 um
  # for wide M8 (M8.S.8). On T13's database this grid gave 828 stacks of
  # each net in the spine and 65 in the channel. Put in place of the grid
  # of T13's routed database (signal wires left as they were), it read a
  # static drop of 1.30% of VDD and 1.56% of VSS in 'signoff run --only ir'
  # (limit 2.25%); a whole sign-off run of a top built with it has not
  # read it yet.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tops {}
  set bottoms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ldpc_partition"} {
      set box [$inst getBBox]
      lappend bottoms [expr {double([$box yMin]) / $dbu}]
      lappend tops [expr {double([$box yMax]) / $dbu}]
    }
  }
  set channel_low [tcl::mathfunc::min {*}$tops]
  set channel_high [tcl::mathfunc::max {*}$bottoms]
  set core_y0 [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / $dbu}]
  set m6_pitch 5.4
  set m8_half 0.8
  set m8_step 2.8
  set channel_margin 2.5
  # true if the band from low to high keeps 0.096 um (the M6 straps'
  # spacing) clear of every M6 strap (0.288 um wide) centred at centre
  # plus a multiple of the M6 pitch
  proc clears_m6 {low high centre pitch} {
    set reach [expr {0.144 + 0.096}]
    set k [expr {int(floor(($low - $centre) / $pitch)) - 1}]
    for {} {$centre + $k * $pitch - $reach < $high} {incr k} {
      set c [expr {$centre + $k * $pitch}]
      if {$c + $reach > $low && $c - $reach < $high} {
        return 0
      }
    }
    return 1
  }
  # The M6 straps above: VSS centred 0.513 um above the core's edge, VDD
  # 0.384 um above VSS, every 5.4 um.
  set vss_m6 [expr {$core_y0 + 0.513}]
  set vdd_m6 [expr {$vss_m6 + 0.384}]
  set run {}
  set best {}
  for {set y [expr {$channel_low + $channel_margin + $m8_half}]} \
      {$y + $m8_step + $m8_half <= $channel_high - $channel_margin} {set y [expr {$y + 0.001}]} {
    if {[clears_m6 [expr {$y - $m8_half}] [expr {$y + $m8_half}] $vdd_m6 $m6_pitch] &&
        [clears_m6 [expr {$y + $m8_step - $m8_half}] [expr {$y + $m8_step + $m8_half}] $vss_m6 $m6_pitch]} {
      lappend run $y
    } else {
      if {[llength $run] > [llength $best]} { set best $run }
      set run {}
    }
  }
  if {[llength $run] > [llength $best]} { set best $run }
  if {$best eq {}} {
    error "pdn: no place in the channel for an M8 pair that clears the M6 straps"
  }
  set ground_y [expr {([lindex $best 0] + [lindex $best end]) / 2}]
  set m8_pitch [expr {2 * $m6_pitch}]
  set m8_offset [expr {fmod($ground_y - $core_y0, $m8_pitch)}]
  puts [format "pdn: channel %.3f to %.3f um, M8 pair at %.3f um (free from %.3f to %.3f), pitch %.1f um, offset %.3f um" \
    $channel_low $channel_high $ground_y [lindex $best 0] [lindex $best end] $m8_pitch $m8_offset]
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$m8_step - 2 * $m8_half}] -pitch $m8_pitch -offset $m8_offset
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 25.0 -offset 5.0

  # M6 and M8 both run east-west, so the mesh meets the top's grid at its
  # M5 straps and the partitions' M6 pins at its M9 straps, with M7 used only
  # for the pads of those via stacks. The wider cut pitch keeps V6 and V8
  # spacing legal. A stack's pads on M6 and M7 take the size of its cut
  # array, and across a 1.6 um strap that broke the kit's 640 nm limit on
  # their width (run T5, M6.W.2 and M7.W.2), so the arrays are cut to four
  # rows or columns.
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ldpc_partition
  add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 4
}

# SRAM supply pins are M4 straps, joined to the M5 straps above them.
# The halo keeps the core's M5 straps 2.16 um clear of an SRAM's pin edge
# (its west edge when unflipped, east when mirrored in y), for the pins'
# wires. On the other three edges it was 2.16 um too until run P10, whose
# 6.5 um channel between two SRAMs then kept M5 vias on two of its rails
# only, and whose worst static drop (1.62% of VSS) lay on the rail beside
# them. Those edges now keep 0.27 um.
foreach {grid orients halo} {
  srams_pins_west {R0 MX} {2.16 0.27 0.27 0.27}
  srams_pins_east {MY R180} {0.27 0.27 2.16 0.27}
} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $::env(MACROS) -orient $orients -halo $halo
  add_pdn_connect -grid $grid -layers {M4 M5}
}

# With only the core's M5 straps at 5.4 um, a bank of the partition reached
# M6 through one or two straps, and its drop was 0.90% of VDD (run P7). The
# memories get straps of their own at 2.16 um, joined to both M4 and M6.
if {$level eq "ldpc_partition"} {
  foreach grid {srams_pins_west srams_pins_east} {
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
    add_pdn_connect -grid $grid -layers {M5 M6}
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/$level/pdn.odb
