set level $::env(LEVEL)
set kit $::env(FLOW_HOME)/platforms/asap7

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $kit/lef/$macro.lef
}
if {$level eq "ldpc_top"} {
  read_lef build/ldpc_partition/views/ldpc_partition.lef
}
source flow/kit.tcl
read_verilog build/$level/synth.v
link_design $level
source flow/scan_swap.tcl
read_sdc $::env(SDC)

# area to place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "ldpc_partition"} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outlines were fixed at the RTL freeze (runs P7 and T5), so that a late
# change of the netlist cannot move them. The margin between die and core is
# 8 rows, a whole number of sites too.
set margin 2.16
if {$level eq "ldpc_partition"} {
  set core_width 193.644
  set core_height 193.860
} else {
  set core_width 521.640
  set core_height 406.890
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, cells fill %.1f%% of the core" $cell_area $macro_area [expr {100.0 * $cell_area / $core_width / $core_height}]]

puts [format "floorplan: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um" $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height]
write_db build/$level/floorplan.odb
