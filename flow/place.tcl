set level $::env(LEVEL)
read_db build/$level/gpl.odb
source flow/kit.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc $::env(SDC)

# The flow leaves the scan enable free, so that repair buffers its tree and
# shift paths are seen. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_enable]
set_input_delay {*}[at_mean_arrival core_clk] 600 [get_ports scan_enable]

# cells that the repair may add
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# one tie cell beside each load
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# the ties and buffers added here get their supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db build/$level/placed.odb

# timing at SS, placement parasitics
set report build/$level/place_timing.rpt
check_setup -verbose > $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_design_area >> $report
puts [exec head -4 $report]
