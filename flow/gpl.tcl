set level $::env(LEVEL)
read_db build/$level/pdn.odb
source flow/kit.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# constraints
# The timer only warns about a name that matches nothing, so the warnings of
# the read are collected and any such name stops the run.
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects).*$} $messages]
if {[llength $unmatched]} {
  utl::error FLW 1 "$::env(SDC) names objects that do not exist ([llength $unmatched] warnings)"
}

# The flow leaves the scan enable free, so that repair buffers its tree and
# shift paths are seen. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_enable]
set_input_delay {*}[at_mean_arrival core_clk] 600 [get_ports scan_enable]

# every endpoint constrained
utl::teeStringBegin
check_setup -verbose -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
set messages [utl::teeStringEnd]
if {[string trim $messages] ne ""} {
  utl::error FLW 2 "check_setup is not clean"
}

# Scan outputs are driven only once the chains are stitched after
# placement, and a partition's scan_out has no arc in its view until then,
# so those ports alone may still be unconstrained here.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set unconstrained {}
foreach line [split $messages "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name] && ![string match scan_*out* $name]} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  utl::error FLW 2 "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# macros fixed, inside the core and apart from each other and the taps
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isFixed]} {
    lappend fixed_cells $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "[$inst getName] is not fixed"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "[$inst getName] leaves the core"
    incr illegal
  }
  foreach other [concat $macros $fixed_cells] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      puts "[$inst getName] overlaps [$other getName]"
      incr illegal
    }
  }
}
if {$illegal} {
  utl::error FLW 3 "$illegal illegal macro placements"
}

# every supply pin on a net of its kind, every supply net joined
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 4 "$unconnected supply pins unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}

# routing layers
# The chip keeps M8 and M9 for power, the partition's own wires stop at M6.
if {$level eq "ldpc_partition"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
set_global_routing_layer_adjustment M2-M7 0.25

# cells that the repair may add
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# The placement density sits 15 points over the cells' share of the free
# rows, so the lanes and the port registers spread no wider than they need.
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set density [expr {min(0.9, $cell_area / $row_area + 0.15)}]
puts [format "gpl: cells %.1f um2 on %.1f um2 of rows, density %.2f" $cell_area $row_area $density]

# At the top the routability loop settled at a weighted congestion of 1.07
# and then reverted 26 times for gains of 0.002, so it stops at 1.08 there.
set routability {}
if {$level eq "ldpc_top"} {
  set routability {-routability_target_rc_metric 1.08}
}

global_placement -timing_driven -routability_driven {*}$routability -density $density

# output registers at their pins
# In run P8 the output registers followed their fan-in among the lanes, up
# to 120 um from their pins, so each output crossed the partition on one
# net. Run P9 placed them and their pin paths as a group in the east strip
# during global placement; that pulled the lanes across the SRAM columns,
# and global routing overflowed by 251 where the lanes meet the bank row.
# Now the placement is free, and only afterwards each output register and
# the cells between it and its pin are moved to 8 um inside the east core
# edge at the pin's height, where the legalizer spreads them. On P8's
# placement this routed globally with no overflow, for 1.3% more wire
# (flow/probe_output_move.tcl). The lanes stay where the placer put them;
# the register-to-register paths into the moved registers have a full cycle.
if {$level eq "ldpc_partition"} {
  source flow/port_group.tcl
  lassign [move_output_chains [expr {round(8.0 * $dbu)}]] moved registers farthest
  puts [format "gpl: %d cells of %d output paths moved to their pins, by up to %.1f um" \
    $moved $registers [expr {double($farthest) / $dbu}]]
}
write_db build/$level/gpl.odb

# timing at SS after global placement
estimate_parasitics -placement
set report build/$level/gpl_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report
puts [exec cat $report]
