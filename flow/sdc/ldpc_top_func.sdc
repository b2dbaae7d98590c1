# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The kit's SRAMs have a typical view only, so their delays carry 10%.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# The partition's timing views hold one table an arc, which serves its
# earliest and its latest delays alike. On run T13 with P13's views, hold at
# SS on the 1,618 endpoints behind the partitions' outputs read 9.8 to
# 28.6 ps (mean 16.1 ps) better on the views than in flat timing, while
# setup agreed within 16 ps. Where the views are read, their early delays
# carry 10% rather than 5%, which put each of those endpoints 1.2 to 26.6 ps
# below its flat hold slack. Flat timing links the partition's netlist,
# which has no such view.
set partition_views [get_lib_cells -quiet */ldpc_partition]
if {[llength $partition_views]} {
  set_timing_derate -early -cell_delay 0.90 $partition_views
}

# scan held off
# Scan shift is timed in its own mode, so the functional mode holds the enable low.
set_case_analysis 0 [get_ports scan_enable]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# receiver samples, west
set_input_delay {*}$core -max 450 [get_ports rx_*]
set_input_delay {*}$core -min 0 [get_ports rx_*]

# payload link, east
set_input_delay {*}$core -max 400 [get_ports pay_ready]
set_input_delay {*}$core -min 0 [get_ports pay_ready]
set payload_outputs [get_ports {pay_valid pay_data* pay_first pay_last pay_status*}]
set_output_delay {*}$core -max 400 $payload_outputs
set_output_delay {*}$core -min 0 $payload_outputs

# register ring, north
set_input_delay {*}$ring -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan chains, south
set core_scan_inputs [get_ports {scan_in* scan_part_in*}]
set core_scan_outputs [get_ports {scan_out* scan_part_out*}]
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 400 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# The scan enable is held low in this mode, so the scan inputs reach only
# the flops' SI pins and the scan outputs are read by no functional logic.
# Their setup is timed in the shift mode at 10 ns; hold stays checked here.
# tests/scan/func_false_path.tcl proves the structure on each level's
# database: every load of a scan input is an SI pin whose SE follows
# scan_enable, or a partition's scan input, and every scan output is driven
# by a scan flop or a partition's scan output only.
set_false_path -setup -from $core_scan_inputs
set_false_path -setup -to $core_scan_outputs

set_input_delay {*}$ring -max 4500 [get_ports scan_ring_in]
set_input_delay {*}$ring -min 0 [get_ports scan_ring_in]
set_output_delay {*}$ring -max 4500 [get_ports scan_ring_out]
set_output_delay {*}$ring -min 0 [get_ports scan_ring_out]

# resets
# Both resets enter a two-flop synchronizer of their own domain. Each is
# clocked at 0 ps by that domain only so that every input has a clock. A
# bound of 1 ns, the core period, replaces the clock's requirement, and there
# is no hold check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ring to core crossing
# Request fields are held in ring registers while req is high, and read data
# in core registers while ack is high, and each side reads them only after a
# two-flop synchronizer has passed the handshake. Every path between the two
# clocks is therefore bounded to 1 ns, the core period, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
