# usage: tclsh flow/level_text.tcl LEVEL FILE...
# Prints each script as one level runs it, for the stage signatures. A
# top-level 'if {$level eq "NAME"} {...} else {...}' (or ne) keeps only the
# branch that LEVEL takes, so an edit in the other level's branch does not
# rebuild this level. Every other command, elseif chains included, is kept
# whole.
lassign $argv level
foreach path [lrange $argv 1 end] {
  set file [open $path r]
  set text [read $file]
  close $file
  puts $path

  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set words {}
    if {[catch {set words [lrange $command 0 end]}] ||
        [lindex $words 0] ne "if" ||
        ![regexp {^\$level (eq|ne) "?([A-Za-z0-9_]+)"?$} [lindex $words 1] -> operator name] ||
        [llength $words] ni {3 5} ||
        ([llength $words] == 5 && [lindex $words 3] ne "else")} {
      puts -nonewline $command
    } else {
      set taken [expr {($level eq $name) == ($operator eq "eq")}]
      if {$taken} {
        puts "if-taken [lindex $words 1]"
        puts [lindex $words 2]
      } elseif {[llength $words] == 5} {
        puts "else-taken [lindex $words 1]"
        puts [lindex $words 4]
      } else {
        puts "not-taken [lindex $words 1]"
      }
    }
    set command ""
  }
  puts -nonewline $command
}
