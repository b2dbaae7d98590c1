include = "signoff/ldpc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ldpc_top/synth.v"
odb = "build/ldpc_top/final.odb"
gds = "build/ldpc_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ldpc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ldpc_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "ldpc_partition"
lef = "build/ldpc_partition/views/ldpc_partition.lef"
gds = "build/ldpc_partition/final.gds"
lib = { slow = "build/ldpc_partition/views/ldpc_partition_slow.lib", typical = "build/ldpc_partition/views/ldpc_partition_typical.lib", fast = "build/ldpc_partition/views/ldpc_partition_fast.lib" }

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out", "scan_part_in*", "scan_part_out*"]
stage = "layout"
reason = "scan chains are stitched after placement by the project's own script; the RTL declares the ports only"

# drivers and loads of the chip around the block, and budgets of the ports
# that the specification leaves to the project
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
