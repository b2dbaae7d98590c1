read_db $::env(DB)
set block [ord::get_db_block]
set failures 0

# buffers, inverters and hold cells pass a scan signal on unchanged
proc transparent {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc inverting {inst} {
  regexp {^INV} [[$inst getMaster] getName]
}
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The net's source through transparent cells, and the number of inversions
# on the way: a port name, or the instance and pin that drive it.
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "unconnected" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "undriven" $inversions]
    }
    set inst [$driver getInst]
    if {![transparent $inst]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName] ([[$inst getMaster] getName])" $inversions]
    }
    if {[inverting $inst]} {
      incr inversions
    }
    set net [input_net $inst]
  }
  return [list "deeper than 64 cells" $inversions]
}

# Scan inputs reach only the SI pins of scan flops, or the scan inputs of
# the partitions, whose own run of this check covers them.
set flops 0
set ports 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^scan_(part_)?in(\[|$)} $port]} {
    continue
  }
  incr ports
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[transparent $inst]} {
        lappend nets {*}[output_nets $inst]
      } elseif {[regexp {^SDFH} $master] && $pin eq "SI"} {
        incr flops
        lassign [source_of [[$inst findITerm SE] getNet]] source inversions
        if {$source ne "scan_enable" || $inversions % 2 != 0} {
          puts "fail: $port reaches [$inst getName]/SI, whose SE comes from $source with $inversions inversions"
          incr failures
        }
      } elseif {$master eq "ldpc_partition" && [regexp {^scan_in} $pin]} {
        continue
      } else {
        puts "fail: $port reaches [$inst getName]/$pin ($master), which is not a scan input"
        incr failures
      }
    }
  }
}

# Scan outputs come only from scan flops or the partitions' scan outputs,
# so no functional logic drives them.
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^scan_(part_)?out(\[|$)} $port]} {
    continue
  }
  incr ports
  lassign [source_of [$bterm getNet]] source inversions
  if {![regexp {\((SDFH[A-Za-z0-9_]*|ldpc_partition)\)$} $source] ||
      ([string match "*(ldpc_partition)" $source] && ![regexp {/scan_out} $source])} {
    puts "fail: $port is driven by $source"
    incr failures
  }
}

if {$ports == 0} {
  puts "fail: no scan port found"
  incr failures
}
puts "func false paths: $ports scan ports, $flops flops reached from scan inputs, $failures failures"
if {$failures} {
  exit 1
}
