include = ["signoff/issue_engine.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# Time-outs for a 54,000-cell block on a shared machine
patience = 3

# Synthesis netlist and final layout
[files]
synth = "build/synth/issue_engine.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Scan added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties the scan outputs low"

# Core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous at the port, taken only by the two-register reset synchronizer"

# AHB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_q*", "u_prog_loader.ack_q*"]
reason = "four-phase request and acknowledge, each through a two-register sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.cmd_write_q*", "u_ahb_slave.cmd_addr_q*", "u_ahb_slave.cmd_wdata_q*", "u_prog_loader.rsp_rdata_q*", "u_prog_loader.rsp_error_q*"]
reason = "command and response are held stable from before the request rises until the acknowledge falls"

# The committed feed points follow the layout's grid
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/layout/power_sources.toml"

# Inputs that the engine does not read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS bit 0 tells SEQ from NONSEQ and IDLE from BUSY; the slave treats SEQ as NONSEQ and BUSY as IDLE, so it reads bit 1 alone"

# Base-layer release on release 1.2: its final layout, rebuilt from its commit
# by make release-1.2, is the start. Every mask layer is drawn anew, so the
# ports, the pin shapes, their order on each edge and the outline are held,
# as the chip's 48 places need them.
[frozen]
start = "build/release_1.2/build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
