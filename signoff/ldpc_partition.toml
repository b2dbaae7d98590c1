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

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement by the project's own script; the RTL declares the ports only"
