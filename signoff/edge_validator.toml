include = ["signoff/edge_validator.limits.toml", "signoff/edge_validator_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/edge_validator/1_synth.v"
odb = "build/edge_validator/6_final.odb"
gds = "build/edge_validator/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/edge_validator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edge_validator_shift.sdc"]

# PORT BUDGETS
# The phase input comes from the clock controller beside the block, with the edge port's budget.
[[timing.port]]
name = "cfg_phase"
modes = ["func"]
input_ns = [0.0, 0.40]

# Scan ports carry no data in functional mode; half a period keeps the chain ends timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "lane"
lef = "build/lane/lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "build/lane/lane_slow.lib", fast = "build/lane/lane_fast.lib", typical = "build/lane/lane_typical.lib" }

# PORTS WITHOUT LOGIC
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
  "s_edge_tdata[246]", "s_edge_tdata[247]", "s_edge_tdata[248]", "s_edge_tdata[249]", "s_edge_tdata[250]",
  "s_edge_tdata[251]", "s_edge_tdata[252]", "s_edge_tdata[253]", "s_edge_tdata[254]", "s_edge_tdata[255]"]
reason = "every register is a whole 32-bit word, so the byte address bits select nothing, and descriptor bits 255:246 are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every AXI4-Lite response is OKAY, unused addresses included"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by placement after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously at the pins and reach the logic only through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en is 0, so a lane's scan inputs reach only the deselected SI pins of its first chain flops; the setup checks on them are false for that reason and the hold checks stay"

# POWER
# As in the lane: the workload's steady span at the typical corner. Each lane counts with the power of a lane run that
# read the lane's GDS. Without such a run (one with --only power, say) the lanes count nothing, and only a note says so.
[power]
workload = "test=workload"
from_ns = "cycles_per_pose_start_ns"
to_ns = "cycles_per_pose_end_ns"
corner = "TT"

# Each lane counts with the specification's full load, derived in the implementation plan, section Power: 13.0 mW of
# cells and 18.7 mW of memories, with every grid memory read each cycle at 1.0 mW and the others at 0.5 mW by their
# enable duty. A lane's own run takes one lookup a cycle and counts each memory view's clock energy and leakage on
# top of the locked figure, 91.3 mW of its 103.4 mW, which is neither the specification's load nor its memory power.
macro_mw.lane = 31.7

# COVERAGE
[[coverage.exclude]]
module = "config_registers"
text = ["default: write_state <= WRITE_COLLECT;"]
reason = "write_state holds five codes in three bits, reset loads WRITE_COLLECT and every arm assigns a named code, so no input reaches codes 5 to 7"

# GENERATED SOURCES
# The bump list is written from the power grid by scripts/bumps.tcl and must match the committed copy.
[[rebuilt]]
committed = "signoff/edge_validator_bumps.toml"
built = "build/edge_validator/bumps.toml"
