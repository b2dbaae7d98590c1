# Cells of the data ports
# The registers that a data input reaches, or that reach a data output,
# through at most three cells, and the cells on the way, for the directions
# given. The reset and the instance index reach deep into the lanes and stay
# out, and so do scan and the clocks.
proc port_path_cells {{directions {INPUT OUTPUT}}} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
        || [regexp {^(scan_|core_clk|ring_clk|core_rst_n|part_index)} [$bterm getName]]
        || [$bterm getIoType] ni $directions} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || ($input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal])} {
            continue
          }
          if {[regexp {^(DFF|SDF)} [$master getName]]} {
            if {!$input || [[$iterm getMTerm] getName] eq "D"} {
              dict set cells $inst register
            }
            continue
          }
          if {$depth == 3} {
            continue
          }
          if {![dict exists $cells $inst]} {
            dict set cells $inst logic
          }
          if {$input} {
            lappend next [[$inst getFirstOutput] getNet]
          } else {
            foreach pin [$inst getITerms] {
              if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend next [$pin getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $cells
}
