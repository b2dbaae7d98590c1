set level $::env(LEVEL)
read_db build/$level/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
proc macro_size {master} {
  set db_master [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$db_master getWidth]) / $dbu}] [expr {double([$db_master getHeight]) / $dbu}]]
}

# Kit SRAM pins lie on M4 at 60 + 48k nm from the macro's lower edge, so a
# macro that is not flipped in y sits on M4 tracks when its y is a multiple of 48 nm.
set pin_step 0.048
set halo 2.16

if {$level eq "ldpc_partition"} {
  # port registers of the spine-facing edge
  set port_strip 16.2

  # posterior banks along the south edge at the bus corner, pins west
  lassign [macro_size fakeregfile_128x64] bank_width bank_height
  set bank_gap 5.4
  set x [expr {$core_x1 - $port_strip}]
  foreach bank [instances_of fakeregfile_128x64] {
    set x [expr {$x - $bank_width}]
    place_macro -macro_name $bank -location [list [snap_down $x 0.054] $core_y0] -orientation R0
    set x [expr {$x - $bank_gap}]
  }

  # The four 64x256 SRAMs flank the lanes in two columns, the west pair
  # mirrored so that both pin edges face the lanes between them.
  lassign [macro_size fakeram7_64x256] sram_width sram_height
  set lane_width 43.2
  set east_x [snap_down [expr {$core_x1 - $port_strip - $sram_width}] 0.054]
  set west_x [snap_down [expr {$east_x - $lane_width - $sram_width}] 0.054]
  # The first global route (run P5R) overflowed where the west pair's pin
  # edge meets the banks' row: the lower pair now stands 15 um clear of the
  # banks, so that the read data can turn there.
  set bank_clearance 15.12
  set lower_y [snap_up [expr {$core_y0 + $bank_height + $bank_clearance}] $pin_step]
  set upper_y [snap_up [expr {$lower_y + $sram_height + 2 * $halo + 2.16}] $pin_step]
  lassign [instances_of fakeram7_64x256] west_lower west_upper east_lower east_upper
  place_macro -macro_name $west_lower -location [list $west_x $lower_y] -orientation MY
  place_macro -macro_name $west_upper -location [list $west_x $upper_y] -orientation MY
  place_macro -macro_name $east_lower -location [list $east_x $lower_y] -orientation R0
  place_macro -macro_name $east_upper -location [list $east_x $upper_y] -orientation R0

  # Pin escape: a soft blockage 5.4 um deep in front of each pin edge (the
  # SRAMs' and the westmost bank's), meant to leave M1 to M3 there to the
  # pins' wires. It does not keep cells out: run P7's placed database held
  # 535, 430 and 210 cells in them. Its 523 pins on one 47 um edge made
  # these the congested spots.
  set escape 5.4
  set blockages {}
  foreach {x0 x1} [list [expr {$west_x + $sram_width + $halo}] [expr {$west_x + $sram_width + $halo + $escape}] \
                        [expr {$east_x - $halo - $escape}] [expr {$east_x - $halo}]] {
    lappend blockages [list $x0 [expr {$lower_y - $halo}] $x1 [expr {$upper_y + $sram_height + $halo}]]
  }
  set west_bank [lindex [lsort -real -index 1 [lmap bank [instances_of fakeregfile_128x64] {
    list $bank [expr {double([lindex [[$block findInst $bank] getLocation] 0]) / $dbu}]
  }]] 0 1]
  lappend blockages [list [expr {$west_bank - $halo - $escape}] $core_y0 [expr {$west_bank - $halo}] [expr {$core_y0 + $bank_height + $halo}]]
  foreach box $blockages {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
    puts [format "macros: soft blockage %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
  }

  # samples in the corner farthest from the bus, pins toward the core
  lassign [macro_size fakeram_256x128] sample_width sample_height
  set sample [instances_of fakeram_256x128]
  place_macro -macro_name $sample -location [list $core_x0 [snap_down [expr {$core_y1 - $sample_height}] $pin_step]] -orientation MY
} else {
  lassign [macro_size ldpc_partition] partition_width partition_height

  # R0 and MY copies start on the M4 grid. The MX and R180 copies flip in y,
  # so their origin plus height must be 24 nm modulo 48 nm to keep every
  # pin on an M4 track.
  # The outline is fixed, and partitions of 198.18 um leave a channel of
  # 10.26 um between north and south copies.
  set south_y [expr {$core_y0 + fmod(0.024 - fmod($core_y0 + $partition_height, 0.048) + 0.096, 0.048)}]
  set channel 10.26
  set north_y [snap_up [expr {$south_y + $partition_height + $channel}] $pin_step]
  set west_x $core_x0
  set east_x [expr {$core_x1 - $partition_width}]
  lassign [instances_of ldpc_partition] partition_0 partition_1 partition_2 partition_3
  place_macro -macro_name $partition_0 -location [list $west_x $north_y] -orientation R0
  place_macro -macro_name $partition_1 -location [list $east_x $north_y] -orientation MY
  place_macro -macro_name $partition_2 -location [list $west_x $south_y] -orientation MX
  place_macro -macro_name $partition_3 -location [list $east_x $south_y] -orientation R180

  # Burst buffer m holds the rows of partition m, so each sits at its
  # partition's end of the spine, in pairs whose pin edges face the centre line.
  lassign [macro_size fakeram7_256x256] buffer_width buffer_height
  set spine_center [expr {($west_x + $partition_width + $east_x) / 2}]
  set pin_channel 10.8
  set buffer_west_x [snap_down [expr {$spine_center - $pin_channel / 2 - $buffer_width}] 0.054]
  set buffer_east_x [snap_up [expr {$spine_center + $pin_channel / 2}] 0.054]
  set buffer_north_y [snap_down [expr {$core_y1 - $buffer_height}] $pin_step]
  set buffer_south_y [snap_up $core_y0 $pin_step]
  lassign [instances_of fakeram7_256x256] buffer_0 buffer_1 buffer_2 buffer_3
  place_macro -macro_name $buffer_0 -location [list $buffer_west_x $buffer_north_y] -orientation MY
  place_macro -macro_name $buffer_1 -location [list $buffer_east_x $buffer_north_y] -orientation R0
  place_macro -macro_name $buffer_2 -location [list $buffer_west_x $buffer_south_y] -orientation MY
  place_macro -macro_name $buffer_3 -location [list $buffer_east_x $buffer_south_y] -orientation R0

  # The matrix is written from the ring node in the north, the payload
  # buffer drains to the east channel. Both stay off the partitions' pin edges.
  lassign [macro_size fakeram7_256x32] matrix_width matrix_height
  set matrix [instances_of fakeram7_256x32]
  set matrix_x [snap_down [expr {$spine_center - $pin_channel / 2 - $matrix_width}] 0.054]
  set matrix_y [snap_down [expr {$buffer_north_y - 2 * $halo - 2.16 - $matrix_height}] $pin_step]
  place_macro -macro_name $matrix -location [list $matrix_x $matrix_y] -orientation MY

  lassign [macro_size fakeram7_64x256] payload_width payload_height
  set payload [instances_of fakeram7_64x256]
  set payload_y [snap_up [expr {$buffer_south_y + $buffer_height + 2 * $halo + 2.16}] $pin_step]
  place_macro -macro_name $payload -location [list $buffer_east_x $payload_y] -orientation R0

  # The partition's abstract obstructs its layers only over its core, but
  # its own wires also use the margin between core and die. That margin is
  # obstructed here on the same layers, so that no wire of the top is routed
  # over the partition's own (run T5 had shorts and M6 markers there).
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "ldpc_partition"} {
      continue
    }
    set box [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      lassign [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]] x0 y0 x1 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      set bx0 [$box xMin]
      set by0 [$box yMin]
      set bx1 [$box xMax]
      set by1 [$box yMax]
      set inner_x0 [expr {$bx0 + $x0}]
      set inner_y0 [expr {$by0 + $y0}]
      set inner_x1 [expr {$bx0 + $x1}]
      set inner_y1 [expr {$by0 + $y1}]
      foreach margin [list \
          [list $bx0 $by0 $bx1 $inner_y0] [list $bx0 $inner_y1 $bx1 $by1] \
          [list $bx0 $inner_y0 $inner_x0 $inner_y1] [list $inner_x1 $inner_y0 $bx1 $inner_y1]] {
        lassign $margin mx0 my0 mx1 my1
        if {$mx1 > $mx0 && $my1 > $my0} {
          odb::dbObstruction_create $block $layer $mx0 $my0 $mx1 $my1
        }
      }
    }
  }

  # Channels kept clear of cells
  # With the partitions' margins obstructed, the channels between the north
  # and south copies hold 10.3 um of routing only. Run T7 placed crossbar
  # logic in the east channel's mouth and the rx_ registers with their hold
  # buffers at the west edge, and its global route overflowed by 2,016 there.
  # Hard blockages keep every cell out of each channel, from a 5.4 um strip at
  # the die edge (the port buffers' rows) to 5.4 um into the spine. Soft
  # blockages would not: run P7's global placement put 435 cells into one.
  set port_strip 5.4
  set mouth 5.4
  set channel_y0 [expr {double([[[$block findInst $partition_2] getBBox] yMax]) / $dbu}]
  set channel_y1 [expr {double([[[$block findInst $partition_0] getBBox] yMin]) / $dbu}]
  set west_inner [expr {double([[[$block findInst $partition_0] getBBox] xMax]) / $dbu}]
  set east_inner [expr {double([[[$block findInst $partition_1] getBBox] xMin]) / $dbu}]
  foreach {x0 x1} [list [expr {$core_x0 + $port_strip}] [expr {$west_inner + $mouth}] \
                        [expr {$east_inner - $mouth}] [expr {$core_x1 - $port_strip}]] {
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($channel_y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($channel_y1 * $dbu)}]
    puts [format "macros: channel blockage %.2f %.2f %.2f %.2f" $x0 $channel_y0 $x1 $channel_y1]
  }

  # A third of the block's M7 tracks is left to the chip's buses, in two
  # bands over the partition columns where the top needs little M7.
  set die [$block getDieArea]
  set die_width [expr {double([$die dx]) / $dbu}]
  set band [expr {$die_width / 6}]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  foreach column_x [list $west_x $east_x] {
    set band_x0 [expr {$column_x + ($partition_width - $band) / 2}]
    odb::dbObstruction_create $block $m7 \
      [expr {round($band_x0 * $dbu)}] [$die yMin] \
      [expr {round(($band_x0 + $band) * $dbu)}] [$die yMax]
  }
}

# Rows stop a halo short of every macro, and the slivers left between
# neighbouring banks are dropped, so those gaps serve only for pin escape.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 5.4
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db build/$level/macros.odb
