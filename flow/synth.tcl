yosys -import

set level $::env(LEVEL)
set out_dir build/$level
set lib_dir $out_dir/lib

# kit cells and macros as black boxes
set cell_libs [lsort [glob $lib_dir/asap7sc7p5t_*_SS_*.lib]]
foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach lib [lsort [glob -nocomplain $lib_dir/fake*.lib]] {
  read_liberty -lib $lib
}

# the partition is hardened apart, so the top sees its ports only
foreach file $::env(BLACKBOX_FILES) {
  read_verilog -lib $file
}
foreach file $::env(RTL_FILES) {
  read_verilog $file
}

hierarchy -check -top $level
synth -top $level -noabc -run :fine
opt -purge
synth -top $level -noabc -run fine:check

# ABC builds each of the crossbar's 2:1 selects from two cells. They are
# mapped to one AO22 each instead, and the select's complement is shared, so
# a rotation level takes one inverter.
if {$level eq "ldpc_top"} {
  techmap -map flow/select_map.v ldpc_crossbar
  opt_merge ldpc_crossbar
}

# Flops take the names of the registers they hold, so that reports and
# equivalence points read like the RTL.
splitnets
yosys rename -wire t:*DFF*

set flop_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib] 0]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set abc_options {}
foreach lib $cell_libs {
  lappend abc_options -liberty $lib
}
foreach cell $dont_use {
  lappend abc_options -dont_use $cell
}
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set area_libs {}
foreach lib [concat $cell_libs [glob -nocomplain $lib_dir/fake*.lib]] {
  lappend area_libs -liberty $lib
}

# DFFHQx4 has no scan twin, so flops map to DFFHQNx* and are swapped for
# scan flops later. Logic is mapped for delay at the core period.
proc map_cells {} {
  global flop_lib abc_options constraints
  dfflibmap -liberty $flop_lib -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use ASYNC*
  opt
  abc -D 1000 -constr $constraints {*}$abc_options
  opt_clean -purge
  setundef -zero
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  insbuf -buf BUFx2_ASAP7_75t_L A Y
  opt_clean -purge
  check -assert
}
design -save generic

# cells per unit, mapped with the hierarchy kept
map_cells
tee -o $out_dir/synth_units.rpt stat {*}$area_libs

# The netlist itself is mapped flat, so that constants and logic shared
# across unit boundaries are optimized away.
design -load generic
flatten
opt -purge
map_cells
tee -o $out_dir/synth_cells.rpt stat {*}$area_libs

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
