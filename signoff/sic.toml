include = "signoff/sic.limits.toml"
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/sic.v"
def = "$layout/10_eco.def"
gds = "$layout/10_eco.gds"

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

# PLANTED FAULTS
# A fault's copy holds only the large built files that needs names, so each
# command tells make to take the layout and netlists as built (-o) instead of
# rebuilding them from the stages that the copy lacks.
[[fault]]
name = "vt_slvt_def"
build = "python3 tests/faults/damage.py slvt_def"
command = "make -o build/flow/10_eco.def -o build/flow/10_eco.gds -o build/checks/netlist.v vt-report"
says = "1 SLVT instances in the DEF"
needs = ["build/flow/10_eco.def", "build/flow/10_eco.gds", "build/checks/netlist.v"]

[[fault]]
name = "vt_slvt_gds"
build = "python3 tests/faults/damage.py slvt_gds"
command = "make -o build/flow/10_eco.def -o build/flow/10_eco.gds -o build/checks/netlist.v vt-report"
says = "1 SLVT cells in the GDS"
needs = ["build/flow/10_eco.def", "build/flow/10_eco.gds", "build/checks/netlist.v"]

[[fault]]
name = "vt_slvt_netlist"
build = "python3 tests/faults/damage.py slvt_netlist"
command = "make -o build/flow/10_eco.def -o build/flow/10_eco.gds -o build/checks/netlist.v vt-report"
says = "1 SLVT instances in the netlist"
needs = ["build/flow/10_eco.def", "build/flow/10_eco.gds", "build/checks/netlist.v"]

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/damage.py scan_enable"
command = "make -o build/checks/netlist.v scan-shift"
says = "chains do not shift as traced"
needs = ["build/checks/netlist.v", "build/kit/lib/*_SS_*"]
release = true

[[fault]]
name = "scan_link_cut"
build = "python3 tests/faults/damage.py scan_link"
command = "make -o build/checks/netlist.v scan-shift"
says = "is not stitched"
needs = ["build/checks/netlist.v", "build/kit/lib/*_SS_*"]
release = true

[[fault]]
name = "four_state_chain_end"
build = "python3 tests/faults/damage.py chain_end"
command = "make -o build/checks/netlist.v -o build/flow/synth/sic.v four-state"
says = "four_state: FAIL: route"
needs = ["build/checks/netlist.v", "build/flow/synth/sic.v", "build/kit/lib/*_SS_*"]

[[fault]]
name = "floorplan_macro_turned"
build = "python3 tests/faults/damage.py macro_turn"
command = "make -o build/flow/7_place.odb check-floorplan"
says = "so that its pins face its channel"
needs = ["build/flow/7_place.def", "build/kit/lib/*_SS_*"]

[[fault]]
name = "route_drc"
build = "python3 tests/faults/damage.py route_drc"
command = "make -o build/flow/10_eco.odb route-check"
says = "route-drc: 1 router DRC violations"
needs = ["build/flow/10_eco.def"]

[[fault]]
name = "route_setup"
build = "python3 tests/faults/damage.py route_setup"
command = "make -o build/flow/10_eco.odb route-check"
says = "route-setup: setup slack -3.20 ps"
needs = ["build/flow/10_eco.def"]

[[fault]]
name = "route_unrouted"
build = "python3 tests/faults/damage.py route_unrouted"
command = "make -o build/flow/10_eco.odb route-check"
says = "route-unrouted: 1 unrouted nets"
needs = ["build/flow/10_eco.def"]

[[fault]]
name = "clock_no_tree"
build = "python3 tests/faults/damage.py no_tree"
command = "make -o build/flow/10_eco.odb clock-report"
says = "so the layout has no clock tree"
needs = ["build/flow/10_eco.def", "build/flow/7_place.def", "build/kit/lib/*_SS_*"]

# DESIGN REVIEW FIXES UNDONE
[[fault]]
patch = "tests/faults/dr1_tap_term.patch"
fails = "bench:run/test=recentre"

[[fault]]
patch = "tests/faults/dr2_update_offset.patch"
fails = "bench:run/test=single_echo"

[[fault]]
patch = "tests/faults/dr5_macro_model.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/dr5_fill_counter.patch"
fails = "bench:run/test=reset_smp"

[[fault]]
patch = "tests/faults/dr7_write_waits.patch"
fails = "bench:run/test=reset_smp"

[[fault]]
patch = "tests/faults/dr8_delay_range.patch"
fails = "bench:run/test=clamp"

[[fault]]
patch = "tests/faults/r2_1_beat_count.patch"
fails = "bench:run/test=gaps"

[[fault]]
patch = "tests/faults/r2_3_reset_level.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/r2_5_tap_peak.patch"
fails = "bench:run/test=fade"
