# MAUVE-RMW sign-off configuration
include = "signoff/mauve_rmw.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/mauve_rmw.v"
def = "build/flow/final/mauve_rmw.def"
gds = "build/flow/final/mauve_rmw.gds"

[[mode]]
name = "func"
sdc = ["constraints/mauve_rmw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mauve_rmw_shift.sdc"]

# The kit's SRAMs, with the project's own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# Scan is swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched by place"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "outside pin, synchronized by the BIST controller"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.busy_q", "u_bist.done_q", "u_bist.fail_q", "u_control.config_valid", "u_control.ready_q", "u_control.u_config_handshake.acknowledge", "u_control.u_config_handshake.request", "u_control.u_fill_control.acknowledge", "u_control.u_fill_control.request", "u_control.u_fill_control.tag_valid_q", "u_control.u_mirror_handshake.acknowledge", "u_control.u_mirror_handshake.request"]
reason = "status levels and the request and acknowledge of the three handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_control.core_active"]
reason = "core-out-of-reset level, synchronized into hclk, where it marks core-side registers unavailable"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_mirror_handshake.hold"]
to = ["u_control.u_mirror_handshake.target_q"]
reason = "counter and status snapshot held stable from request to acknowledge; the target loads on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_handshake.hold"]
to = ["u_control.u_config_handshake.target_q"]
reason = "configuration held stable from request to acknowledge; the target loads on the synchronized request"

# Registers are 32-bit words at word addresses, so the byte address bits and the transfer size are not used
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "every register is a 32-bit word at a word address; htrans[0] only tells SEQ from NONSEQ, which the slave treats alike"

# Budgets of the ports that the specification leaves open

# The core reset is synchronous and comes from a register on clk, so it gets the west input budget
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The fabric reset is AHB-Lite's HRESETn on hclk, so it gets the AHB-Lite budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# West status outputs are sampled by the tag pipeline like the east write, so they get the east output budget
[[timing.port]]
name = "rmw_*"
modes = ["func"]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# BIST results are core-clock levels and get the east output budget
[[timing.port]]
name = "bist_done"
modes = ["func"]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bist_fail"
modes = ["func"]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# bist_start is asynchronous: a set_max_delay bounds its wire to the synchronizer, so only its driver is given
[[timing.port]]
name = "bist_start"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Scan ports carry no data in func. They get a short budget there, since a chain end can lie across the die
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# In shift every other port keeps its functional budget, which this bounds from below
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0


# Feed points of the chip grid: bumps on a 40 um array for each rail, on its M9 straps
[power]
sources.VDD = [
  ["M9", 17.16, 21.6], ["M9", 57.16, 21.6], ["M9", 97.16, 21.6], ["M9", 137.16, 21.6], ["M9", 177.16, 21.6], ["M9", 217.16, 21.6], ["M9", 257.16, 21.6], ["M9", 297.16, 21.6],
  ["M9", 17.16, 61.6], ["M9", 57.16, 61.6], ["M9", 97.16, 61.6], ["M9", 137.16, 61.6], ["M9", 177.16, 61.6], ["M9", 217.16, 61.6], ["M9", 257.16, 61.6], ["M9", 297.16, 61.6],
  ["M9", 17.16, 101.6], ["M9", 57.16, 101.6], ["M9", 97.16, 101.6], ["M9", 137.16, 101.6], ["M9", 177.16, 101.6], ["M9", 217.16, 101.6], ["M9", 257.16, 101.6], ["M9", 297.16, 101.6],
  ["M9", 17.16, 141.6], ["M9", 57.16, 141.6], ["M9", 97.16, 141.6], ["M9", 137.16, 141.6], ["M9", 177.16, 141.6], ["M9", 217.16, 141.6], ["M9", 257.16, 141.6], ["M9", 297.16, 141.6],
  ["M9", 17.16, 181.6], ["M9", 57.16, 181.6], ["M9", 97.16, 181.6], ["M9", 137.16, 181.6], ["M9", 177.16, 181.6], ["M9", 217.16, 181.6], ["M9", 257.16, 181.6], ["M9", 297.16, 181.6],
  ["M9", 17.16, 221.6], ["M9", 57.16, 221.6], ["M9", 97.16, 221.6], ["M9", 137.16, 221.6], ["M9", 177.16, 221.6], ["M9", 217.16, 221.6], ["M9", 257.16, 221.6], ["M9", 297.16, 221.6],
]
sources.VSS = [
  ["M9", 27.16, 21.6], ["M9", 67.16, 21.6], ["M9", 107.16, 21.6], ["M9", 147.16, 21.6], ["M9", 187.16, 21.6], ["M9", 227.16, 21.6], ["M9", 267.16, 21.6], ["M9", 307.16, 21.6],
  ["M9", 27.16, 61.6], ["M9", 67.16, 61.6], ["M9", 107.16, 61.6], ["M9", 147.16, 61.6], ["M9", 187.16, 61.6], ["M9", 227.16, 61.6], ["M9", 267.16, 61.6], ["M9", 307.16, 61.6],
  ["M9", 27.16, 101.6], ["M9", 67.16, 101.6], ["M9", 107.16, 101.6], ["M9", 147.16, 101.6], ["M9", 187.16, 101.6], ["M9", 227.16, 101.6], ["M9", 267.16, 101.6], ["M9", 307.16, 101.6],
  ["M9", 27.16, 141.6], ["M9", 67.16, 141.6], ["M9", 107.16, 141.6], ["M9", 147.16, 141.6], ["M9", 187.16, 141.6], ["M9", 227.16, 141.6], ["M9", 267.16, 141.6], ["M9", 307.16, 141.6],
  ["M9", 27.16, 181.6], ["M9", 67.16, 181.6], ["M9", 107.16, 181.6], ["M9", 147.16, 181.6], ["M9", 187.16, 181.6], ["M9", 227.16, 181.6], ["M9", 267.16, 181.6], ["M9", 307.16, 181.6],
  ["M9", 27.16, 221.6], ["M9", 67.16, 221.6], ["M9", 107.16, 221.6], ["M9", 147.16, 221.6], ["M9", 187.16, 221.6], ["M9", 227.16, 221.6], ["M9", 267.16, 221.6], ["M9", 307.16, 221.6],
]
