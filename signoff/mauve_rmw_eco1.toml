# MAUVE-RMW revision 2: the counter-clear ECO of route-7
include = "signoff/mauve_rmw.limits.toml"
design = "$eco/design.json"

# The ECO's folder and the frozen layout that it starts from
[vars]
eco = "build/eco1"
frozen = "build/flow"

# The resynthesized patched RTL, against which equiv proves the ECO netlist
[files]
synth = "$eco/synth/mauve_rmw.v"
def = "$eco/final/mauve_rmw.def"
gds = "$eco/final/mauve_rmw.gds"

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
scheme = "synchroniser"
from = ["u_control.u_clear_control.request", "u_control.u_clear_control.acknowledge"]
reason = "request and acknowledge of the counter clear, each into a two-flop synchronizer"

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


# Feed points of the chip grid: bump sites on a 40 um grid with the rails in a checkerboard, each pad
# 16 um square and centred between a VDD and a VSS strap, feeding its own rail's M9 strap along its length
[power]
# Begin bump feed points, written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 17.160, 11.475], ["M9", 17.160, 13.075], ["M9", 17.160, 14.675], ["M9", 17.160, 16.275], ["M9", 17.160, 17.875], ["M9", 17.160, 19.475],
  ["M9", 17.160, 21.075], ["M9", 17.160, 22.675], ["M9", 17.160, 24.275], ["M9", 17.160, 25.875], ["M9", 17.160, 27.475], ["M9", 97.160, 11.475],
  ["M9", 97.160, 13.075], ["M9", 97.160, 14.675], ["M9", 97.160, 16.275], ["M9", 97.160, 17.875], ["M9", 97.160, 19.475], ["M9", 97.160, 21.075],
  ["M9", 97.160, 22.675], ["M9", 97.160, 24.275], ["M9", 97.160, 25.875], ["M9", 97.160, 27.475], ["M9", 177.160, 11.475], ["M9", 177.160, 13.075],
  ["M9", 177.160, 14.675], ["M9", 177.160, 16.275], ["M9", 177.160, 17.875], ["M9", 177.160, 19.475], ["M9", 177.160, 21.075], ["M9", 177.160, 22.675],
  ["M9", 177.160, 24.275], ["M9", 177.160, 25.875], ["M9", 177.160, 27.475], ["M9", 257.160, 11.475], ["M9", 257.160, 13.075], ["M9", 257.160, 14.675],
  ["M9", 257.160, 16.275], ["M9", 257.160, 17.875], ["M9", 257.160, 19.475], ["M9", 257.160, 21.075], ["M9", 257.160, 22.675], ["M9", 257.160, 24.275],
  ["M9", 257.160, 25.875], ["M9", 257.160, 27.475], ["M9", 57.160, 51.475], ["M9", 57.160, 53.075], ["M9", 57.160, 54.675], ["M9", 57.160, 56.275],
  ["M9", 57.160, 57.875], ["M9", 57.160, 59.475], ["M9", 57.160, 61.075], ["M9", 57.160, 62.675], ["M9", 57.160, 64.275], ["M9", 57.160, 65.875],
  ["M9", 57.160, 67.475], ["M9", 137.160, 51.475], ["M9", 137.160, 53.075], ["M9", 137.160, 54.675], ["M9", 137.160, 56.275], ["M9", 137.160, 57.875],
  ["M9", 137.160, 59.475], ["M9", 137.160, 61.075], ["M9", 137.160, 62.675], ["M9", 137.160, 64.275], ["M9", 137.160, 65.875], ["M9", 137.160, 67.475],
  ["M9", 217.160, 51.475], ["M9", 217.160, 53.075], ["M9", 217.160, 54.675], ["M9", 217.160, 56.275], ["M9", 217.160, 57.875], ["M9", 217.160, 59.475],
  ["M9", 217.160, 61.075], ["M9", 217.160, 62.675], ["M9", 217.160, 64.275], ["M9", 217.160, 65.875], ["M9", 217.160, 67.475], ["M9", 297.160, 51.475],
  ["M9", 297.160, 53.075], ["M9", 297.160, 54.675], ["M9", 297.160, 56.275], ["M9", 297.160, 57.875], ["M9", 297.160, 59.475], ["M9", 297.160, 61.075],
  ["M9", 297.160, 62.675], ["M9", 297.160, 64.275], ["M9", 297.160, 65.875], ["M9", 297.160, 67.475], ["M9", 17.160, 91.475], ["M9", 17.160, 93.075],
  ["M9", 17.160, 94.675], ["M9", 17.160, 96.275], ["M9", 17.160, 97.875], ["M9", 17.160, 99.475], ["M9", 17.160, 101.075], ["M9", 17.160, 102.675],
  ["M9", 17.160, 104.275], ["M9", 17.160, 105.875], ["M9", 17.160, 107.475], ["M9", 97.160, 91.475], ["M9", 97.160, 93.075], ["M9", 97.160, 94.675],
  ["M9", 97.160, 96.275], ["M9", 97.160, 97.875], ["M9", 97.160, 99.475], ["M9", 97.160, 101.075], ["M9", 97.160, 102.675], ["M9", 97.160, 104.275],
  ["M9", 97.160, 105.875], ["M9", 97.160, 107.475], ["M9", 177.160, 91.475], ["M9", 177.160, 93.075], ["M9", 177.160, 94.675], ["M9", 177.160, 96.275],
  ["M9", 177.160, 97.875], ["M9", 177.160, 99.475], ["M9", 177.160, 101.075], ["M9", 177.160, 102.675], ["M9", 177.160, 104.275], ["M9", 177.160, 105.875],
  ["M9", 177.160, 107.475], ["M9", 257.160, 91.475], ["M9", 257.160, 93.075], ["M9", 257.160, 94.675], ["M9", 257.160, 96.275], ["M9", 257.160, 97.875],
  ["M9", 257.160, 99.475], ["M9", 257.160, 101.075], ["M9", 257.160, 102.675], ["M9", 257.160, 104.275], ["M9", 257.160, 105.875], ["M9", 257.160, 107.475],
  ["M9", 57.160, 131.475], ["M9", 57.160, 133.075], ["M9", 57.160, 134.675], ["M9", 57.160, 136.275], ["M9", 57.160, 137.875], ["M9", 57.160, 139.475],
  ["M9", 57.160, 141.075], ["M9", 57.160, 142.675], ["M9", 57.160, 144.275], ["M9", 57.160, 145.875], ["M9", 57.160, 147.475], ["M9", 137.160, 131.475],
  ["M9", 137.160, 133.075], ["M9", 137.160, 134.675], ["M9", 137.160, 136.275], ["M9", 137.160, 137.875], ["M9", 137.160, 139.475], ["M9", 137.160, 141.075],
  ["M9", 137.160, 142.675], ["M9", 137.160, 144.275], ["M9", 137.160, 145.875], ["M9", 137.160, 147.475], ["M9", 217.160, 131.475], ["M9", 217.160, 133.075],
  ["M9", 217.160, 134.675], ["M9", 217.160, 136.275], ["M9", 217.160, 137.875], ["M9", 217.160, 139.475], ["M9", 217.160, 141.075], ["M9", 217.160, 142.675],
  ["M9", 217.160, 144.275], ["M9", 217.160, 145.875], ["M9", 217.160, 147.475], ["M9", 297.160, 131.475], ["M9", 297.160, 133.075], ["M9", 297.160, 134.675],
  ["M9", 297.160, 136.275], ["M9", 297.160, 137.875], ["M9", 297.160, 139.475], ["M9", 297.160, 141.075], ["M9", 297.160, 142.675], ["M9", 297.160, 144.275],
  ["M9", 297.160, 145.875], ["M9", 297.160, 147.475], ["M9", 17.160, 171.475], ["M9", 17.160, 173.075], ["M9", 17.160, 174.675], ["M9", 17.160, 176.275],
  ["M9", 17.160, 177.875], ["M9", 17.160, 179.475], ["M9", 17.160, 181.075], ["M9", 17.160, 182.675], ["M9", 17.160, 184.275], ["M9", 17.160, 185.875],
  ["M9", 17.160, 187.475], ["M9", 97.160, 171.475], ["M9", 97.160, 173.075], ["M9", 97.160, 174.675], ["M9", 97.160, 176.275], ["M9", 97.160, 177.875],
  ["M9", 97.160, 179.475], ["M9", 97.160, 181.075], ["M9", 97.160, 182.675], ["M9", 97.160, 184.275], ["M9", 97.160, 185.875], ["M9", 97.160, 187.475],
  ["M9", 177.160, 171.475], ["M9", 177.160, 173.075], ["M9", 177.160, 174.675], ["M9", 177.160, 176.275], ["M9", 177.160, 177.875], ["M9", 177.160, 179.475],
  ["M9", 177.160, 181.075], ["M9", 177.160, 182.675], ["M9", 177.160, 184.275], ["M9", 177.160, 185.875], ["M9", 177.160, 187.475], ["M9", 257.160, 171.475],
  ["M9", 257.160, 173.075], ["M9", 257.160, 174.675], ["M9", 257.160, 176.275], ["M9", 257.160, 177.875], ["M9", 257.160, 179.475], ["M9", 257.160, 181.075],
  ["M9", 257.160, 182.675], ["M9", 257.160, 184.275], ["M9", 257.160, 185.875], ["M9", 257.160, 187.475], ["M9", 57.160, 211.475], ["M9", 57.160, 213.075],
  ["M9", 57.160, 214.675], ["M9", 57.160, 216.275], ["M9", 57.160, 217.875], ["M9", 57.160, 219.475], ["M9", 57.160, 221.075], ["M9", 57.160, 222.675],
  ["M9", 57.160, 224.275], ["M9", 57.160, 225.875], ["M9", 57.160, 227.475], ["M9", 137.160, 211.475], ["M9", 137.160, 213.075], ["M9", 137.160, 214.675],
  ["M9", 137.160, 216.275], ["M9", 137.160, 217.875], ["M9", 137.160, 219.475], ["M9", 137.160, 221.075], ["M9", 137.160, 222.675], ["M9", 137.160, 224.275],
  ["M9", 137.160, 225.875], ["M9", 137.160, 227.475], ["M9", 217.160, 211.475], ["M9", 217.160, 213.075], ["M9", 217.160, 214.675], ["M9", 217.160, 216.275],
  ["M9", 217.160, 217.875], ["M9", 217.160, 219.475], ["M9", 217.160, 221.075], ["M9", 217.160, 222.675], ["M9", 217.160, 224.275], ["M9", 217.160, 225.875],
  ["M9", 217.160, 227.475], ["M9", 297.160, 211.475], ["M9", 297.160, 213.075], ["M9", 297.160, 214.675], ["M9", 297.160, 216.275], ["M9", 297.160, 217.875],
  ["M9", 297.160, 219.475], ["M9", 297.160, 221.075], ["M9", 297.160, 222.675], ["M9", 297.160, 224.275], ["M9", 297.160, 225.875], ["M9", 297.160, 227.475],
]
sources.VSS = [
  ["M9", 67.160, 11.475], ["M9", 67.160, 13.075], ["M9", 67.160, 14.675], ["M9", 67.160, 16.275], ["M9", 67.160, 17.875], ["M9", 67.160, 19.475],
  ["M9", 67.160, 21.075], ["M9", 67.160, 22.675], ["M9", 67.160, 24.275], ["M9", 67.160, 25.875], ["M9", 67.160, 27.475], ["M9", 147.160, 11.475],
  ["M9", 147.160, 13.075], ["M9", 147.160, 14.675], ["M9", 147.160, 16.275], ["M9", 147.160, 17.875], ["M9", 147.160, 19.475], ["M9", 147.160, 21.075],
  ["M9", 147.160, 22.675], ["M9", 147.160, 24.275], ["M9", 147.160, 25.875], ["M9", 147.160, 27.475], ["M9", 227.160, 11.475], ["M9", 227.160, 13.075],
  ["M9", 227.160, 14.675], ["M9", 227.160, 16.275], ["M9", 227.160, 17.875], ["M9", 227.160, 19.475], ["M9", 227.160, 21.075], ["M9", 227.160, 22.675],
  ["M9", 227.160, 24.275], ["M9", 227.160, 25.875], ["M9", 227.160, 27.475], ["M9", 307.160, 11.475], ["M9", 307.160, 13.075], ["M9", 307.160, 14.675],
  ["M9", 307.160, 16.275], ["M9", 307.160, 17.875], ["M9", 307.160, 19.475], ["M9", 307.160, 21.075], ["M9", 307.160, 22.675], ["M9", 307.160, 24.275],
  ["M9", 307.160, 25.875], ["M9", 307.160, 27.475], ["M9", 27.160, 51.475], ["M9", 27.160, 53.075], ["M9", 27.160, 54.675], ["M9", 27.160, 56.275],
  ["M9", 27.160, 57.875], ["M9", 27.160, 59.475], ["M9", 27.160, 61.075], ["M9", 27.160, 62.675], ["M9", 27.160, 64.275], ["M9", 27.160, 65.875],
  ["M9", 27.160, 67.475], ["M9", 107.160, 51.475], ["M9", 107.160, 53.075], ["M9", 107.160, 54.675], ["M9", 107.160, 56.275], ["M9", 107.160, 57.875],
  ["M9", 107.160, 59.475], ["M9", 107.160, 61.075], ["M9", 107.160, 62.675], ["M9", 107.160, 64.275], ["M9", 107.160, 65.875], ["M9", 107.160, 67.475],
  ["M9", 187.160, 51.475], ["M9", 187.160, 53.075], ["M9", 187.160, 54.675], ["M9", 187.160, 56.275], ["M9", 187.160, 57.875], ["M9", 187.160, 59.475],
  ["M9", 187.160, 61.075], ["M9", 187.160, 62.675], ["M9", 187.160, 64.275], ["M9", 187.160, 65.875], ["M9", 187.160, 67.475], ["M9", 267.160, 51.475],
  ["M9", 267.160, 53.075], ["M9", 267.160, 54.675], ["M9", 267.160, 56.275], ["M9", 267.160, 57.875], ["M9", 267.160, 59.475], ["M9", 267.160, 61.075],
  ["M9", 267.160, 62.675], ["M9", 267.160, 64.275], ["M9", 267.160, 65.875], ["M9", 267.160, 67.475], ["M9", 67.160, 91.475], ["M9", 67.160, 93.075],
  ["M9", 67.160, 94.675], ["M9", 67.160, 96.275], ["M9", 67.160, 97.875], ["M9", 67.160, 99.475], ["M9", 67.160, 101.075], ["M9", 67.160, 102.675],
  ["M9", 67.160, 104.275], ["M9", 67.160, 105.875], ["M9", 67.160, 107.475], ["M9", 147.160, 91.475], ["M9", 147.160, 93.075], ["M9", 147.160, 94.675],
  ["M9", 147.160, 96.275], ["M9", 147.160, 97.875], ["M9", 147.160, 99.475], ["M9", 147.160, 101.075], ["M9", 147.160, 102.675], ["M9", 147.160, 104.275],
  ["M9", 147.160, 105.875], ["M9", 147.160, 107.475], ["M9", 227.160, 91.475], ["M9", 227.160, 93.075], ["M9", 227.160, 94.675], ["M9", 227.160, 96.275],
  ["M9", 227.160, 97.875], ["M9", 227.160, 99.475], ["M9", 227.160, 101.075], ["M9", 227.160, 102.675], ["M9", 227.160, 104.275], ["M9", 227.160, 105.875],
  ["M9", 227.160, 107.475], ["M9", 307.160, 91.475], ["M9", 307.160, 93.075], ["M9", 307.160, 94.675], ["M9", 307.160, 96.275], ["M9", 307.160, 97.875],
  ["M9", 307.160, 99.475], ["M9", 307.160, 101.075], ["M9", 307.160, 102.675], ["M9", 307.160, 104.275], ["M9", 307.160, 105.875], ["M9", 307.160, 107.475],
  ["M9", 27.160, 131.475], ["M9", 27.160, 133.075], ["M9", 27.160, 134.675], ["M9", 27.160, 136.275], ["M9", 27.160, 137.875], ["M9", 27.160, 139.475],
  ["M9", 27.160, 141.075], ["M9", 27.160, 142.675], ["M9", 27.160, 144.275], ["M9", 27.160, 145.875], ["M9", 27.160, 147.475], ["M9", 107.160, 131.475],
  ["M9", 107.160, 133.075], ["M9", 107.160, 134.675], ["M9", 107.160, 136.275], ["M9", 107.160, 137.875], ["M9", 107.160, 139.475], ["M9", 107.160, 141.075],
  ["M9", 107.160, 142.675], ["M9", 107.160, 144.275], ["M9", 107.160, 145.875], ["M9", 107.160, 147.475], ["M9", 187.160, 131.475], ["M9", 187.160, 133.075],
  ["M9", 187.160, 134.675], ["M9", 187.160, 136.275], ["M9", 187.160, 137.875], ["M9", 187.160, 139.475], ["M9", 187.160, 141.075], ["M9", 187.160, 142.675],
  ["M9", 187.160, 144.275], ["M9", 187.160, 145.875], ["M9", 187.160, 147.475], ["M9", 267.160, 131.475], ["M9", 267.160, 133.075], ["M9", 267.160, 134.675],
  ["M9", 267.160, 136.275], ["M9", 267.160, 137.875], ["M9", 267.160, 139.475], ["M9", 267.160, 141.075], ["M9", 267.160, 142.675], ["M9", 267.160, 144.275],
  ["M9", 267.160, 145.875], ["M9", 267.160, 147.475], ["M9", 67.160, 171.475], ["M9", 67.160, 173.075], ["M9", 67.160, 174.675], ["M9", 67.160, 176.275],
  ["M9", 67.160, 177.875], ["M9", 67.160, 179.475], ["M9", 67.160, 181.075], ["M9", 67.160, 182.675], ["M9", 67.160, 184.275], ["M9", 67.160, 185.875],
  ["M9", 67.160, 187.475], ["M9", 147.160, 171.475], ["M9", 147.160, 173.075], ["M9", 147.160, 174.675], ["M9", 147.160, 176.275], ["M9", 147.160, 177.875],
  ["M9", 147.160, 179.475], ["M9", 147.160, 181.075], ["M9", 147.160, 182.675], ["M9", 147.160, 184.275], ["M9", 147.160, 185.875], ["M9", 147.160, 187.475],
  ["M9", 227.160, 171.475], ["M9", 227.160, 173.075], ["M9", 227.160, 174.675], ["M9", 227.160, 176.275], ["M9", 227.160, 177.875], ["M9", 227.160, 179.475],
  ["M9", 227.160, 181.075], ["M9", 227.160, 182.675], ["M9", 227.160, 184.275], ["M9", 227.160, 185.875], ["M9", 227.160, 187.475], ["M9", 307.160, 171.475],
  ["M9", 307.160, 173.075], ["M9", 307.160, 174.675], ["M9", 307.160, 176.275], ["M9", 307.160, 177.875], ["M9", 307.160, 179.475], ["M9", 307.160, 181.075],
  ["M9", 307.160, 182.675], ["M9", 307.160, 184.275], ["M9", 307.160, 185.875], ["M9", 307.160, 187.475], ["M9", 27.160, 211.475], ["M9", 27.160, 213.075],
  ["M9", 27.160, 214.675], ["M9", 27.160, 216.275], ["M9", 27.160, 217.875], ["M9", 27.160, 219.475], ["M9", 27.160, 221.075], ["M9", 27.160, 222.675],
  ["M9", 27.160, 224.275], ["M9", 27.160, 225.875], ["M9", 27.160, 227.475], ["M9", 107.160, 211.475], ["M9", 107.160, 213.075], ["M9", 107.160, 214.675],
  ["M9", 107.160, 216.275], ["M9", 107.160, 217.875], ["M9", 107.160, 219.475], ["M9", 107.160, 221.075], ["M9", 107.160, 222.675], ["M9", 107.160, 224.275],
  ["M9", 107.160, 225.875], ["M9", 107.160, 227.475], ["M9", 187.160, 211.475], ["M9", 187.160, 213.075], ["M9", 187.160, 214.675], ["M9", 187.160, 216.275],
  ["M9", 187.160, 217.875], ["M9", 187.160, 219.475], ["M9", 187.160, 221.075], ["M9", 187.160, 222.675], ["M9", 187.160, 224.275], ["M9", 187.160, 225.875],
  ["M9", 187.160, 227.475], ["M9", 267.160, 211.475], ["M9", 267.160, 213.075], ["M9", 267.160, 214.675], ["M9", 267.160, 216.275], ["M9", 267.160, 217.875],
  ["M9", 267.160, 219.475], ["M9", 267.160, 221.075], ["M9", 267.160, 222.675], ["M9", 267.160, 224.275], ["M9", 267.160, 225.875], ["M9", 267.160, 227.475],
]
# End bump feed points

# The ECO keeps route-7's ports, pins, outline, placement, clock tree and power grid layers
[frozen]
start = "$frozen/final/mauve_rmw.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "revision 2 is a functional ECO of route-7, which is signed off: only the patch's cells, its flip-flops and the cells that repair resizes may differ"
# Begin frozen exceptions, written by scripts/eco/frozen_except.py
except = [
  # 457 gates and repair buffers of the old counter and read-data cones, left without
  # loads by the patch
  "_087013_",
  "_087016_",
  "_087017_",
  "_087018_",
  "_087032_",
  "_098583_",
  "_098610_",
  "_098611_",
  "_098612_",
  "_098613_",
  "_098614_",
  "_098615_",
  "_098616_",
  "_098617_",
  "_098618_",
  "_098619_",
  "_098620_",
  "_098621_",
  "_098622_",
  "_098623_",
  "_098624_",
  "_098625_",
  "_098626_",
  "_098627_",
  "_098628_",
  "_098629_",
  "_098630_",
  "_098631_",
  "_098632_",
  "_098633_",
  "_098634_",
  "_098635_",
  "_098636_",
  "_098637_",
  "_098638_",
  "_098639_",
  "_098640_",
  "_098641_",
  "_098642_",
  "_098643_",
  "_098644_",
  "_098645_",
  "_098646_",
  "_098647_",
  "_098648_",
  "_098649_",
  "_098650_",
  "_098651_",
  "_098652_",
  "_098653_",
  "_098654_",
  "_098655_",
  "_098656_",
  "_098657_",
  "_098658_",
  "_098659_",
  "_098660_",
  "_098661_",
  "_098662_",
  "_098663_",
  "_098664_",
  "_098665_",
  "_098666_",
  "_098667_",
  "_098668_",
  "_098669_",
  "_098670_",
  "_098671_",
  "_098672_",
  "_098673_",
  "_098674_",
  "_098675_",
  "_098676_",
  "_098677_",
  "_098678_",
  "_098679_",
  "_098680_",
  "_098681_",
  "_098682_",
  "_098683_",
  "_098684_",
  "_098685_",
  "_098686_",
  "_098687_",
  "_098688_",
  "_098689_",
  "_098690_",
  "_098691_",
  "_098692_",
  "_098693_",
  "_098694_",
  "_098695_",
  "_098696_",
  "_098697_",
  "_098698_",
  "_098699_",
  "_098700_",
  "_098701_",
  "_098702_",
  "_098703_",
  "_098704_",
  "_098705_",
  "_098706_",
  "_098707_",
  "_098708_",
  "_098709_",
  "_098710_",
  "_098711_",
  "_098712_",
  "_098713_",
  "_098714_",
  "_098715_",
  "_098716_",
  "_098717_",
  "_098718_",
  "_098719_",
  "_098720_",
  "_098721_",
  "_098722_",
  "_098723_",
  "_098724_",
  "_098725_",
  "_098726_",
  "_098727_",
  "_098728_",
  "_098729_",
  "_098730_",
  "_098731_",
  "_098732_",
  "_098733_",
  "_098734_",
  "_098735_",
  "_098736_",
  "_098737_",
  "_098738_",
  "_098739_",
  "_098740_",
  "_098741_",
  "_098742_",
  "_098743_",
  "_098744_",
  "_098745_",
  "_098746_",
  "_098747_",
  "_098748_",
  "_098749_",
  "_098750_",
  "_098751_",
  "_098752_",
  "_098753_",
  "_098754_",
  "_098755_",
  "_098756_",
  "_098757_",
  "_098758_",
  "_098759_",
  "_098760_",
  "_098761_",
  "_098762_",
  "_099028_",
  "_099029_",
  "_099030_",
  "_099031_",
  "_099032_",
  "_099033_",
  "_099034_",
  "_099035_",
  "_099036_",
  "_099037_",
  "_099038_",
  "_099040_",
  "_099041_",
  "_099042_",
  "_099043_",
  "_099044_",
  "_099045_",
  "_099046_",
  "_099047_",
  "_099048_",
  "_099049_",
  "_099050_",
  "_099051_",
  "_099052_",
  "_099053_",
  "_099054_",
  "_099055_",
  "_099056_",
  "_099057_",
  "_099058_",
  "_099059_",
  "_099061_",
  "_099062_",
  "_099063_",
  "_099064_",
  "_099065_",
  "_099066_",
  "_099067_",
  "_099068_",
  "_099070_",
  "_099071_",
  "_099072_",
  "_099073_",
  "_099074_",
  "_099075_",
  "_099076_",
  "_099078_",
  "_099079_",
  "_099081_",
  "_099082_",
  "_099084_",
  "_099085_",
  "_099086_",
  "_099087_",
  "_099089_",
  "_099091_",
  "_099092_",
  "_099795_",
  "_115037_",
  "_115038_",
  "_115039_",
  "_115040_",
  "_115041_",
  "_115042_",
  "_115043_",
  "_115044_",
  "_115045_",
  "_115046_",
  "_115047_",
  "_115048_",
  "_115049_",
  "_115050_",
  "_115051_",
  "_115052_",
  "_115053_",
  "_115054_",
  "_115055_",
  "_115056_",
  "_115057_",
  "_115058_",
  "_115059_",
  "_115060_",
  "_115061_",
  "_115062_",
  "_115063_",
  "_115064_",
  "_115065_",
  "_115066_",
  "_115067_",
  "_115068_",
  "_115069_",
  "_115070_",
  "_115071_",
  "_115072_",
  "_115073_",
  "_115074_",
  "_115075_",
  "_115076_",
  "_115077_",
  "_115078_",
  "_115079_",
  "_115080_",
  "_115081_",
  "_115082_",
  "_115083_",
  "_115084_",
  "_115085_",
  "_115086_",
  "_115087_",
  "_115088_",
  "_115089_",
  "_115090_",
  "_115091_",
  "_115092_",
  "_115093_",
  "_115094_",
  "_115095_",
  "_115096_",
  "_115097_",
  "_115098_",
  "_115099_",
  "_115100_",
  "_115101_",
  "_115102_",
  "_115103_",
  "_115104_",
  "_115105_",
  "_115106_",
  "_115107_",
  "_115108_",
  "_115109_",
  "_115110_",
  "_115111_",
  "_115112_",
  "_115113_",
  "_115114_",
  "_115115_",
  "_115116_",
  "_115117_",
  "_115118_",
  "_115119_",
  "_115251_",
  "_115252_",
  "_115253_",
  "_115254_",
  "_115255_",
  "_115256_",
  "_115257_",
  "_115258_",
  "_115259_",
  "_115260_",
  "_115261_",
  "_115262_",
  "_115263_",
  "_115264_",
  "_115265_",
  "_115266_",
  "_115267_",
  "_115268_",
  "_115269_",
  "_115270_",
  "_115271_",
  "_115272_",
  "_115273_",
  "_115274_",
  "_115275_",
  "_115276_",
  "_115277_",
  "_115278_",
  "_115279_",
  "_115280_",
  "_115281_",
  "_115282_",
  "_115283_",
  "_115284_",
  "_115285_",
  "_115286_",
  "_115287_",
  "_115288_",
  "_115289_",
  "_115290_",
  "_115291_",
  "_115292_",
  "_115293_",
  "_115294_",
  "_115295_",
  "_115296_",
  "_115297_",
  "_115298_",
  "_115299_",
  "_115300_",
  "_115301_",
  "_115302_",
  "_115303_",
  "_115304_",
  "_115305_",
  "_115306_",
  "_115307_",
  "_115308_",
  "_115309_",
  "_115310_",
  "_115311_",
  "_115312_",
  "_115313_",
  "_115314_",
  "_115315_",
  "_115316_",
  "_115317_",
  "_115318_",
  "_115319_",
  "_115320_",
  "_115321_",
  "_115322_",
  "_115323_",
  "_115324_",
  "_115325_",
  "_115326_",
  "_115327_",
  "_115328_",
  "_115329_",
  "_115330_",
  "_115331_",
  "_115332_",
  "_115333_",
  "_115334_",
  "_125817_",
  "_125818_",
  "_125819_",
  "_125820_",
  "_125821_",
  "_125822_",
  "_125823_",
  "_125840_",
  "_125841_",
  "_129981_",
  "_129990_",
  "_130020_",
  "_130021_",
  "_130022_",
  "_130023_",
  "_130024_",
  "_130025_",
  "_130026_",
  "_130027_",
  "_130028_",
  "_130029_",
  "_130030_",
  "_130031_",
  "_130032_",
  "_130033_",
  "_130034_",
  "_130035_",
  "_130036_",
  "_130037_",
  "_130038_",
  "_130039_",
  "_130040_",
  "_130041_",
  "_130042_",
  "_130043_",
  "_130044_",
  "_130045_",
  "_130046_",
  "_130047_",
  "_130048_",
  "_137453_",
  "_137619_",
  "rebuffer12837",
  "rebuffer13011",
  "rebuffer1889",
  "rebuffer1890",
  "rebuffer3927",
  "rebuffer4126",
  "rebuffer5723",
  "rebuffer6062",
  "rebuffer6078",
  "rebuffer9202",
  "rebuffer9203",
  "rebuffer9512",
  "rebuffer9533",
  "rebuffer9544",
  "remap20079",
  "remap25016",
  "remap25017",
  "remap25142",
  "remap25143",
  "remap25288",
  "remap25289",
  "remap25290",
  "remap25291",
  "remap25314",
  "remap25315",
  "remap25331",
  "remap25332",
  "remap25392",
  "remap25393",
  "remap25430",
  "remap25431",
  # 1 cell resized by the repair of the touched paths and shifted by the
  # legalizer to fit the new width
  "u_control.u_event_counters.count[1][0]$_SDFFE_PP0P_",
  # 9 flip-flops of the counter clear control, added as new sinks of the clock tree
  "u_control.u_clear_control.acknowledge$_SDFFE_PP0P_",
  "u_control.u_clear_control.first_taken$_SDFFE_PP0P_",
  "u_control.u_clear_control.pending$_SDFFE_PP0P_",
  "u_control.u_clear_control.request$_SDFFE_PP0P_",
  "u_control.u_clear_control.u_acknowledge_sync.first_stage$_SDFF_PP1_",
  "u_control.u_clear_control.u_acknowledge_sync.second_stage$_SDFF_PP1_",
  "u_control.u_clear_control.u_request_sync.first_stage$_SDFF_PP0_",
  "u_control.u_clear_control.u_request_sync.second_stage$_SDFF_PP0_",
  "u_control.u_clear_control.waiting$_SDFFE_PP0P_",
]
# End frozen exceptions

# Targets of the ECO, derived from the patch report before the run (run record "Counter clear ECO")
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 520

[[goal]]
figure = "cells_moved"
max = 15

[[goal]]
figure = "nets_rerouted"
max = 1800
