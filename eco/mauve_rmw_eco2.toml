# MAUVE-RMW revision 3: the decode-error ECO of route-8, in metal only
include = "signoff/mauve_rmw.limits.toml"
design = "$eco/design.json"

# The ECO's folder and the routed layout of route-8 that it starts from
[vars]
eco = "build/eco2"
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

# The ECO keeps route-8's ports, pins, outline, placement, clock tree and every layer below the first metal,
# and changes only signal wires on M1 to M7
[frozen]
start = "$frozen/final/mauve_rmw.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M8", "V8", "M9"]
reason = "revision 3 is a metal-only ECO of route-8, which is signed off: spare cells are rewired and no cell is added, removed, moved or resized"

# Targets of the ECO: no cell changes, and the rerouted nets that the assignment names (run record "Decode-error ECO")
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The assignment routes 49 nets: 22 new nets of the patch and 27 existing nets that gain or lose a pin (the
# layout nets that the patch reads, the endpoints' old nets, the used spares' tie nets and the spare
# flip-flop's scan net), so no other net may be routed again
[[goal]]
figure = "nets_rerouted"
max = 49
