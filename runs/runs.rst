Runs
====

We keep one row for every run that decided something. A run is named by its record below and by the
commits of its RTL and layout flow. Setup is the sign-off figure at SS in the functional mode and
hold the worst sign-off figure at FF, both on extracted parasitics, unless a figure is marked as the
router's estimate. Power and IR drop rest on the assumed 1.5 mW per SRAM macro, and every path that
touches a macro is timed with the macro's typical-only views, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - taps
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area / utilisation
     - placed cells
   * - r1_trial_16_taps
     - RTL as at 3ec4d80, flow of ead1740 and 869a435
     - 16
     - routed and written as GDS, sign-off of timing, decks and power in parts
     - +4.9 ps (router's estimate -14.3 ps)
     - 0 (router's estimate -0.32 ns)
     - +8.1 ps
     - not kept
     - 0 router violations, deck passed
     - 13,576 um² of cells, 64.8%
     - 91,208
   * - r2_13_taps
     - cde89cd, flow of 95120a1 and 14309f5
     - 13
     - routed, sign-off of timing, grid, routing and power in parts
     - +24.5 ps
     - 0
     - +2.0 ps
     - 0
     - 0 router violations, deck not run
     - 12,072 um² of cells, 64.5%
     - 80,870
   * - r3_first_signoff
     - 8f63205, on the layout of r2_13_taps
     - 13
     - whole sign-off, 28 checks passed, record check failed
     - +24.5 ps
     - 0
     - +2.0 ps
     - not reported
     - 0 violations, 87,366 markers in stock rules not judged
     - 12,072 um² of cells, 64.5%
     - 80,870

   * - r4_signoff
     - 447f86e, built from an empty folder
     - 13
     - whole sign-off, SIGNOFF PASS, figures recorded
     - +17.5 ps
     - 0
     - +3.1 ps
     - not reported
     - 0 violations, 87,771 markers in stock rules not judged
     - 11,996 um² of cells, 64.4%
     - 80,383
   * - r5_mutants
     - 592c680 and 6ad07ba, function checks only
     - 13
     - mutants of three draws after new tests, 30, 30 and 29 of 30 over all modules and 20, 20 and
       17 of 20 in control logic, four survivors that no input can show
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r6_hold
     - e45ad5b, ECO stage on the routed layout built at 592c680
     - 13
     - ECO stage, sign-off of slack and electrical
     - +17.5 ps
     - 0
     - +12.7 ps
     - not reported
     - 0 router violations, deck not run
     - not run (router's figure +0.3% in the ECO stage)
     - not run (1,139 hold buffers added in the ECO stage)
   * - r7_faults
     - 29b1f75, on the layout built at 592c680
     - 13
     - faults check only, 17 of 20 faults caught, 18 on the bench of adb7db0
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - r8_drc_seeds
     - 592c680, the GDS of that build
     - 13
     - DRC deck only, seeds 1 to 4, 262 of 595 windows drawn
     - not run
     - not run
     - not run
     - not run
     - 0 violations in every draw, 86,581 to 87,422 markers in stock rules not judged
     - not run
     - not run

   * - r9_signoff
     - 483e915, built from an empty folder
     - 13
     - whole sign-off with faults and goals, SIGNOFF PASS, figures recorded
     - +20.8 ps
     - 0
     - +12.1 ps
     - not reported
     - 0 violations, 87,530 markers in stock rules not judged
     - 12,105 um² of cells, 64.6%
     - 81,480

   * - r10_release
     - 280bbe2, built from an empty folder at 483e915
     - 13
     - release run, SIGNOFF FAIL on six faults that found no routed netlist; record passed
     - +20.8 ps
     - 0
     - +12.1 ps
     - not reported
     - 0 violations, 87,530 markers in stock rules not judged
     - 12,105 um² of cells, 64.6%
     - 81,480

   * - r11_release
     - b74daac, built from an empty folder
     - 13
     - release run, SIGNOFF PASS with faults 20 of 20 and record 19 of 19; hand-off built
     - +20.8 ps
     - 0
     - +12.1 ps
     - not reported
     - 0 violations, 87,530 markers in stock rules not judged
     - 12,105 um² of cells, 64.6%
     - 81,480

   * - r12_power_baseline
     - 7d8dcd2, the layout of r11_release
     - 13
     - power and IR drop checks only, both passed, 194.0 mW split by part as the baseline of
       release 1.1
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - r13_macro_gating
     - b922412 and af90ba4, the macro gating ECO on the layout of r11_release
     - 13
     - ECO routed, whole sign-off with record written; SIGNOFF FAIL on two planted faults, mended
       in 0925fc1; 100.2 mW
     - +21.3 ps
     - 0
     - +12.1 ps
     - not reported
     - 0 violations, 87,577 markers in stock rules not judged
     - 12,124 um² of cells, 64.6%
     - 81,626

   * - r14_release
     - 0925fc1, built from an empty folder
     - 13
     - release run of 1.0 and 1.1; 1.0 SIGNOFF PASS with faults 20 of 20 and record 19 of 19;
       1.1 SIGNOFF PASS with faults 3 of 3 and record 19 of 19; hand-off of both built
     - +20.8 ps (1.0), +21.3 ps (1.1)
     - 0
     - +12.1 ps
     - not reported
     - 0 violations, 87,530 and 87,577 markers in stock rules not judged
     - 12,105 and 12,124 um² of cells, 64.6%
     - 81,480 and 81,626

   * - r15_grade_study
     - 94fcc6f, the 1.15 GHz grade from an empty grade folder
     - 13
     - grade placed, clock tree and routed; setup by unit and the worst paths read at each stage
     - +20.9 ps (router's extraction, 870 ps)
     - 0
     - +12.5 ps (router's extraction)
     - not reported
     - 0 router violations
     - not reported
     - not reported

   * - r16_grade_signoff
     - c340c8b, on the build of r15_grade_study
     - 13
     - whole sign-off of the grade with record written; SIGNOFF FAIL on test=restart alone (bench,
       coverage, mutants, gatesim), 26 checks passed, faults 3 of 3; 102.1 mW
     - +21.9 ps (870 ps)
     - 0
     - +12.5 ps
     - not reported
     - 0 violations, 87,818 markers in stock rules not judged
     - 12,431 um² of cells, 65.2%
     - 84,081

   * - r17_release
     - 6fb43d0, built from an empty folder
     - 13
     - release run of the three configurations beside the lock; 1.0 SIGNOFF PASS (30 checks) and 1.1
       SIGNOFF PASS (31 checks), both byte for byte; the grade's run killed by memory, run again by
       hand: all checks pass but the four that run test=restart; grade hand-off built
     - +20.8 (1.0), +21.3 (1.1), +21.9 ps (1.2, 870 ps)
     - 0
     - +12.1, +12.1, +12.5 ps
     - not reported
     - 0 violations in each
     - 12,105, 12,124 and 12,431 um² of cells; 64.6%, 64.6%, 65.2%
     - 81,480, 81,626 and 84,081
   * - r18_grade_record
     - e2b886b; the grade laid out again at 6bf4fe3 (crossing bounds at 870 ps)
     - 13
     - the grade's whole run with --record and its own restart cases beside release 1.1's whole run;
       both SIGNOFF PASS (30 and 31 checks), faults 5 of 5, mutants 30 of 30 and 20 of 20 at 870 ps;
       memory peak 38.2 GB
     - +17.8 ps (1.2.1, 870 ps)
     - 0
     - +10.6 ps
     - not reported
     - 0 violations
     - 12,693 um² of cells, 65.7%
     - 86,019
   * - r19_release
     - d9b1705, a clean clone beside the lock built from an empty folder
     - 13
     - release run of 1.0, 1.1 and the grade (release 1.2.1) in one make signoff --release; all
       three SIGNOFF PASS (30, 31 and 31 checks), 1.0 and 1.1 byte for byte, the grade's figures as
       r18_grade_record's; memory peak 38.2 GB; grade hand-off built
     - +20.8 (1.0), +21.3 (1.1), +17.8 ps (1.2.1, 870 ps)
     - 0
     - +12.1, +12.1, +10.6 ps
     - not reported
     - 0 violations in each
     - 12,105, 12,124 and 12,693 um² of cells; 64.6%, 64.6%, 65.7%
     - 81,480, 81,626 and 86,019

   * - r20_square_place
     - edb1daf, the derivative from an empty folder
     - 13
     - the derivative's floorplan judged at placement and global route: no overflow after the
       router's extra iterations, no read path of the delay line under 50 ps once routed
     - +26.6 ps (ECO stage's extraction)
     - 0
     - +11.9 ps (ECO stage's extraction)
     - 0 after extra iterations
     - 0 router violations
     - not reported
     - not reported
   * - r21_square_record
     - a7458e7 (layout), 1d78d22 (configuration); faults at 84216e3
     - 13
     - the derivative's first whole run with --record: SIGNOFF PASS, 29 checks, record written;
       faults 6 of 6 run apart; a first whole run on edb1daf failed port_buffers
     - +22.6 ps (1.3)
     - 0
     - +10.1 ps
     - not reported
     - 0 violations, 93,559 markers in stock rules not judged
     - 12,331 um² of cells (128.8 um² of spares), 65.0%
     - 83,008 (1,022 spares)

   * - r22_release
     - 4e700b5, a clean clone beside the lock built from an empty folder
     - 13
     - release run of 1.3 in one make signoff --release: the derivative SIGNOFF PASS (31 checks,
       faults 6 of 6, record 19 of 19) with r21_square_record's figures; 1.0, 1.1 and the grade
       shown unchanged (sources, sums, lock and faults, project checks); memory peak 22.9 GB;
       hand-off built
     - +22.6 ps (1.3)
     - 0
     - +10.1 ps
     - not reported
     - 0 violations
     - 12,331 um² of cells (128.8 um² of spares), 65.0%
     - 83,008 (1,022 spares)
   * - r23_reset_fix
     - ae1afb3, layout by the flow of 77ddf2c
     - 13
     - release 1.4 laid out anew with a route repair stage, then two whole sign-off runs with
       --record: the first failed gatesim on a bank read count of the bench, the second SIGNOFF
       PASS (30 checks, faults 4 of 4) and wrote the record
     - +28.3 ps
     - 0
     - +12.8 ps
     - not reported
     - 2 router violations after the ECO stage, 0 after the repair; deck passed
     - 12,215 um² of cells, 64.8%
     - 81,415
   * - r24_fix_grade_square (1.2.2)
     - c0f9982, layout by the same commit at 7 threads
     - 13
     - the grade with release 1.4's reset fix laid out anew at 870 ps, and its first whole sign-off
       run with --record: SIGNOFF PASS (30 checks, faults 9 of 9), record written
     - +6.8 ps at 870 ps
     - 0
     - +12.4 ps
     - not reported
     - 0 router violations; deck passed
     - 12,246 um² of cells, 64.8%
     - 82,679
   * - r24_fix_grade_square (1.3.1)
     - c0f9982, layout by the same commit at 8 threads
     - 13
     - the derivative with release 1.4's reset fix laid out anew on its slot, and its first whole
       sign-off run with --record: SIGNOFF PASS (30 checks, faults 10 of 10), record written
     - +21.5 ps
     - 0
     - +13.1 ps
     - not reported
     - 0 router violations; deck passed
     - 12,217 um² of cells (129 um² of spares), 64.8%
     - 82,266 (1,022 spares)
   * - r25_release (1.4)
     - c168635, clean clone beside the lock, built from an empty folder
     - 13
     - make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS under the release bars (31 checks,
       faults 4 of 4, 19 of 19 figures within the record), layout byte for byte its record's
     - +28.3 ps
     - 0
     - +12.8 ps
     - not reported
     - 0 router violations after the repair; deck passed
     - 12,215 um² of cells, 64.8%
     - 81,415
   * - r25_release (1.2.2)
     - c168635, clean clone beside the lock, built from an empty folder
     - 13
     - make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS under the release bars (31 checks,
       faults 9 of 9, 19 of 19 figures within the record), layout byte for byte its record's
     - +6.8 ps at 870 ps
     - 0
     - +12.4 ps
     - not reported
     - 0 router violations; deck passed
     - 12,246 um² of cells, 64.8%
     - 82,679
   * - r25_release (1.3.1)
     - c168635, clean clone beside the lock, built from an empty folder
     - 13
     - make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS under the release bars (31 checks,
       faults 10 of 10, 19 of 19 figures within the record), layout byte for byte its record's
     - +21.5 ps
     - 0
     - +13.1 ps
     - not reported
     - 0 router violations; deck passed
     - 12,217 um² of cells (129 um² of spares), 64.8%
     - 82,266 (1,022 spares)

The records are:

- r1_trial_16_taps, the first layout at 16 taps, which set the tap count to 13 and fixed the clock
  slew, the shift-mode crossings and the scan port buffers.
- r2_13_taps, the 13-tap build, with its hold miss of 1.3 ps and its IR drop miss of 3.0047%.
- r3_first_signoff, the first whole sign-off run, which passed every check but the run record.
- r4_signoff, the whole sign-off run of the rebuilt block with the new scan chain ends and the ECO
  stage, which gave SIGNOFF PASS.
- r5_mutants, three draws of mutants, with the bank read rule, a restart train over every bank, short
  ``clk_smp`` resets and an overload case as the tests for their survivors.
- r6_hold, which found why the flow's hold margin did not reach sign-off and moved the ECO stage
  onto sign-off's extraction.
- r7_faults, the first planted faults of the project's checks and of the design review's fixes, with
  a bench that misses the fill counter's fault and a floorplan check that fails on the clean build.
- r8_drc_seeds, four more draws of the sampled DRC windows on one GDS, each without a violation.
- r9_signoff, the whole sign-off run of the layout with the input buffers at their pins and the
  ECO stage's hold repair, with the faults and the die-area goal judged, which renewed the record.
- r10_release, the release run, which failed only because six planted faults found no routed
  netlist in a build from an empty folder, and the hand-off built on it.
- r11_release, the release run repeated on a clean checkout built from an empty folder, which gave
  SIGNOFF PASS under the release bars, and the hand-off of release 1.0 built on it.
- r12_power_baseline, the power and drop checks alone on the build of release 1.0, with its power
  by part, the chip enable duty of every bank and the macro clock figures at FF, as the baseline
  of release 1.1.
- r13_macro_gating, the ECO that gates the macro clocks on the layout of release 1.0, its gate
  stage and repair, the three goldens tried for its equivalence check, and its first whole
  sign-off run, which wrote its record.
- r14_release, the release run of both releases on a clean checkout built from an empty folder,
  and the hand-off sets of 1.0 and 1.1 built on it.
- r15_grade_study, the 1.15 GHz grade through placement, the tree and routing, with its endpoints
  under 50 ps by unit and its worst paths, all closed by layout.
- r16_grade_signoff, the grade's first whole sign-off run, which wrote its record and found the
  locked restart case tied to the released clock ratio.
- r17_release, the release run of the three configurations on a clean checkout built from an
  empty folder beside the lock, and the grade's hand-off built on it.
- r18_grade_record, the grade with its own restart cases and crossing bounds at 870 ps in its first
  whole run, with its own coverage and mutants, which renewed its record, and the machine's memory
  measured with release 1.1's whole run beside it, from which make signoff's schedule is fixed.
- r19_release, the release run of release 1.2.1: releases 1.0, 1.1 and the grade signed off under
  the release bars in one make signoff on a clean clone beside the lock, with its memory, length
  and exit status, and the grade's hand-off built on it.
- r20_square_place, the derivative's floorplan at placement and global route, with its endpoints
  under 50 ps by unit and its placed picture.
- r21_square_record, the derivative's first whole sign-off run, which wrote its record, and the
  run before it that found three input ports without a buffer.
- r22_release, the release run of release 1.3: the derivative signed off under the release bars and
  the earlier releases shown unchanged in one make signoff on a clean clone beside the lock, with
  its memory, length and exit status, and the derivative's hand-off built on it.
- r23_reset_fix, release 1.4's new layout with the route repair stage that cleared its two shorts,
  and its first whole sign-off runs, of which the second passed and wrote its record.
- r24_fix_grade_square, releases 1.2.2 and 1.3.1: the grade and the derivative with release 1.4's
  reset fix, laid out anew, their first whole sign-off runs, which wrote their records, and the
  fix's bench runs failing on the copies of releases 1.2.1 and 1.3.
- r25_release, the release run of releases 1.4, 1.2.2 and 1.3.1: the three signed off under the
  release bars one after another in one make signoff on a clean clone beside the lock, releases 1.0
  and 1.1 shown unchanged, with its memory, length and exit status, and the hand-off sets of 1.2.2
  and 1.3.1 built on it.

Area is sign-off's cell area without the 22,471.7 um² of macros, and utilisation is sign-off's
figure over the core, macros included. Placed cells are sign-off's ``placed_cells``.
