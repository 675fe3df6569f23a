include = "signoff/sic_square.limits.toml"
name = "sic_square"
design = "$fix/design.json"

[vars]
square = "build/square"
eco = "build/eco/macro_gating"
fix = "build/reset_fix"

# Release 1.4's synthesis of its patched copy is both the derivative's netlist
# and the golden of its layout.
[files]
synth = "$fix/synth/sic.v"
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

# PLANTED FAULTS
# The derivative's own faults, each on its build. The bench's faults and the
# project's checks are planted in the released configuration on the same
# bench and scripts.

# The slot: a pin on another edge, and the outline turned, whose area the
# locked limits still accept.
[[fault]]
name = "pin_edge"
build = "python3 tests/faults/square_floorplan_damage.py pin_edge"
command = "make -o build/square/7_place.odb square-check-floorplan"
says = "pin out_tvalid is on the south edge, expected north"
needs = ["$square/7_place.def", "$square/7_place.spares", "build/kit/lef/*", "build/kit/lib/*_SS_*", "build/kit/lib/fakeram_256x64.lib"]

[[fault]]
name = "outline_turned"
build = "python3 tests/faults/square_floorplan_damage.py outline"
command = "make -o build/square/7_place.odb square-check-floorplan"
says = "is not the slot's 235.440 x 237.600 um"
needs = ["$square/7_place.def", "$square/7_place.spares", "build/kit/lef/*", "build/kit/lib/*_SS_*", "build/kit/lib/fakeram_256x64.lib"]

# Design review DR-23: a functional flop named spare_* is still a functional
# flop, and a spare input off its tie net fails.
[[fault]]
name = "dr23_flop_renamed_spare"
build = "python3 tests/faults/square_floorplan_damage.py spare_renamed"
command = "make -o build/square/7_place.odb square-check-floorplan"
says = "1 scan flops are on no chain"
needs = ["$square/7_place.def", "$square/7_place.spares", "build/kit/lef/*", "build/kit/lib/*_SS_*", "build/kit/lib/fakeram_256x64.lib"]

[[fault]]
name = "dr23_spare_named_apart"
build = "python3 tests/faults/spare_damage.py renamed"
command = "make -o build/square/7_place.odb -o build/square/10_eco.odb square-spare-check"
says = "instances named spare_* that are not listed: 1"
needs = ["$square/7_place.def", "$square/10_eco.def", "$square/7_place.spares", "$square/checks/netlist.v", "build/kit/lef/*", "build/kit/lib/*_SS_*"]

[[fault]]
name = "dr23_spare_untied"
build = "python3 tests/faults/spare_damage.py untied"
command = "make -o build/square/7_place.odb -o build/square/10_eco.odb square-spare-check"
says = "spare inputs off their module's tie nets: 1"
needs = ["$square/7_place.def", "$square/10_eco.def", "$square/7_place.spares", "build/kit/lef/*", "build/kit/lib/*_SS_*"]

# Design review DR-15 in the derivative: the released clock stage on the gated
# netlist hangs each macro on a new buffer and leaves its gate driving nothing.
[[fault]]
name = "dr15_released_clock_stage"
build = "make -o build/kit/kit.mk -o build/square/7_place.odb -o build/square/synth/sic.v FLOW=build/square LAST=build/square/10_eco DESIGN=build/reset_fix/design.json CTS_SCRIPT=flow/cts.tcl build/square/10_eco.def"
fails = "equiv"
needs = ["$square/7_place.odb", "$square/synth/sic.v", "$fix/design.json", "$fix/rtl/*", "$fix/synth/sic.v", "build/kit/*", "build/kit/lib/*", "build/kit/lef/*"]

# Release 1.4's faults in its copy, which is the derivative's design, each a
# part of the reset fix undone, which the bench's reset tests must catch.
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
