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
