# Clock arrival at every clock cell and register of a routed partition
# database, with parasitics from a given SPEF (the extraction that the ECO
# stage made of that database), for a comparison of two ECO rounds.
# PROBE_DB and PROBE_SPEF name the inputs, PROBE_OUT the text written: one
# line a pin, "pin arrival_max_rise net pin_count master".
read_db $::env(PROBE_DB)
source flow/corners.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PROBE_SPEF)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stream [open $::env(PROBE_OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set length [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    puts $stream [format "%s %s %s %.3f %s" $name $arrival [$net getName] $length [[[$iterm getInst] getMaster] getName]]
  }
}
close $stream
