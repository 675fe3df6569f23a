include = "signoff/sic.limits.toml"
name = "sic_macro_gating"
design = "$eco/design.json"

[vars]
eco = "build/eco/macro_gating"

# The patched RTL's netlist is the golden of the gated layout.
[files]
synth = "$eco/synth/sic.v"
def = "$eco/2_repair.def"
gds = "$eco/2_repair.gds"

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
# The released layout, which the ECO changes only at the macro clocks and in
# the repair that follows.
[frozen]
start = "build/flow/10_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["macro_clock_buffer_*"]
reason = "the 32 macro clock buffers give way to clock gates of the same drive class"

# GOALS
[[goal]]
figure = "power_mw"                 # macro clocks gated by their chip enables
max = 110

# PLANTED FAULTS
# The ECO's own faults, each on the gated build. The bench's faults and the
# project's checks are planted in the released configuration on the same
# bench and scripts.

# Goals catch no fault, so gating undone in the layout is caught where the
# layout no longer matches the gated golden.
[[fault]]
name = "gating_undone"
build = "python3 tests/faults/macro_gating_damage.py ungated"
fails = "equiv"

# The wrapper's weak gate needs a layout of its own: on the gated layout's
# wires its pins are not where the wires end, and extraction fails.
[[fault]]
patch = "tests/faults/dr13_weak_gate.patch"
build = "make -o build/flow/10_eco.odb -o build/kit/kit.mk build/eco/macro_gating/2_repair.def"
fails = "electrical"
needs = ["build/flow/10_eco.odb", "build/kit/*", "build/kit/lib/*", "build/kit/lef/*"]

[[fault]]
name = "released_golden"
build = "python3 tests/faults/macro_gating_damage.py released_golden"
fails = "equiv"
needs = ["build/flow/synth/sic.v"]
