Silverweed-SIC release 1.2.2 notes
==================================

Release 1.2.2 is the 1.15 GHz grade of release 1.2.1 with release 1.4's reset fix: release 1.4's
function with ``clk_smp`` at 870 ps, on release 1.1's outline, pins, pin order and floorplan
(Silverweed-SIC specification, sections Release 1.2, Release 1.2.1, and Releases 1.2.2 and 1.3.1).
The grade's constraints, restart cases and clock stage are release 1.2.1's, and normal operation is
unchanged. Only the behaviour around a reset differs, as the interface specification states in
its section Resets, counted in cycles of the grade's clocks.

.. image:: layout_1_2_2.png
   :width: 900

The placed layout of release 1.2.2 (``make grade-1150-place``, scaled to 900 pixels with 64
colours).

Release 1.2.2 is released by the release run ``r25_release``: one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit c168635 beside the lock, with no build folder,
in which the grade ended in ``SIGNOFF PASS`` under the release bars (31 checks, 9 of 9 planted
faults, 19 of 19 figures within its record) beside releases 1.4 and 1.3.1, and releases 1.0 and 1.1
were shown unchanged. Make exited with status 0 after 2 h 40 min. The layout is byte for byte the
one of the grade's first whole run ``r24_fix_grade_square``, whose figures the release run
repeated to the last digit.

What changed at the ports
-------------------------

The outline, the pins, their order, the supply pins and the port budgets are release 1.2.1's, so
the chip's floorplan takes the grade in release 1.1's place as before. Around a reset the ports
behave as release 1.4's (interface specification, section Resets):

- A reset pin must be low across at least one rising edge of its own clock. Inside the block every
  reset then lasts at least four cycles of that clock (3.48 ns of ``clk_smp`` at 870 ps), so a
  ``clk_smp`` pin low at one edge clears the taps as a longer pulse does. In release 1.2.1 a
  one-edge pulse during adaptation left every tap set.
- After a ``clk_smp`` pin low at one edge only, a beat offered on ``rx_*`` or ``tx_*`` in the first
  cycle after the pin rose is taken and is the first beat after the reset; ``rx_tready`` and
  ``tx_tready`` then stay 0 up to the sixth edge after the first low one. In release 1.2.1 such a
  beat was taken and lost.
- A register request presented after a ``clk_cfg`` reset pulse, or held across its rise, is
  acknowledged only once the reset has passed, and ``cfg_ack`` and ``cfg_rdata`` are 0 until then.
  In release 1.2.1 such a request was acknowledged and then undone by the reset.
- ``DELAY_EST`` reads 0x400000 from the first access after a ``clk_cfg`` reset, where release
  1.2.1 read 0 until the first snapshot.
- ``cfg_ack`` and ``cfg_rdata`` leave their registers through one AND gate each, and the ready
  signals through a few gates from registers, within the released output budgets.

The change
----------

- The grade's RTL copy takes release 1.4's fix patch after release 1.1's macro gating patch, and
  its bench copy release 1.4's bench patch, with the grade's restart run as before. With the bench
  patch on release 1.2.1's copy ``test=reset_smp``, ``reset_cfg`` and ``registers`` failed at
  870 ps (25, 76 and 16 errors); on release 1.2.2 they pass.
- The layout is new, from the grade's own synthesis of the new copy at 870 ps with the released
  stages and the grade's clock stage, at 7 threads. The router left no violation, so no route
  repair stage is used.
- The grade's configuration plants release 1.4's four faults on the grade's copy
  (``tests/faults/grade_reset_fix_*.patch``), beside its own five.
- Release 1.2.1 is no longer rebuilt by the tree; it rebuilds at its release commit d9b1705.

Figures
-------

From the first whole run ``r24_fix_grade_square`` (commit c0f9982), against release 1.2.1's release
run ``r19_release`` (commit d9b1705). The release run
``r25_release`` gave the same figures.

========================================  ====================  ========================
figure                                    1.2.1, r19_release    1.2.2, r24_fix_grade_square
========================================  ====================  ========================
clk_smp period, crossing bounds           870 ps, 870 ps        870 ps, 870 ps
setup slack, functional, SS               +17.8 ps              +6.8 ps
hold slack, FF                            +10.6 ps              +12.4 ps
setup slack, scan shift, SS               +5.29 ns              +5.32 ns
power (estimate)                          106.4 mW              103.2 mW
static IR drop (estimate)                 0.78%                 0.73%
placed cells                              86,019                82,679
cell area                                 12,693 um2            12,246 um2
die area, utilisation                     56,057 um2, 65.7%     56,057 um2, 64.8%
clock skew, clk_smp / port registers      37.3 / 24.2 ps        40.1 / 27.2 ps
router violations, DRC violations         0, 0                  0, 0
SLVT instances, RVT / LVT of logic        0, 51.3% / 48.7%      0, 52.8% / 47.2%
coverage, lines / branches                98.7% / 97.4%         98.7% / 97.4%
mutants, all / control                    30 of 30, 20 of 20    30 of 30, 20 of 20
planted faults of the release             5 of 5                9 of 9
========================================  ====================  ========================

The worst setup path at SS now runs from the ``out_tready`` input into the error unit's output fill
count, 6.8 ps inside the released 409 ps budget at 870 ps; the register-to-register paths have
12.1 ps or more. Release 1.2.1's worst path, from the Farrow output into the rotator, had 17.8 ps.

Power and IR drop are estimates. They rest on the assumed 1.5 mW per macro and on the macro's
typical-only Liberty.

Checks not run
--------------

The grade's hand-off, built on the release run's build (``make grade-1150-handoff``, manifest in
``runs/r25_release``), has release 1.1's LEF byte for byte, so the chip's floorplan takes the grade
in 1.1's place, and its view check passed at SS and FF: 4,488 arcs within 5 ps, the largest
difference 4.51 ps (``out_tready`` setup at SS, pessimistic).

- DRC on the whole die. The deck ran on its default windows.
- LVS with device extraction, which the kit's missing deck rules out, and any check inside the
  SRAM macros, which have no layout in the kit.
- Timing of the macros at corners other than typical, and gate-level simulation with timing.
- The grade's cases were not run at 909 ps (release 1.2.1's notes).
