r18_grade_record: the grade's first whole run with its own restart cases, beside release 1.1's
==============================================================================================

The 1.15 GHz grade with its own restart cases and its crossing bounds at 870 ps (release 1.2.1,
Silverweed-SIC specification, section Release 1.2.1), signed off in one whole run with ``--record``,
and the machine's memory measured while release 1.1's whole run went beside it (design review,
DR-18 to DR-22).

What ran
--------

In the working tree at commit 6bf4fe3, ``make grade-1150 THREADS=8`` laid the grade out again from
synthesis, since its constraints had changed (the five crossing bounds at 870 ps). Release 1.1's
build in the same tree was the one of the last release run: ``make released-check`` passed on it
(both sums equal ``r14_release``'s). Then, at commit e2b886b, which adds the grade's planted faults
and removes the emptied ``tb/pending``, the two sign-off runs started together under
``scripts/memory_log.py``, from 10:01:37::

    signoff run signoff/sic_1150.toml -j 5 --record
    signoff run signoff/sic_macro_gating.toml -j 5

Both ended with exit 0 after 11,281 s (3 h 8 min). From 11:47 to about 12:00 (minutes 105 to 119)
the project's checks on the grade's build (``make grade-1150-checks THREADS=4``) ran beside them;
their memory is in the machine's figures below. Later commits up to the record change tools/,
CI's targets, the specification and make signoff's schedule, none of which the two runs read.

Verdicts
--------

The check lines of both runs are in ``runs/r18_grade_record/signoff_sic_1150.txt`` and
``signoff_sic_macro_gating.txt``::

    PASS  coverage     3 of 3 items passed, 917 s
    PASS  bench        16 of 16 items passed, 1391 s
    PASS  gatesim      24 of 24 items passed, 3840 s
    PASS  mutants      2 of 2 items passed, 4591 s
    PASS  faults       5 of 5 items passed, 6406 s
    SIGNOFF PASS sic_1150: 30 passed; not applicable: antenna, rebuilt, levels, record

    PASS  faults       3 of 3 items passed, 6130 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sic_macro_gating: 31 passed; not applicable: antenna, rebuilt, levels

The grade's run is no release run (no ``--release``), and its record check is not applicable
because ``--record`` wrote the record: its rows in ``runs/signoff.csv`` are renewed from this run.

The grade's bench, coverage and mutants
----------------------------------------

The grade's design file runs ``+test=restart +case=restart_1150`` in place of ``+test=restart``;
the run is named ``run/test=restart,case=restart_1150`` and passed, as did the 11 other runs, on the
RTL and in all 24 gate-level runs (both netlists, three random starts and all ones).

- ``coverage`` at 870 ps on the grade's bench: 98.659% of lines (1,030 of 1,044) and 97.384% of
  branches (484 of 497), against the bar of 90%.
- ``mutants`` at 870 ps on the grade's bench, the default draw: 30 of 30 over all modules and 20
  of 20 in control logic (bars 26 of 30 and 14 of 20), none proved equivalent, no survivor. Mutant
  14 (``u_delay_line.g_bank[8].u_sram.u_capture_gate.u_icg`` with its clock inverted) was caught by
  ``test=restart,case=restart_1150``, as were four others.

The grade's planted faults
--------------------------

All five were caught (``faults``, 5 of 5):

============================  ========================================================================
fault                         caught by
============================  ========================================================================
dr21_released_restart_run     ``bench:run/test=restart``: 15,597 errors; the released cases at 870 ps
dr18_grade_mutant14           ``bench:run/test=restart,case=restart_1150``: 0 candidate origins
                              match the 56 beats of the window after write 58
dr15_released_clock_stage     ``equiv:macros``: 32 of 2,400 macro inputs (the macro clocks) differ
period_held                   ``slack:setup/func/SS``: -17.7 ps, out_tready to u_error.fill[3],
                              59 of 25,235 endpoints miss
dr13_grade_weak_gate          ``electrical:slew/func/SS``: 33 pins over, worst 388.3 ps at an
                              ICGx1's GCLK (limit 320 ps)
============================  ========================================================================

Figures
-------

Against the grade's first record, ``r16_grade_signoff`` (release 1.2's layout, crossing bounds at
909 ps). The grade's synthesis reads its functional constraints, so the new bounds gave a new
netlist (71,910 cells in place of 71,577) and a new layout.

========================================  ====================  ====================
figure                                    r16_grade_signoff     r18_grade_record
========================================  ====================  ====================
setup slack, functional, SS               +21.9 ps              +17.8 ps
hold slack, FF                            +12.5 ps              +10.6 ps
setup slack, scan shift, SS               +5.29 ns              +5.29 ns
power (estimate)                          102.1 mW              106.4 mW
static IR drop (estimate)                 1.22%                 0.78%
placed cells                              84,081                86,019
cell area                                 12,431 um2            12,693 um2
utilisation                               65.2%                 65.7%
clk_smp skew, port registers              35.5 ps, 23.6 ps      37.3 ps, 24.2 ps
router violations, DRC violations         0, 0                  0, 0
SLVT, RVT / LVT of logic cells            0, 51.2% / 48.8%      0, 51.3% / 48.7%
========================================  ====================  ====================

The worst setup path at SS runs from ``u_farrow.y[1][3]`` to ``u_rotator.product_qc[17]`` (+17.8
ps); the worst hold path at FF from ``u_farrow.g_part[1].d3[1]`` to
``u_delay_line.position_word[0][5]`` (+10.6 ps). Both are in ``runs/r18_grade_record/setup_SS.txt``
and ``hold_FF.txt``. The five crossing bounds at 870 ps have 659.4 ps of slack or more at SS: timed
on the grade's routed database and extraction with its constraints (``make grade-1150-crossings``,
run on the same build after the run), the worst path under each is
659.4 ps (bundle captures), 689.6 and 703.1 ps (first stages from clk_cfg and from clk_smp), 698.9
ps (snapshot captures) and 775.8 ps (reset pins). The flow read +17.6 ps of setup and +10.6 ps of
hold at its ECO stage.

Memory
------

``runs/r18_grade_record/memory.txt`` gives the maximum of each 5-minute window. The machine's memory
in use peaked at 38,216 MB of its 47 GB, 11 minutes in, when both runs were in their early checks;
each run's process tree peaked at 18,877 MB (the grade, at minute 36) and 19,491 MB (release 1.1,
at minute 11). From minute 60 on, the two used 19 to 29 GB together; their planted faults ran
from about minute 80 to the end.

So the grade's whole run fits beside release 1.1's with 9 GB to spare, and ``make signoff`` keeps
two sign-off runs side by side: the grade and 1.1 first, and release 1.0 in the first slot that
frees (commit 63d0b35). Release 1.0 beside 1.1 took at most 42 GB in ``r17_release``. Release 1.0
beside the grade has not been measured; each run's tree peaks under 20 GB, so by that reasoning it
stays under the 1.0 and 1.1 pair's figure. A release run on this schedule takes about the pair's
3 h 8 min, then release 1.0's run, which took 57 minutes alone in ``r14_release``, and the
project's checks: about 4 h 30 min in all, with the layouts.

The project's checks on the grade's build
-----------------------------------------

``make grade-1150-checks THREADS=4`` on the same build passed: the grade's cases regenerated byte
for byte, the constraint check passed (6 lines changed), the 16 scan chains shifted (1,718 cycles),
no unknown control or scan output on the RTL, synthesized and routed netlists, 0 SLVT in DEF,
netlist and GDS, both proofs EQUIVALENT (42 s and 5 s), the floorplan and scan-chain check, the
route check (0 router violations, 0 unrouted nets), and the clock and tap reports. The macro clock
reports give ICGx4 on all 32 banks, gate enable setup at least +118.7 ps at SS and hold at least
+115.8 ps at FF, and no macro input under 42 ps of hold at SS (414 of 2,368 at FF, where the worst
is +13.4 ps).

Not run
-------

- Not a release run: no ``--release`` and no clean clone. The release run of release 1.2.1 is a
  separate run.
- Release 1.0 beside the grade was not run.
- The grade's view check and hand-off were not built on this layout.
