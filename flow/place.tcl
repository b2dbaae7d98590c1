set level $::env(LEVEL)
read_db build/$level/gpl.odb

# cells out of the channels
# Global placement still leaves a few hundred cells in the channels' hard
# blockages or in the port strips beside them, up to 100 um from a free row,
# where the legalizer failed on 196 (run T8). They go to the spine end of
# their channel, and the blockages then turn soft: the legalizer and the
# later stages may put repair and hold buffers in the channel, as long
# nets need them, while no further global placement runs.
if {$level eq "ldpc_top"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set moved 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set west [expr {[$box xMax] <= $center_x}]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$y < [$box yMin] || $y >= [$box yMax] || ($west ? $x >= [$box xMax] : $x < [$box xMin])} {
        continue
      }
      if {$west} {
        $inst setLocation [$box xMax] $y
      } else {
        $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth]}] $y
      }
      incr moved
    }
    $blockage setSoft
  }
  puts "place: $moved cells moved out of the channels"

  # crossbar cells back to their neighbours (flow/hub_pull.tcl)
  source flow/hub_pull.tcl
  set dbu [$block getDbUnitsPerMicron]
  lassign [pull_crossbar_cells [expr {30.0 * $dbu}] 16 6] cells moves farthest cone
  puts [format "place: %d of the crossbar's %d cone cells moved to their neighbours (%d moves), by up to %.1f um" \
    $cells $cone $moves [expr {$farthest / $dbu}]]

  # select trees of the crossbar's rotation levels (flow/select_trees.tcl)
  source flow/select_trees.tcl
  lassign [build_select_trees 16 BUFx6f_ASAP7_75t_L] nets removed added levels
  puts "place: select trees on $nets nets of the crossbar, $removed buffers taken out, $added added in up to $levels levels"
}
source flow/kit.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc $::env(SDC)

# The flow leaves the scan enable free, so that repair buffers its tree and
# shift paths are seen. Sign-off holds it in each mode by case analysis. Its
# real budget is that of the 10 ns shift mode, so here it arrives at the
# clock edge, which leaves its tree a full cycle.
unset_case_analysis [get_ports scan_enable]
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_enable]

# scan enable tree
source flow/fanout_tree.tcl
buffer_fanout_tree scan_enable 24 BUFx4_ASAP7_75t_L

# cells that the repair may add
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# one tie cell beside each load
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# electrical and setup repair
# In the partition both repairs stop at 55.4%, near its utilization target.
# The top's figure counts the partitions and would stop them at once, so the
# floorplan check holds the top instead. Vt swaps to the LVT and SLVT cells
# need no area. With the in-flight SRAMs beside the port strip, global
# placement leaves the partition at 55.1%, above the former cap of 54.9%,
# and the repair stopped on it (run P8).
set utilization_cap {}
if {$level eq "ldpc_partition"} {
  set utilization_cap {-max_utilization 55.4}
} else {
  # link output stage at the east channel's spine end
  # Global placement leaves the pay_data registers beside the payload SRAM,
  # 100 um south of the channel, so pay_ready crossed the channel and then
  # fanned out over 86 um of wire (run T12). The stage is moved into a box
  # west of the channel at the pins' height, as the partition moves its
  # output registers. The buffers that global placement put on the stage
  # would pull its nets back, so they are taken out, the load enable gets a
  # tree by location, and the repair below buffers the rest.
  source flow/output_stage.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_ys {}
  foreach bterm [$block getBTerms] {
    if {[string match pay_* [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set pin_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
  set core_box [$block getCoreArea]
  set center_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
  set channel {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] > $center_x && [$box yMin] <= $pin_y && [$box yMax] >= $pin_y} {
      set channel [list [$box xMin] [$box yMin] [$core_box xMax] [$box yMax]]
    }
  }
  if {$channel eq ""} {
    utl::error FLW 5 "no channel at the height of the pay_ pins"
  }

  set buffers [output_stage_buffers [link_output_stage pay_*] $channel]
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  set stage [link_output_stage pay_*]
  lassign [place_output_stage $stage $channel $pin_y 0.2] moved registers farthest width height
  puts [format "place: %d buffers taken off the link's output stage, %d cells of %d registers moved by up to %.1f um into %.1f by %.1f um" \
    [llength $buffers] $moved $registers [expr {double($farthest) / $dbu}] $width $height]

  # load enable tree
  # The enable's gate is the stage's gate with the most loads.
  set enable_net ""
  set most 0
  dict for {inst register} $stage {
    if {[is_logic_cell $inst] && ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst getFirstOutput] getNet]
      if {[llength [$net getITerms]] > $most} {
        set most [llength [$net getITerms]]
        set enable_net $net
      }
    }
  }
  buffer_fanout_tree [$enable_net getName] 16 BUFx6f_ASAP7_75t_L
}
estimate_parasitics -placement
repair_design {*}$utilization_cap
repair_timing -setup -setup_margin 10 {*}$utilization_cap

# faster flavours on the failing cones, then a last repair
source flow/vt_swap.tcl
foreach {from to threshold} {R L 30 R L 30 L SL 10 L SL 10} {
  swap_vt_by_slack $from $to $threshold
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin 10 {*}$utilization_cap

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# The port registers were placed in the strip east of the macros (flow/gpl.tcl).
if {$level eq "ldpc_partition"} {
  source flow/port_group.tcl
  set block [ord::get_db_block]
  set strip_x0 [[$block getCoreArea] xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set strip_x0 [expr {max($strip_x0, [[$inst getBBox] xMax])}]
    }
  }
  set registers 0
  set outside {}
  dict for {inst kind} [port_path_cells] {
    if {$kind eq "register"} {
      incr registers
      if {[[$inst getBBox] xMin] < $strip_x0} {
        lappend outside [$inst getName]
      }
    }
  }
  puts "place: [llength $outside] of $registers port registers west of the strip [lrange $outside 0 4]"
}

# the ties and buffers added here get their supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db build/$level/placed.odb

# timing at SS, placement parasitics
# Legalization moves cells after the repair, so the wires are estimated again.
estimate_parasitics -placement
set report build/$level/place_timing.rpt
check_setup -verbose > $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_design_area >> $report

# threshold voltage mix of the standard cells
set vt_counts [dict create R 0 L 0 SL 0]
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cell_count
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set vt_file [open $report a]
dict for {vt count} $vt_counts {
  puts $vt_file [format "vt %s %d of %d cells (%.1f%%)" $vt $count $cell_count [expr {100.0 * $count / $cell_count}]]
}
close $vt_file
puts [exec head -4 $report]
