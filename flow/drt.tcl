set level $::env(LEVEL)
read_db build/$level/grt.odb
source flow/corners.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {![grt::have_routes]} {
  utl::error FLW 20 "build/$level/grt.odb has no global routes"
}

# detailed routing
# Twenty passes bound the run (DRT_PASSES for a shorter trial); markers
# left after them are counted by the sign-off routing check.
set top_layer [dict get {ldpc_partition M6 ldpc_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set passes 20
if {[info exists ::env(DRT_PASSES)]} {
  set passes $::env(DRT_PASSES)
}
detailed_route \
  -output_drc build/$level/drt_violations.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $passes \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless
# the kit gains them.
check_antennas -report_file build/$level/antennas.rpt

write_db build/$level/routed.odb
# Timing repair on the routed wires, fill and the final database follow in
# flow/eco.tcl.
