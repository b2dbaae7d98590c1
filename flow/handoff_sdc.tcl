# One mode a session. The mode's constraints are read on the routed level and
# written out again, so that the port budgets stand resolved against its
# clock tree and the hand-off file needs nothing but the netlist.
set level $::env(LEVEL)
set mode $::env(MODE)
read_db build/$level/final.odb

suppress_message STA 1212
foreach lib [lsort [glob build/$level/lib/*.lib]] {
  read_liberty $lib
}
if {$level eq "ldpc_top"} {
  read_liberty build/ldpc_partition/views/ldpc_partition_slow.lib
}
read_spef build/$level/views/$level.spef

set ::clock_tree_built 1
read_sdc flow/sdc/${level}_$mode.sdc
file mkdir build/$level/handoff_sdc
write_sdc -no_timestamp build/$level/handoff_sdc/${level}_$mode.sdc
