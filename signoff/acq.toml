include = "signoff/acq.limits.toml"
design = "design.json"
patience = 6

# The build folder can be named on the command line: signoff run signoff/acq.toml -D build=FOLDER
[vars]
build = "build/acq"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# POWER
# The bumps are the only feed points: each pad feeds its own net's M9 straps inside its 20 um square, three
# points along each strap.
[power]
sources.VDD = [
  ["M9", 217.000, 116.000], ["M9", 217.000, 125.000], ["M9", 217.000, 134.000],
  ["M9", 227.600, 116.000], ["M9", 227.600, 125.000], ["M9", 227.600, 134.000],
  ["M9", 217.000, 16.000], ["M9", 217.000, 25.000], ["M9", 217.000, 34.000],
  ["M9", 227.600, 16.000], ["M9", 227.600, 25.000], ["M9", 227.600, 34.000],
  ["M9", 167.000, 66.000], ["M9", 167.000, 75.000], ["M9", 167.000, 84.000],
  ["M9", 177.600, 66.000], ["M9", 177.600, 75.000], ["M9", 177.600, 84.000],
  ["M9", 117.000, 116.000], ["M9", 117.000, 125.000], ["M9", 117.000, 134.000],
  ["M9", 127.600, 116.000], ["M9", 127.600, 125.000], ["M9", 127.600, 134.000],
  ["M9", 117.000, 16.000], ["M9", 117.000, 25.000], ["M9", 117.000, 34.000],
  ["M9", 127.600, 16.000], ["M9", 127.600, 25.000], ["M9", 127.600, 34.000],
  ["M9", 67.000, 66.000], ["M9", 67.000, 75.000], ["M9", 67.000, 84.000],
  ["M9", 77.600, 66.000], ["M9", 77.600, 75.000], ["M9", 77.600, 84.000],
  ["M9", 17.000, 116.000], ["M9", 17.000, 125.000], ["M9", 17.000, 134.000],
  ["M9", 27.600, 116.000], ["M9", 27.600, 125.000], ["M9", 27.600, 134.000],
  ["M9", 17.000, 16.000], ["M9", 17.000, 25.000], ["M9", 17.000, 34.000],
  ["M9", 27.600, 16.000], ["M9", 27.600, 25.000], ["M9", 27.600, 34.000],
]
sources.VSS = [
  ["M9", 221.600, 66.000], ["M9", 221.600, 75.000], ["M9", 221.600, 84.000],
  ["M9", 232.200, 66.000], ["M9", 232.200, 75.000], ["M9", 232.200, 84.000],
  ["M9", 171.600, 116.000], ["M9", 171.600, 125.000], ["M9", 171.600, 134.000],
  ["M9", 182.200, 116.000], ["M9", 182.200, 125.000], ["M9", 182.200, 134.000],
  ["M9", 171.600, 16.000], ["M9", 171.600, 25.000], ["M9", 171.600, 34.000],
  ["M9", 182.200, 16.000], ["M9", 182.200, 25.000], ["M9", 182.200, 34.000],
  ["M9", 121.600, 66.000], ["M9", 121.600, 75.000], ["M9", 121.600, 84.000],
  ["M9", 132.200, 66.000], ["M9", 132.200, 75.000], ["M9", 132.200, 84.000],
  ["M9", 71.600, 116.000], ["M9", 71.600, 125.000], ["M9", 71.600, 134.000],
  ["M9", 82.200, 116.000], ["M9", 82.200, 125.000], ["M9", 82.200, 134.000],
  ["M9", 71.600, 16.000], ["M9", 71.600, 25.000], ["M9", 71.600, 34.000],
  ["M9", 82.200, 16.000], ["M9", 82.200, 25.000], ["M9", 82.200, 34.000],
  ["M9", 21.600, 66.000], ["M9", 21.600, 75.000], ["M9", 21.600, 84.000],
  ["M9", 32.200, 66.000], ["M9", 32.200, 75.000], ["M9", 32.200, 84.000],
]

# MODES

[[mode]]
name = "func"
sdc = ["flow/acq.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/acq.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer in its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_cfg_port.acknowledge", "u_cfg_port.port_rst_q"]
reason = "request and acknowledge levels of the four-phase register handshake, and the port reset taken into clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.command_*", "u_cfg_port.read_data"]
to = ["u_cfg_port.access_*", "u_cfg_port.cfg_rdata"]
reason = "command and read data held stable while the synchronized request or acknowledge is high"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
