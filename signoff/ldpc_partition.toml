include = "signoff/ldpc_partition.limits.toml"
design = "designs/ldpc_partition.json"
patience = 4

[files]
synth = "build/ldpc_partition/synth.v"
odb = "build/ldpc_partition/final.odb"
gds = "build/ldpc_partition/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ldpc_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ldpc_partition_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# the top's memories, which the bench needs around the partition
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# The top ties part_index to a constant in each copy, so it never switches;
# the SDC bounds its paths to one period from the pin and checks no hold.
[[crossing]]
scheme = "static"
from = ["part_index"]
reason = "tied to a constant per copy at the top; it never switches"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement by the project's own script; the RTL declares the ports only"

# port budgets of the partition, derived in the integration notes so that they
# hold in all four placements; every input is registered on entry and every
# output comes from a flop
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the data inputs keep 600 ps outside; the reset has 400 ps, since it also
# enables clock gates inside
[[timing.port]]
name = ["xin_*", "seq_*", "smp_*", "nbr_in_*", "cfg_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["xin_*", "seq_*", "smp_*", "nbr_in_*", "cfg_*", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
