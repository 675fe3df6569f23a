include = "signoff/sic_1150.limits.toml"
name = "sic_1150"
design = "$grade/design.json"

[vars]
grade = "build/grade_1150"
eco = "build/eco/macro_gating"

# The grade's own synthesis of its RTL copy is the golden of its layout.
[files]
synth = "$grade/synth/sic.v"
def = "$grade/10_eco.def"
gds = "$grade/10_eco.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1150.sdc"]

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
# The grade takes release 1.1's place in the chip's floorplan, so it keeps 1.1's
# ports, pins, pin order and outline. Its cells are placed anew.
[frozen]
start = "$eco/2_repair.def"
keep = ["ports", "pins", "pin_order", "outline"]

# GOALS
[[goal]]
figure = "power_mw"                 # release 1.1's 110 mW scaled by the clock, 909 to 870 ps
max = 115

# PLANTED FAULTS
# The grade's own faults. The bench's faults and the project's checks are
# planted in the released configuration on the same bench and scripts. Each
# rebuild runs the released rules with the grade's variables from the grade's
# placed database.

# Design review DR-15: the released clock stage on the gated netlist hangs each
# macro on a new buffer and leaves its gate driving nothing.
[[fault]]
name = "dr15_released_clock_stage"
build = "make -o build/kit/kit.mk -o build/grade_1150/7_place.odb FLOW=build/grade_1150 LAST=build/grade_1150/10_eco DESIGN=build/grade_1150/design.json FUNC_SDC=constraints/func_1150.sdc CTS_SCRIPT=flow/cts.tcl build/grade_1150/10_eco.def"
fails = "equiv"
needs = ["$grade/7_place.odb", "$grade/design.json", "$grade/rtl/*", "$grade/synth/sic.v", "build/kit/*", "build/kit/lib/*", "build/kit/lef/*"]

# Design review DR-13 in the grade: synthesis's ICGx1 left on the macro clock.
[[fault]]
patch = "tests/faults/dr13_grade_weak_gate.patch"
build = "make -o build/kit/kit.mk -o build/grade_1150/7_place.odb FLOW=build/grade_1150 LAST=build/grade_1150/10_eco DESIGN=build/grade_1150/design.json FUNC_SDC=constraints/func_1150.sdc CTS_SCRIPT=flow/cts_gated.tcl build/grade_1150/10_eco.def"
fails = "electrical"
needs = ["$grade/7_place.odb", "$grade/design.json", "$grade/rtl/*", "$grade/synth/sic.v", "build/kit/*", "build/kit/lib/*", "build/kit/lef/*"]

# The grade's period holds: release 1.1's layout, which meets 909 ps, in the
# grade's place misses 870 ps.
[[fault]]
name = "period_held"
build = "cp build/eco/macro_gating/2_repair.def build/grade_1150/10_eco.def"
fails = "slack"
needs = ["$eco/2_repair.def"]

# Design review DR-21: the grade's restart cases matter. The grade's design file
# with the released restart run: the bench then runs the released cases, whose
# restart windows follow the released clock ratio, at 870 ps.
[[fault]]
name = "dr21_released_restart_run"
build = "sed -i 's/\"+test=restart +case=restart_1150\"/\"+test=restart\"/' build/grade_1150/design.json && grep -q '\"+test=restart\"' build/grade_1150/design.json"
fails = "bench"
needs = ["$grade/design.json", "$grade/rtl/*", "$grade/tb/*"]

# Design review DR-18: mutant 14 of the default draw (bank 8's capture clock
# inverted), which only a restart whose window lies on bank 8 shows, so only
# the grade's bank sweep at 870 ps reaches it.
[[fault]]
patch = "tests/faults/dr18_grade_mutant14.patch"
fails = "bench"
needs = ["$grade/design.json", "$grade/rtl/*", "$grade/tb/*"]

# Release 1.4's faults in the grade's copy, each a part of the reset fix
# undone, which the bench's reset tests must catch at 870 ps.
[[fault]]
patch = "tests/faults/grade_reset_fix_no_stretch.patch"
fails = "bench"
needs = ["$grade/design.json", "$grade/rtl/*", "$grade/tb/*"]

[[fault]]
patch = "tests/faults/grade_reset_fix_no_hold.patch"
fails = "bench"
needs = ["$grade/design.json", "$grade/rtl/*", "$grade/tb/*"]

[[fault]]
patch = "tests/faults/grade_reset_fix_ack_shown.patch"
fails = "bench"
needs = ["$grade/design.json", "$grade/rtl/*", "$grade/tb/*"]

[[fault]]
patch = "tests/faults/grade_reset_fix_shadow_zero.patch"
fails = "bench"
needs = ["$grade/design.json", "$grade/rtl/*", "$grade/tb/*"]
