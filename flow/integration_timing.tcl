# the kit's Liberty has timing groups on output pins, which STA reports on every read
suppress_msg 1212

# One corner a session, since the timer mixes corners that are loaded together.
set level $::env(LEVEL)
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER is SS, TT or FF, not $corner"
}
foreach name {LIB_DIR NETLIST SPEF} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set libs [lsort [glob -nocomplain $::env(LIB_DIR)/*.lib]]
if {![llength $libs]} {
  error "no Liberty files in $::env(LIB_DIR)"
}
foreach lib $libs {
  read_liberty $lib
}

# The partition's insertion delay is read from its timing view, whose clock
# tree path arcs the timer does not report on a pin.
set partition_insertion {}
if {$level eq "ldpc_top"} {
  set view $::env(PARTITION_LIB)
  read_liberty $view
  set file [open $view r]
  set text [read $file]
  close $file
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> value]} {
      error "$view has no ${type}_clock_tree_path"
    }
    dict set partition_insertion $type $value
  }
}
read_verilog $::env(NETLIST)
link_design $level
# The ports' delays count from the mean register arrival (at_mean_arrival),
# which the constraints find only with the tree taken as built. Without it
# they counted from the ideal edge, and T13's scan inputs read -494 to -580
# ps of hold at the partitions' pins.
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# partition boundary, by copy and port group
# Slack is the top's path against the partition view's own arc at the pin,
# so one figure covers both sides of the budget. The outside part used is
# the latest arrival at an input pin less the top registers' mean arrival,
# against which the top's tree balances the partitions' registers.
if {$level eq "ldpc_top"} {
  set top_arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name] ne "ldpc_partition"} {
      lappend top_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
  set groups {
    crossbar {in xin_data} {out xout_data}
    sequencer {in seq_* smp_*} {}
    settings {in cfg_* nbr_in_*} {out nbr_out_* stat_*}
    reset {in core_rst_n} {}
    scan {in scan_in} {out scan_out}
  }
  proc worst {values} {
    set values [lsearch -all -inline -not $values INF]
    if {![llength $values]} {
      return "none"
    }
    return [format "%.1f" [tcl::mathfunc::min {*}$values]]
  }
  set instances {}
  foreach cell [get_cells -filter "ref_name == ldpc_partition" *] {
    lappend instances [get_property $cell full_name]
  }
  foreach instance [lsort $instances] {
    foreach {group inputs outputs} $groups {
      foreach ports [list $inputs $outputs] {
        if {![llength $ports]} {
          continue
        }
        set patterns [lassign $ports direction]
        set pins {}
        foreach pattern $patterns {
          lappend pins {*}[get_pins -quiet $instance/$pattern]
        }
        if {![llength $pins]} {
          error "$instance has no pins $patterns"
        }
        set setup {}
        set hold {}
        set latest {}
        foreach pin $pins {
          lappend setup [get_property $pin slack_max]
          lappend hold [get_property $pin slack_min]
          if {$direction eq "in"} {
            lappend latest [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
          }
        }
        set outside ""
        if {$direction eq "in"} {
          set outside [format ", outside part used %.1f ps" [expr {[tcl::mathfunc::max {*}$latest] - $top_mean}]]
        }
        puts "boundary $corner $instance $group $direction [llength $pins] pins: setup slack [worst $setup] ps, hold slack [worst $hold] ps$outside"
      }
    }
  }
}

# insertion delays, without the constraints' 5% derates
unset_timing_derate

proc spread {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [format "min %.1f mean %.1f max %.1f ps over %d" [tcl::mathfunc::min {*}$values] \
    [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# register clock pins by clock, the partitions apart
foreach clock [get_clocks *] {
  set name [get_property $clock full_name]
  set arrivals {}
  set partitions {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $instance] name] eq "ldpc_partition"} {
      lappend partitions [list [get_property $instance full_name] [get_property $pin arrival_max_rise]]
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    error "no registers on $name"
  }
  puts "clock $corner $name registers [spread $arrivals]"
  foreach partition [lsort -index 0 $partitions] {
    lassign $partition instance arrival
    puts [format "clock %s %s %s pin %.1f ps, registers %.1f to %.1f ps (view insertion %.1f to %.1f)" $corner $name $instance $arrival \
      [expr {$arrival + [dict get $partition_insertion min]}] [expr {$arrival + [dict get $partition_insertion max]}] \
      [dict get $partition_insertion min] [dict get $partition_insertion max]]
  }
}

