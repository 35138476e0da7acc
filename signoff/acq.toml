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
  ["M9", 217.500, 116.000], ["M9", 217.500, 125.000], ["M9", 217.500, 134.000],
  ["M9", 227.500, 116.000], ["M9", 227.500, 125.000], ["M9", 227.500, 134.000],
  ["M9", 217.500, 16.000], ["M9", 217.500, 25.000], ["M9", 217.500, 34.000],
  ["M9", 227.500, 16.000], ["M9", 227.500, 25.000], ["M9", 227.500, 34.000],
  ["M9", 167.500, 66.000], ["M9", 167.500, 75.000], ["M9", 167.500, 84.000],
  ["M9", 177.500, 66.000], ["M9", 177.500, 75.000], ["M9", 177.500, 84.000],
  ["M9", 117.500, 116.000], ["M9", 117.500, 125.000], ["M9", 117.500, 134.000],
  ["M9", 127.500, 116.000], ["M9", 127.500, 125.000], ["M9", 127.500, 134.000],
  ["M9", 117.500, 16.000], ["M9", 117.500, 25.000], ["M9", 117.500, 34.000],
  ["M9", 127.500, 16.000], ["M9", 127.500, 25.000], ["M9", 127.500, 34.000],
  ["M9", 67.500, 66.000], ["M9", 67.500, 75.000], ["M9", 67.500, 84.000],
  ["M9", 77.500, 66.000], ["M9", 77.500, 75.000], ["M9", 77.500, 84.000],
  ["M9", 17.500, 116.000], ["M9", 17.500, 125.000], ["M9", 17.500, 134.000],
  ["M9", 27.500, 116.000], ["M9", 27.500, 125.000], ["M9", 27.500, 134.000],
  ["M9", 17.500, 16.000], ["M9", 17.500, 25.000], ["M9", 17.500, 34.000],
  ["M9", 27.500, 16.000], ["M9", 27.500, 25.000], ["M9", 27.500, 34.000],
]
sources.VSS = [
  ["M9", 222.500, 66.000], ["M9", 222.500, 75.000], ["M9", 222.500, 84.000],
  ["M9", 232.500, 66.000], ["M9", 232.500, 75.000], ["M9", 232.500, 84.000],
  ["M9", 172.500, 116.000], ["M9", 172.500, 125.000], ["M9", 172.500, 134.000],
  ["M9", 182.500, 116.000], ["M9", 182.500, 125.000], ["M9", 182.500, 134.000],
  ["M9", 172.500, 16.000], ["M9", 172.500, 25.000], ["M9", 172.500, 34.000],
  ["M9", 182.500, 16.000], ["M9", 182.500, 25.000], ["M9", 182.500, 34.000],
  ["M9", 122.500, 66.000], ["M9", 122.500, 75.000], ["M9", 122.500, 84.000],
  ["M9", 132.500, 66.000], ["M9", 132.500, 75.000], ["M9", 132.500, 84.000],
  ["M9", 72.500, 116.000], ["M9", 72.500, 125.000], ["M9", 72.500, 134.000],
  ["M9", 82.500, 116.000], ["M9", 82.500, 125.000], ["M9", 82.500, 134.000],
  ["M9", 72.500, 16.000], ["M9", 72.500, 25.000], ["M9", 72.500, 34.000],
  ["M9", 82.500, 16.000], ["M9", 82.500, 25.000], ["M9", 82.500, 34.000],
  ["M9", 22.500, 66.000], ["M9", 22.500, 75.000], ["M9", 22.500, 84.000],
  ["M9", 32.500, 66.000], ["M9", 32.500, 75.000], ["M9", 32.500, 84.000],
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

# INTEGRATION VIEWS
# The committed copies in views/ are the ones handed to chip integration.

[[rebuilt]]
committed = "views/acq.lef"
built = "$build/acq.lef"

[[rebuilt]]
committed = "views/acq_SS.lib"
built = "$build/acq_SS.lib"

[[rebuilt]]
committed = "views/acq_TT.lib"
built = "$build/acq_TT.lib"

[[rebuilt]]
committed = "views/acq_FF.lib"
built = "$build/acq_FF.lib"
