Silverweed-SIC release 1.2.1 notes
==================================

Release 1.2.1 is released by its release run ``r19_release``: one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit d9b1705 beside the lock, with no build
folder, in which releases 1.0, 1.1 and the grade each ended in ``SIGNOFF PASS`` under the release
bars. The figures below are that run's; they equal those of the grade's first whole run
``r18_grade_record`` (commit e2b886b) to the last digit, on a layout rebuilt from the clean clone.

Release 1.2.1 signs off the 1.15 GHz grade of release 1.2 (Silverweed-SIC specification, sections
Release 1.2 and Release 1.2.1). Its function, RTL, ports, pins, outline and floorplan are release
1.2's.

The change
----------

- The grade's own restart cases. Release 1.2's bench ran the released cases, whose restart windows
  follow the released clock ratio, so ``test=restart`` failed at 870 ps on any design. The case
  generator now makes ``tests/cases/restart_1150`` and ``restart_1150_far`` at 870 ps from the
  scenario, seeds, restart count and window rule of the released cases. The restart train's
  spacing follows from the period by the released rule: 70 ``clk_cfg`` cycles at 870 ps (3.68
  cycles past five bank cycles), 44 at 909 ps. The generator checks that each run of 40 restarts
  puts the window's first word in all 32 banks at every latency; with 44 cycles at 870 ps it
  reaches 30 or 31 and fails. The grade's design file runs ``+test=restart +case=restart_1150``; the
  released cases, bench and design file are unchanged, and the locked case README too.
  ``make grade-1150-cases`` regenerates the grade's cases and fails unless they equal the
  committed files.
- The crossing bounds at one grade period. The grade's constraints bound the five clock-domain
  crossings at 870 ps, where release 1.2 kept the released 909 ps; ``scripts/grade_sdc_check.py``
  checks that the grade's file is the released one with exactly the period and those five bounds
  changed. The grade was laid out again from synthesis.
- Two planted faults show that the grade's cases matter: its design file with the released
  restart run, and mutant 14 of the default draw (bank 8's capture clock inverted), which only a
  restart whose window lies on bank 8 shows. Both fail ``bench``.
- The grade's coverage and mutants run at 870 ps on its own bench, in sign-off and in CI.
- ``make signoff`` runs two sign-off runs side by side, the grade and release 1.1 first, from the
  measured peak of 38.2 GB of 47 GB for that pair, and logs the machine's memory while it runs.

Figures
-------

From the release run ``r19_release`` (commit d9b1705), against release 1.2's release run
``r17_release`` (commit 6fb43d0).

========================================  ====================  ====================
figure                                    1.2, r17_release      1.2.1, r19_release
========================================  ====================  ====================
clk_smp period                            870 ps                870 ps
crossing bounds                           909 ps                870 ps
setup slack, functional, SS               +21.9 ps              +17.8 ps
hold slack, FF                            +12.5 ps              +10.6 ps
setup slack, scan shift, SS               +5.29 ns              +5.29 ns
power (estimate)                          102.1 mW              106.4 mW
static IR drop (estimate)                 1.22%                 0.78%
placed cells                              84,081                86,019
cell area                                 12,431 um2            12,693 um2
die area, utilisation                     56,057 um2, 65.2%     56,057 um2, 65.7%
clock skew, clk_smp / port registers      35.5 / 23.6 ps        37.3 / 24.2 ps
router violations, DRC violations         0, 0                  0, 0
SLVT instances, RVT / LVT of logic        0, 51.2% / 48.8%      0, 51.3% / 48.7%
coverage, lines / branches                not run at 870 ps     98.7% / 97.4%
mutants, all / control                    not run at 870 ps     30 of 30, 20 of 20
planted faults of the grade               3 of 3                5 of 5
========================================  ====================  ====================

The grade's hand-off (``make grade-1150-handoff`` on the release run's build) has release 1.1's
LEF byte for byte, so the chip's floorplan takes the grade in 1.1's place, and its view check
passed at SS and FF: 4,488 arcs within 5 ps, the largest difference 1.78 ps (release 1.2's views
had failed on one arc by 11.03 ps). In the release run releases 1.0 and 1.1 rebuilt byte for byte
and signed off with their released figures, and the project's checks passed on the three builds.
The run took 5 h 12 min with a memory peak of 38.2 GB of 47 GB (``runs/r19_release.rst``).

Power and IR drop are estimates. They rest on the assumed 1.5 mW per macro and on the macro's
typical-only Liberty.

Checks not run
--------------

- DRC on the whole die. The deck ran on its default 119 of 595 windows.
- LVS with device extraction, which the kit's missing deck rules out, and any check inside the
  SRAM macros, which have no layout in the kit.
- Timing of the macros at corners other than typical, and gate-level simulation with timing.
- The grade's cases were not run at 909 ps; by reasoning the bench's writes would leave their
  windows there, as the released cases' do at 870 ps.
