Silverweed-SIC release 1.3 notes
================================

Release 1.3 is release 1.1's function in the slot of a second modem chip: a die of 235.44 x
237.60 um beside its front end, with the neighbours on other edges than in the first chip
(Silverweed-SIC specification, section Release 1.3). The function, ports, clocks, port budgets and
constraints are release 1.1's. The outline, floorplan and pins are new, and the layout carries
spare cells for a later fix in the metal layers.

Release 1.3 is released by its release run ``r22_release``: one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit 4e700b5 beside the lock, with no build folder,
in which the derivative ended in ``SIGNOFF PASS`` under the release bars (31 checks, 6 of 6 planted
faults, 19 of 19 figures within its record) and every earlier release was shown unchanged by its
sources, its built files' sums, its ``lock`` and ``faults`` under the current scripts and the
project's checks. Make exited with status 0 after 3 h 28 min. The figures below are that run's;
they equal those of the derivative's first whole run ``r21_square_record`` to the last digit.

The change
----------

- A new outline. The core is 535 x 0.432 um by 108 x 2.16 um inside a 2.16 um margin, 61.96% of
  it at the RTL freeze's cell area with the 32 macros, spares aside.
- A new floorplan. The 32 macros stand in two fields of four columns and four rows with a 57.36 um
  logic region between them, so the read mux meets in the middle; the farthest pin channel lies
  189.5 um from the logic region's centre, against about 324 um in release 1.0. No macro is
  rotated.
- Pins on the derivative's edges: ``rx_*`` and ``pass_out`` south, ``out_*`` and ``pass_in`` north,
  ``tx_*`` west, and the clocks, resets, register port and scan east. The pass-through bus keeps
  its two stages and crosses the block from north to south.
- Spare cells: 73 modules of 14 cells (1,022 cells, 1.23% of the placed cells) on a staggered grid,
  placed after the scan stitch, every input but a flop's clock tied, the flops on the ``clk_smp``
  tree. The floorplan check, the scan shift simulation and the route proof pass over exactly the
  listed spares, and a spare check measures the grid and the ties.
- The netlist is release 1.1's synthesis of the patched copy, which is also the golden, and the
  clock stage is the grade's, which keeps every macro on its ICGx4 gate.
- Timing-driven placement took a few input buffers out, so the derivative's placement script puts
  them back and holds the port nets from the stitch on.
- ``make signoff`` now signs off the release being made and shows every earlier release unchanged
  by its sources and built files, its ``lock`` and ``faults`` and the project's checks (design
  review, DR-25). ``make signoff-all`` keeps the four whole runs.
- CI adds the derivative's layout through its ECO stage, its early sign-off run with the spares in,
  its route, floorplan and spare checks and its route proof.

Figures
-------

From the release run ``r22_release`` (commit 4e700b5), against release 1.1's release run
``r14_release`` (commit 0925fc1).

========================================  ====================  ========================
figure                                    1.1, r14_release      1.3, r22_release
========================================  ====================  ========================
die                                       346.03 x 162.00 um    235.44 x 237.60 um
die area, utilisation                     56,057 um2, 64.6%     55,941 um2, 65.0%
power (estimate)                          100.2 mW              101.6 mW
static IR drop (estimate)                 0.80%                 0.58%
setup slack, functional, SS               +21.3 ps              +22.6 ps
hold slack, FF                            +12.1 ps              +10.1 ps
setup slack, scan shift, SS               +5.27 ns              +5.18 ns
placed cells                              81,626                81,986 and 1,022 spares
cell area                                 12,124 um2            12,202 um2 and 129 um2
                                                                of spares
clock skew, clk_smp / port registers      53.3 / 27.2 ps        23.9 / 9.7 ps
router violations, DRC violations         0, 0                  0, 0
SLVT instances, RVT / LVT of logic        0, 56.9% / 43.1%      0, 57.5% / 42.5%
coverage, lines / branches                98.7% / 97.4%         98.7% / 97.4%
mutants, all / control                    30 of 30, 20 of 20    30 of 30, 20 of 20
planted faults of the release             3 of 3                6 of 6
========================================  ====================  ========================

Power and IR drop are estimates. They rest on the assumed 1.5 mW per macro and on the macro's
typical-only Liberty.

Checks not run
--------------

The derivative's hand-off, built on the release run's build (``make square-handoff``), passed its
view check at SS and FF: 4,488 arcs within 5 ps, the largest difference 4.47 ps (``out_tready``
hold at SS, pessimistic), and its LEF matches the layout.

- DRC on the whole die. The deck ran on its default 116 of 576 windows.
- LVS with device extraction, which the kit's missing deck rules out, and any check inside the
  SRAM macros, which have no layout in the kit.
- Timing of the macros at corners other than typical, and gate-level simulation with timing.
- ``make signoff-all``, the whole runs of all four configurations in one target.
