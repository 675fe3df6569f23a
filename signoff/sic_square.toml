include = "signoff/sic_square.limits.toml"
name = "sic_square"
design = "$eco/design.json"

[vars]
square = "build/square"
eco = "build/eco/macro_gating"

# Release 1.1's synthesis of the patched copy is both the derivative's netlist
# and the golden of its layout.
[files]
synth = "$eco/copy/synth/sic.v"
def = "$square/10_eco.def"
gds = "$square/10_eco.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and both scan controls are 0 in the functional mode"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous pins; each reaches only the first stage of its own reset synchronizer"

# CONTROL BUNDLE AND STATUS SNAPSHOT
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.bundle_request*", "u_cfg_sync.status_request*"]
reason = "request levels of the bundle and snapshot handshakes, each through a two-flop synchronizer into clk_smp"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.bundle_acknowledge*", "u_cfg_sync.status_acknowledge*", "config_needed*"]
reason = "acknowledge levels of both handshakes and the configuration request after a clk_smp reset, each through a two-flop synchronizer into clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.bundle_cfg*"]
reason = "held control bundle; clk_smp loads it only when u_bundle_request_sync shows a new request, and clk_cfg keeps it unchanged until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.status_smp*"]
reason = "held status snapshot; clk_cfg loads it only when u_status_acknowledge_sync shows the acknowledge, and clk_smp keeps it unchanged until the request falls"

# FROZEN
# The derivative keeps release 1.1's ports. Its outline, pins and placement are
# new.
[frozen]
start = "$eco/2_repair.def"
keep = ["ports"]
reason = "the derivative has its own slot, pin edges and floorplan, and release 1.1's ports"

# GOALS
[[goal]]
figure = "power_mw"                 # release 1.1's goal, macro clocks gated
max = 110
