# Static drop of a routed partition on its own grid (HALO=none) or after its
# grid is built again with another halo around the SRAMs (HALO as four
# values, left bottom right top), with OpenROAD's own analysis at TT, an
# input activity of 0.2 and the M6 pins as sources. DB names the database
# and TAG the voltage files in /tmp; nothing is written back.
read_db $::env(DB)
foreach lib [glob build/ldpc_partition/lib_typical/*.lib] {
  read_liberty $lib
}
read_sdc flow/sdc/ldpc_partition_func.sdc
set_propagated_clock [all_clocks]
read_spef build/ldpc_partition/views/ldpc_partition_typical.spef
set_power_activity -input -activity 0.2

# the grid of flow/pdn.tcl, with the SRAM halo given
if {$::env(HALO) ne "none"} {
  pdngen -ripup
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  define_pdn_grid -name srams -voltage_domains CORE -macro -halo $::env(HALO) \
    -cells {fakeregfile_128x64 fakeram7_64x256 fakeram_256x128}
  add_pdn_connect -grid srams -layers {M4 M5}
  add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
  add_pdn_connect -grid srams -layers {M5 M6}
  pdngen
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file /tmp/probe_grid_$::env(TAG)_$net.csv
}
