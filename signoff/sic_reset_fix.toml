include = "signoff/sic.limits.toml"
name = "sic_reset_fix"
design = "$fix/design.json"

[vars]
fix = "build/reset_fix"
eco = "build/eco/macro_gating"

# The fix's own synthesis of its RTL copy is the golden of its layout.
[files]
synth = "$fix/synth/sic.v"
def = "$fix/11_drc.def"
gds = "$fix/11_drc.gds"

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
# The fix takes release 1.1's place in the chip's floorplan, so it keeps 1.1's
# ports, pins, pin order and outline. Its cells are placed anew.
[frozen]
start = "$eco/2_repair.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of release 1.1's function with the reset fix, in release 1.1's place"

# GOALS
[[goal]]
figure = "power_mw"                 # release 1.1's goal, macro clocks gated
max = 110

# PLANTED FAULTS
# The fix's own faults, each a part of the fix undone in the copy's RTL, which
# the bench's new tests must catch. The bench's other faults and the project's
# checks are planted in the released configuration on the same scripts.
[[fault]]
patch = "tests/faults/reset_fix_no_stretch.patch"
fails = "bench"
needs = ["$fix/design.json", "$fix/rtl/*", "$fix/tb/*"]

[[fault]]
patch = "tests/faults/reset_fix_no_hold.patch"
fails = "bench"
needs = ["$fix/design.json", "$fix/rtl/*", "$fix/tb/*"]

[[fault]]
patch = "tests/faults/reset_fix_ack_shown.patch"
fails = "bench"
needs = ["$fix/design.json", "$fix/rtl/*", "$fix/tb/*"]

[[fault]]
patch = "tests/faults/reset_fix_shadow_zero.patch"
fails = "bench"
needs = ["$fix/design.json", "$fix/rtl/*", "$fix/tb/*"]
