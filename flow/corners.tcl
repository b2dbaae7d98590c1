# the kit's Liberty has timing groups on output pins, which STA reports on every read
suppress_message STA 1212

# From the clock tree on, setup is repaired at the slow corner and hold at
# the fast one, so both are loaded. Views for the top are still written one
# corner a session (flow/views.tcl).
define_corners slow fast
foreach {corner lib_dir} {slow lib fast lib_fast} {
  foreach lib [lsort [glob build/$::env(LEVEL)/$lib_dir/*.lib]] {
    read_liberty -corner $corner $lib
  }
  if {$::env(LEVEL) eq "ldpc_top"} {
    read_liberty -corner $corner build/ldpc_partition/views/ldpc_partition_$corner.lib
  }
}

# The scan enable's flow budget of 0 ps counts from core_clk's mean arrival.
# The ring's flops take the enable too, under the SDC's bound of one core
# period between the clocks, which ignores clock latency but not the input
# delay, so those paths would read the core's tree depth as data delay.
# They are timed in the shift mode, at the ring's 10 ns; the flow's repair
# leaves them out.
proc scan_enable_flow_constraints {} {
  if {[llength [get_clocks -quiet ring_clk]]} {
    set_false_path -setup -from [get_ports scan_enable] -to [get_clocks ring_clk]
  }
}
