include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/1_synth.v"
odb = "build/lane/6_final.odb"
gds = "build/lane/6_final.gds"

# ECO
# The final layout is the routed database after the ECO stage, which may change sizes, buffers, delay cells and
# placement only. The start is the routed database as the ECO stage reads it, with the final stage's net names.
[frozen]
start = "build/lane/6_3_eco_start.odb"
keep = ["logic", "pins", "outline", "pin_order"]
reason = "the ECO stage repairs hold, slew and clock pin slew and clears the grid memories' stacking markers on the routed lane; the logic, the pins, their order and the outline stay as routed"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# PORT BUDGETS
# Every lane port meets a register of the top across the strip; the top keeps half of each period (see the plan).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The bench holds the top around the lane, so the top's memories need their models here.
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# PORTS
# test_mode selects the reset synchronizers' bypass at the top; the lane has no synchronizer or clock mux, so the
# port is unread, and it stays so that every partition of the block has the same test ports.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer or clock mux for test_mode to select"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by placement after synthesis"

# POWER
# Full load is the workload's steady span, between the first and last results that its throughput is measured on.
# The whole run would also count the configuration and grid loads ahead of it, at a fraction of that activity.
# The memories have a typical view only and the specification's memory figures name no corner, so power is taken at
# the typical corner, as in the project's own figures.
[power]
workload = "test=workload"
from_ns = "cycles_per_pose_start_ns"
to_ns = "cycles_per_pose_end_ns"
corner = "TT"
