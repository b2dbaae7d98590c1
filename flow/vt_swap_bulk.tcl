# Threshold voltage on the failing cones, in one step (top level, clock tree
# stage; at global route, T13's hold repair after it stopped on EST-0104)
# After the top's tree the setup misses are mostly the crossbar's AO22
# chains, which lose about 40 ps to the derates on an 850 ps deep tree
# (launch 849 ps late, capture 758 ps early at SS, 51 ps of reconvergence
# given back). repair_timing took about 2 s an iteration there and made
# WNS worse before better (run T13's clock tree stage had not ended after
# 2 h 13 min). Every cell of one flavour whose output slack is under the
# threshold is chosen first and all are swapped afterwards, so the timer
# updates once and not after every swap as in swap_vt_by_slack
# (flow/vt_swap.tcl). On T13's tree this took WNS from -64.6 to -18.4 ps
# (9,044 cells RVT to LVT under 20 ps) and to +16.7 ps (7 cells LVT to
# SLVT), in about three minutes.
proc swap_failing_cones {from to threshold} {
  set db [ord::get_db]
  set chosen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^(.*)_ASAP7_75t_${from}\$" [[$inst getMaster] getName] -> base]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {[string is double -strict $slack] && $slack < $threshold} {
        set faster [$db findMaster ${base}_ASAP7_75t_$to]
        if {$faster ne "NULL"} {
          lappend chosen [list $inst $faster]
        }
        break
      }
    }
  }
  foreach entry $chosen {
    [lindex $entry 0] swapMaster [lindex $entry 1]
  }
  puts [format "vt swap: %d cells %s to %s under %.0f ps" [llength $chosen] $from $to $threshold]
  return [llength $chosen]
}
