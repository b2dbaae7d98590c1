# Spread of the crossbar's rotator cone on a placed database: the cells that
# flow/hub_pull.tcl counts as the cone (every cell reached from the stage 3
# registers through logic, up to the next registers), how many of them lie
# outside the band from y = BAND_LOW to BAND_HIGH um (110 and 290 unless
# given), and the farthest of them from the band. DB names the database;
# nothing is written back. Outside the build and continuous integration.
read_db $::env(DB)
source flow/hub_pull.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set low [expr {[info exists ::env(BAND_LOW)] ? $::env(BAND_LOW) : 110.0}]
set high [expr {[info exists ::env(BAND_HIGH)] ? $::env(BAND_HIGH) : 290.0}]
set cone [crossbar_cone $block]
set outside 0
set farthest 0.0
foreach inst $cone {
  lassign [cell_centre $inst] x y
  set y [expr {$y / $dbu}]
  if {$y < $low || $y > $high} {
    incr outside
    set farthest [expr {max($farthest, $y < $low ? $low - $y : $y - $high)}]
  }
}
puts [format "crossbar cone: %d cells, %d outside y = %.1f to %.1f um, farthest %.1f um beyond the band" \
  [llength $cone] $outside $low $high $farthest]
