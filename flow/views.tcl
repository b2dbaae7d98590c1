set level $::env(LEVEL)
set stage $::env(VIEW_STAGE)
read_db build/$level/$stage.odb
if {$level eq "ldpc_top" && $stage in {cts final}} {
  # From its clock tree on, the top is timed with the partition's views that
  # carry its insertion delay (flow/kit.tcl reads the ideal-clock view).
  suppress_message STA 1212
  set corner $::env(CORNER)
  set lib_dir [dict get {slow lib typical lib_typical fast lib_fast} $corner]
  foreach lib [lsort [glob build/$level/$lib_dir/*.lib]] {
    read_liberty $lib
  }
  read_liberty build/ldpc_partition/views/ldpc_partition_$corner.lib
} else {
  source flow/kit.tcl
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Views with ideal clocks (from the placed block, into views_ideal) serve
# the top until its own tree is built. Views from the clock tree on carry
# the block's insertion delay in every arc.
set view_dir build/$level/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir build/$level/$::env(VIEW_DIR)
}
file mkdir $view_dir

# The timing model counts the clock port's driving cell into every arc, so
# the views are timed from a copy of the SDC without set_driving_cell.
set file [open $::env(SDC) r]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set view_sdc $view_dir/${level}_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file
if {$stage in {cts final}} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc

# The abstract blocks every layer that the block uses over its whole area,
# so the top routes across it on M7 only.
set views {}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  lappend views $view_dir/$level.lef
}

# Arcs from the routed block with its clock tree and extracted wires, from
# the clock tree stage with estimated wires, or from the placed block with
# ideal clocks.
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  # The extraction reaches timing only through a SPEF: without read_spef the
  # views of run P6 were timed with no wire at all (an insertion delay of
  # 275 ps at SS, where sign-off measured 467 ps).
  set spef $view_dir/${level}_$corner.spef
  write_spef $spef
  read_spef $spef
  if {$corner eq "slow"} {
    file copy -force $spef $view_dir/$level.spef
  }
} elseif {$stage eq "cts"} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}
set liberty $view_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $liberty
lappend views $liberty

# Mean clock arrival at the level's registers
# The timing model gives only the earliest and the latest register
# (min_clock_tree_path and max_clock_tree_path), while the level's port
# budgets count from the mean arrival at its registers (at_mean_arrival in
# the SDC). On P13 the latest register stands 130 ps after the mean at SS,
# and a top balanced to it put every partition-to-top path that far short
# of hold. The mean of each clock, as sign-off measures it (zero while the
# clocks are ideal), is written beside the view for the top's balance.
set file [open $view_dir/${level}_$corner.arrival w]
puts $file "# mean clock arrival (ps) at the registers of $level, corner $corner, from the $stage database (flow/views.tcl)"
# (get_full_name takes one object: the top has two clocks)
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  puts $file [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $file

# Both writers escape the brackets of bus bits, which leaves them apart from
# the top's bus connections, so the escapes are taken out.
foreach view $views {
  set file [open $view r]
  set text [read $file]
  close $file
  set file [open $view w]
  puts -nonewline $file [string map [list "\\\[" "\[" "\\\]" "\]"] $text]
  close $file
}

# Bits of a bus must stand in a bus group, or the top's bus connections
# find no port on the block. The timing model lists them as single pins.
set file [open $liberty r]
set lines [split [read $file] "\n"]
close $file
set output {}
set buses [dict create]
set depth 0
set in_pin 0
foreach line $lines {
  set change [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
  if {$in_pin} {
    lappend block $line
    incr depth $change
    if {$depth == 2} {
      dict lappend buses $base [list $index $direction $block]
      set in_pin 0
    }
    continue
  }
  if {$depth == 2 && [regexp {^\s*pin\("([A-Za-z0-9_]+)\[([0-9]+)\]"\)} $line -> base index]} {
    if {![dict exists $buses $base]} {
      lappend output "@bus $base"
    }
    set in_pin 1
    set direction input
    set block [list $line]
    incr depth $change
    continue
  }
  if {$in_pin == 0 && $depth == 1 && [regexp {^\s*cell\s*\(} $line]} {
    lappend output "@types"
  }
  lappend output $line
  incr depth $change
}
set file [open $liberty w]
foreach line $output {
  if {$line eq "@types"} {
    dict for {base bits} $buses {
      set width [llength $bits]
      puts $file "  type (bus_$base) {"
      puts $file "    base_type : array;"
      puts $file "    data_type : bit;"
      puts $file "    bit_width : $width;"
      puts $file "    bit_from : [expr {$width - 1}];"
      puts $file "    bit_to : 0;"
      puts $file "    downto : true;"
      puts $file "  }"
    }
  } elseif {[regexp {^@bus (\S+)} $line -> base]} {
    set bits [lsort -integer -decreasing -index 0 [dict get $buses $base]]
    set first [lindex $bits 0 2]
    regexp {direction : (\w+)} [join $first "\n"] -> direction
    puts $file "    bus (\"$base\") {"
    puts $file "      bus_type : bus_$base;"
    puts $file "      direction : $direction;"
    foreach bit $bits {
      puts $file [join [lindex $bit 2] "\n"]
    }
    puts $file "    }"
  } else {
    puts $file $line
  }
}
close $file

