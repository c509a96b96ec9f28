include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/1_synth.v"
odb = "build/lane/6_final.odb"
gds = "build/lane/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by placement after synthesis"

# POWER
[power]
workload = "test=workload"
