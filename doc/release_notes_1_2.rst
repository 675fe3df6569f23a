Silverweed-SIC release 1.2 notes
================================

Release 1.2 is a 1.15 GHz speed grade of release 1.1, for front ends that sample at 1.15 GS/s.
Its function is release 1.1's: the released RTL with the macro gating patch, unchanged. It is laid
out anew with ``clk_smp`` at 870 ps (1.149 GHz) on release 1.1's outline, pins, pin order and
floorplan, so that the chip's floorplan can take it in 1.1's place (Silverweed-SIC specification,
section Release 1.2). At 1.15 GS/s the 32,768-sample delay line spans 28.5 us.

**The grade is not signed off.** Every timing, layout, power, logic and fault check passes on it,
but the locked bench's ``test=restart`` cannot pass at 870 ps, and under the release bars its open
items fail the run. The reason is in the test case, not in the design: the locked case
``restart_far`` places each of its 80 restarts' windows of candidate origins by the released clock
ratio, 44 ``clk_cfg`` cycles to 387.2 ``clk_smp`` cycles at 909 ps. At 870 ps the same 44 cycles
are 404.6 ``clk_smp`` cycles, and the third restart leaves its window. The same failure stops
``coverage`` and ``mutants`` and fails the gate-level runs of that test. The five items stand open
in ``tb/pending``.

In their place, ``make grade-1150-restart`` generates ``restart_far`` at 870 ps and runs the locked
bench's ``test=restart`` with it on the grade's RTL, synthesized netlist and routed netlist: all
three pass. With the committed case at 870 ps it fails, and the 870 ps case fails at 909 ps, so
each case holds only at its own clock ratio. The grade's RTL is release 1.1's copy byte for byte,
whose coverage (98.7% of lines, 97.4% of branches) and mutants (30 of 30 and 20 of 20) release
1.1's configuration measures on the same bench at 909 ps.

The release run ``r17_release`` ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean
checkout of commit 6fb43d0 with no build folder, in a folder beside the lock so that the lock
check applied. Releases 1.0 and 1.1 ended in ``SIGNOFF PASS`` under the release bars with their
released figures, and their databases rebuilt byte for byte (``make released-check``). The grade's
run was killed by the machine's memory beside the other two and was run again by hand on the same
build and commit; every check passed on it but bench, coverage, mutants and gatesim, which fail
on the five open ``test=restart`` items alone (``r17_release``). Release 1.2 is the commit that
adds the run's record and these documents to 6fb43d0, with ``make signoff``'s default of two
sign-off runs side by side in place of three.

How it was built
----------------

- The grade's RTL copy (``build/grade_1150/rtl``) is the released RTL with ``eco/macro_gating.patch``.
  The timing study ``r15_grade_study`` found every path closed by layout (Vt, sizing and
  buffering in the released repair), so the grade has no RTL patch of its own.
- Its own functional constraints, ``constraints/func_1150.sdc``, are the released ones with the
  ``clk_smp`` period at 870 ps; make checks that they differ in nothing else. Scan shift keeps the
  released constraints at 10 ns. The crossing bounds stay at the released 909 ps.
- Synthesis and every released stage run on the grade through make variables whose defaults are
  the released files (``FUNC_SDC``, ``CTS_SCRIPT``). The grade's clock stage,
  ``flow/cts_gated.tcl``, keeps each macro on its gate: the gate leaves the clock net before the
  tree, is fed after it from the nearest ungated leaf's net and stands beside the macro's clock
  pin as an ICGx4 (design review, DR-15 and DR-13).
- Releases 1.0 and 1.1 rebuild byte for byte: ``make released-check`` compares 1.0's ECO-stage
  database and 1.1's repaired database with the sums in ``r14_release``'s hand-off manifests
  (design review, DR-16).

Deliverables
------------

``make grade-1150-handoff`` builds the grade's set under ``build/grade_1150/handoff`` in the form of
releases 1.0 and 1.1 (GDS, LEF, Liberty at SS, TT and FF with SPEF, netlist, SDC, Vt report, flow
library and manifest), with the grade's functional constraints. ``make handoff`` and ``make
macro-gating-handoff`` still build 1.0's and 1.1's sets. The grade's LEF is byte for byte release 1.1's. Its view check
(``make grade-1150-view-check``) fails on one arc, ``out_tready`` hold at SS, 11.03 ps pessimistic;
every other arc lies within 5 ps.

Figures
-------

The figures are those of the release run ``r17_release`` (commit 6fb43d0), against release 1.1's
run ``r14_release``; the grade's equal those of its first whole run ``r16_grade_signoff``, whose
row in ``runs/signoff.csv`` is its record.

========================================  ====================  ====================
figure                                    1.1, r14_release      1.2, r17_release
========================================  ====================  ====================
clk_smp period                            909 ps                870 ps
setup slack, functional, SS               +21.3 ps              +21.9 ps
hold slack, FF                            +12.1 ps              +12.5 ps
setup slack, scan shift, SS               +5.27 ns              +5.29 ns
power (estimate)                          100.2 mW              102.1 mW
macro power (estimate)                    53.6 mW               53.7 mW
static IR drop (estimate)                 0.80%                 1.22%
placed cells                              81,626                84,081
cell area                                 12,124 um2            12,431 um2
die area, utilisation                     56,057 um2, 64.6%     56,057 um2, 65.2%
clock skew, clk_smp / port registers      53.3 / 27.2 ps        35.5 / 23.6 ps
router violations, DRC violations         0, 0                  0, 0
SLVT instances, RVT / LVT of logic        0, 56.9% / 43.1%      0, 51.2% / 48.8%
macro clock gates                         32 ICGx4              32 ICGx4, enable setup
                                                                +74.9 ps SS, hold
                                                                +126.0 ps FF
========================================  ====================  ====================

Power and IR drop are estimates. They rest on the assumed 1.5 mW per macro and on the macro's
typical-only Liberty. The grade's power of 102.1 mW is 1.9 mW over release 1.1's, for 4.5% more
clock and 2,455 more placed cells, within the goal of 115 mW (1.1's 110 mW scaled by the clock).

Known weaknesses
----------------

- Not signed off: the locked ``test=restart`` at 870 ps (above). The restart behaviour at 870 ps
  rests on the project's restart check, and coverage and mutants on release 1.1's run at 909 ps.
- The crossing bounds stay at 909 ps, 1.04 periods of the grade's clock for the reset pins' first
  synchronizer stages.
- The grade's mean ``clk_smp`` arrival at SS is 360.9 ps, 13 ps later than release 1.0's, so a top
  balanced to release 1.1's arrivals must be balanced again for the grade.
- The weaknesses of release 1.1 stand: the golden of 1.1's ECO, no mutant on the macro clock gate,
  the ``out_tready`` arc of the timing views, the mutants of draw 2 that no input can show, the RTL
  check's random cycles, and the handshakes' clock ratio across a ``clk_cfg`` reset.

Checks not run
--------------

- The locked bench's ``test=restart`` at 870 ps passes in no form that sign-off runs; sign-off's
  coverage and mutants were not run to their end on the grade.
- DRC on the whole die. The deck ran on its default 119 of 595 windows.
- LVS with device extraction, which the kit's missing deck rules out, and any check inside the
  SRAM macros, which have no layout in the kit.
- Timing of the macros at corners other than typical, and gate-level simulation with timing.
- The bench's own planted faults were not planted again in the grade's configuration. They run in
  release 1.0's configuration on the same bench.
