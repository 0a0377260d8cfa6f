# Curlew-PIMC sign-off configuration

include = "signoff/curlew_pimc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/curlew_pimc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/curlew_pimc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The kit's register-file model has other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by placement after synthesis"

# The phase output was added after the limits were set; it takes the
# budget of the other clk_core ports
[[timing.port]]
name = ["clk_phase*"]
modes = ["func"]
output_ns = [0.0, 0.47]
