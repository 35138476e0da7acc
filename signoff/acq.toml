include = "signoff/acq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/acq/1_synth.v"
odb = "build/acq/6_final.odb"
gds = "build/acq/6_final.gds"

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
from = ["u_cfg_port.req_q", "u_cfg_port.ack_q"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.cmd_*", "u_cfg_port.hold_rdata*"]
reason = "command and read data held stable while the synchronized request or acknowledge is high"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
