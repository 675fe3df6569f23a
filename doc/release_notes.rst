Silverweed-SIC release 1.0 notes
================================

Release 1.0 of the self-interference canceller holds the 13-tap block frozen at RTL commit cde89cd,
laid out flat on ASAP7 with RVT and LVT cells at 1.10 GHz, and is commit 7d8dcd2. The release run
``r11_release`` ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit b74daac
with no build folder and ended in ``SIGNOFF PASS`` under the sign-off command's release bars: 30
checks passed, with four not applicable (frozen placement, rebuilt views, antenna rules, hierarchy
levels), 20 of 20 planted faults caught, 3 of 3 goals met and 19 of 19 figures within the record.
Commit 7d8dcd2 adds to b74daac only the run's record, the README and these notes. The first
release run, ``r10_release``, had failed on six planted faults that found no routed netlist, a fault
of ``make signoff`` that commit e9af493 mended.

Deliverables
------------

``make handoff`` builds the set from the checkout; none of it is kept in the repository.

- GDS of the block, with the kit's cell layouts and the SRAM macros as abstracts.
- LEF abstract, 346.032 x 162.000 um, signal pins on M4 to M6, supply pins on M9.
- Routed netlist, without taps, fill and decap cells.
- Liberty timing views at SS, TT and FF, each written in a session of its own from constraints
  without a driving cell, and SPEF for each corner.
- SDC of the functional and the scan shift mode, and the view constraints.
- Vt report by cell class, with RVT and LVT counts and area and the SLVT count of the netlist and
  the GDS.
- The flow library (``Makefile``, the make include of the tools, the synthesis script, the layout
  scripts and the constraints) and a manifest with the commit, the run and the hash of every file.

The integration notes (Silverweed-SIC integration notes) give the supply, pins, clocks, port
budgets, resets and the views against the block.

Figures
-------

The figures are those of the release run ``r11_release``, against the record of ``r9_signoff`` in
``runs/signoff.csv``. Both runs built the same layout from an empty folder; the ECO stage's database
of ``r11_release`` is byte for byte that of ``r10_release``.

========================================  ====================  ====================
figure                                    r9_signoff (record)   r11_release
========================================  ====================  ====================
setup slack, functional, SS               +20.8 ps              +20.8 ps
hold slack, FF                            +12.1 ps              +12.1 ps
setup slack, scan shift, SS               +5.27 ns              +5.27 ns
placed cells                              81,480                81,480
cell area                                 12,105 um2            12,105 um2
die area                                  56,057 um2            56,057 um2
utilisation, routed                       64.6%                 64.6%
clock skew, clk_smp / port registers      47.8 / 22.4 ps        47.8 / 22.4 ps
static IR drop (estimate)                 0.95%                 0.95%
power (estimate)                          194.0 mW              194.0 mW
router violations, DRC violations         0, 0                  0, 0
SLVT instances                            0                     0
mutants, all / control                    30 of 30, 20 of 20    30 of 30, 20 of 20
coverage, lines / branches                98.7% / 97.4%         98.7% / 97.4%
========================================  ====================  ====================

The record check of ``r11_release`` passed 19 of 19 figures against ``runs/signoff.csv``, and the
project's own checks passed on its build but the view check, which fails on one arc (below).

Known weaknesses
----------------

- The timing views read ``out_tready`` setup at SS about 7 ps worse than the routed block, beyond
  the view check's 5 ps, in the direction that is safe for the top.
- Four mutants of draw 2 survive, and no input can show them. Some restart mutants are caught only
  at some restart latencies.
- The RTL check rests on random cycles for 1,958 of 36,750 compare points.
- The control handshakes need ``clk_smp`` more than four times as fast as ``clk_cfg`` across a
  ``clk_cfg`` reset.
- Power and IR drop rest on an assumed 1.5 mW per SRAM macro, and every path through a macro is
  timed with its typical-only views.

Checks not run
--------------

- DRC on the whole die. The deck runs on 119 of 595 windows a run. Four extra draws on one earlier
  GDS and the release run's draw are the windows checked.
- LVS with device extraction. The kit has no LVS deck, so metal and vias were traced to the cells'
  pins only.
- Any check inside the SRAM macros, for which the kit has no layout, and timing of the macros at
  corners other than typical.
- The TT corner in the flow's own repair. Sign-off times it.
- Antenna rules, which the kit does not have.
- Gate-level simulation with timing. The netlist simulations run without delays.
- DRC windows beyond the default draw in the release run itself: it ran the same 119 windows as
  ``r9_signoff``; the other draws were on an earlier GDS of the same flow (``r8_drc_seeds``).
