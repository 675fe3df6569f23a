r19_release: release run of 1.0, 1.1 and the 1.15 GHz grade (release 1.2.1)
=============================================================================

The release run of release 1.2.1 (Silverweed-SIC specification, section Release 1.2.1; design
review, DR-18, DR-21 and DR-22): one ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean
clone of commit d9b1705 beside the lock, so that the sign-off command's lock check applied, with
no build folder.

What ran
--------

From 13:41:11 the target built the kit, then release 1.0 to GDS with the macro gating ECO on it,
and beside them the grade from synthesis to GDS (14 minutes in all); checked that releases 1.0 and
1.1 rebuilt byte for byte; ran the three sign-off runs two side by side at five jobs each, the
grade and release 1.1 from 13:55:13 and release 1.0 in the first slot that freed, from 16:55:42;
and then ran the project's checks on the three builds. The whole target ran under
``scripts/memory_log.py``.

The target ended at 18:52:43 with make's exit status 0 after 18,692 s (5 h 12 min), its last
line ``signoff: sign-off runs exit 0, project checks exit 0``. No run was killed, stopped or run
again by hand.

Released builds
---------------

``make released-check`` in the release run::

    released-check: PASS: build/flow/10_eco.odb fa06c4aa30fe20339825bd260dc747c59e069537089834fc1578f38e2bdc2d93
    released-check: PASS: build/eco/macro_gating/2_repair.odb 8e76b12399bd8daaa7832effebe58d496c511961bd41e5ba00103eee3307ca0a

These are the sums in ``r14_release``'s hand-off manifests: release 1.0's ECO-stage database and
release 1.1's repaired database rebuilt byte for byte from the clean clone, with the grade's new
constraints, cases and make rules in the tree. The grade's layout is the one ``r18_grade_record``
signed off: its sign-off figures and its worst setup and hold path reports (below) are the same to
the last digit.

Verdicts
--------

The check lines of each run, taken from its report in the order the checks ended, are in
``runs/r19_release/signoff_sic.txt``, ``signoff_sic_macro_gating.txt`` and
``signoff_sic_1150.txt``. All three were release runs (``release: true`` in each report), none
left a check not run, and all three ended in ``SIGNOFF PASS``::

    SIGNOFF PASS sic: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS sic_macro_gating: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sic_1150: 31 passed; not applicable: antenna, rebuilt, levels

========================  =====================  =====================  =====================
run                       1.0, ``sic``           1.1,                   1.2.1, ``sic_1150``
                                                 ``sic_macro_gating``
========================  =====================  =====================  =====================
ran                       16:55:42 to 18:17:32   13:55:13 to 16:55:24   13:55:13 to 17:03:25
length                    1 h 22 min             3 h 0 min              3 h 8 min
planted faults caught     20 of 20               3 of 3                 5 of 5
goals met                 3 of 3                 4 of 4                 4 of 4
record                    19 of 19 within        19 of 19 within        19 of 19 within
setup slack, SS           +20.8 ps               +21.3 ps               +17.8 ps (870 ps)
hold slack, FF            +12.1 ps               +12.1 ps               +10.6 ps
placed cells              81,480                 81,626                 86,019
power (estimate)          194.0 mW               100.2 mW               106.4 mW
========================  =====================  =====================  =====================

Releases 1.0 and 1.1 repeat the figures of ``r14_release`` to the last digit. The grade's run is
its first under the release bars with its record applied: 19 of 19 recorded figures lay within the
rows that ``r18_grade_record`` wrote.

The grade
---------

The grade's design file runs ``+test=restart +case=restart_1150``; that run passed on the RTL and
in all 24 gate-level runs. ``coverage`` at 870 ps on the grade's bench gave 98.659% of lines (1,030
of 1,044) and 97.384% of branches (484 of 497); ``mutants`` at 870 ps, the default draw, 30 of 30
and 20 of 20 (bars 26 of 30 and 14 of 20), none proved equivalent. Its planted faults:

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

The worst setup path at SS runs from ``u_farrow.y[1][3]`` to ``u_rotator.product_qc[17]``, +17.8
ps; the worst hold path at FF from ``u_farrow.g_part[1].d3[1]`` to
``u_delay_line.position_word[0][5]``, +10.6 ps. Both are in ``runs/r19_release/grade_setup_SS.txt``
and ``grade_hold_FF.txt``, and are byte for byte the reports of ``r18_grade_record`` below their
headers.

Memory and length
-----------------

``build/signoff_memory.log`` of the release run ends::

    memory_log: peak MB machine=38211 sic_macro_gating=22032 sic_1150=19741 sic=19214; 18692 s; exit 0 (log build/signoff_memory.log)

The machine's memory in use (MemTotal less MemAvailable) peaked at 38,211 MB of its 47 GB at
14:07:36, 12 minutes after the grade's and release 1.1's runs started, as in ``r18_grade_record``
(38,216 MB at minute 11). Each run's process tree peaked at 19,741 MB (the grade, 14:06), 22,032 MB
(release 1.1, 14:38) and 19,214 MB (release 1.0, 17:03, while the grade's run was in its last
minutes). From 17:16 to 17:43 a CI run of ``.ci/run`` on another clean clone went beside release
1.0's run at lower priority and under a memory cap of 22 GB (its peak 16.8 GB); the machine's
column includes it, and the logger, which names a tree by the configuration on its command line,
counted CI's function checks of ``sic_1150`` and ``sic_macro_gating`` (about 1 GB each) under
those names from 17:23 to 17:33, after the release run's own runs of them had ended. Neither
changes a peak. The sign-off runs took 4 h 22 min (13:55:13 to 18:17:32) and the project's checks
35 minutes after them.

Project checks
--------------

``make -k -j 3 checks macro-gating-checks grade-1150-checks`` passed on the three builds: the
grade's cases regenerated byte for byte (``grade-1150-cases: PASS, restart_1150 restart_1150_far
regenerate byte for byte``); the grade's constraints are the released ones with 6 lines changed,
the ``clk_smp`` period and the five crossing bounds; the 16 scan chains shifted 1,718 cycles on
each build; the four-state runs on the RTL, synthesized and routed netlists of each left no
``clk_smp`` or ``clk_cfg`` sample unknown (9 of 9); the Vt report found no SLVT instance in the DEF,
netlist or GDS of any build (the grade's logic RVT 51.3%, LVT 48.7%); all six equivalence proofs
ended EQUIVALENT (RTL against synthesis in 34, 45 and 44 s for 1.0, 1.1 and the grade; synthesis
against the routed netlist in 4, 707 and 6 s); the grade's floorplan and scan-chain check and its
route check (0 router violations, 0 unrouted nets, setup +17.61 ps and hold +10.60 ps at the ECO
stage) passed; and the clock and tap reports were written.

Hand-off
--------

After the target ended, ``make grade-1150-handoff HANDOFF_RUN=r19_release THREADS=8`` in the same
clone wrote the grade's set in 79 s. Its manifest names run ``r19_release``, commit d9b1705
(``d9b1705b85268b39f7429760618f48f11b190a94``), a clean tree and the grade's ECO-stage database
(``659997f7...``); its LEF is byte for byte releases 1.0's and 1.1's (sum ``e83a24a9...`` in
``r14_release``'s manifests), so the grade takes 1.1's place in the chip's floorplan. ``make
grade-1150-view-check THREADS=8`` then timed the views against the routed grade at SS and FF and
passed::

    view_check: PASS: 4488 arcs within 5 ps, LEF matches the layout

The largest difference was 1.78 ps (``scan_in`` setup at FF, pessimistic for the top). Release
1.2's views had failed on ``out_tready`` hold at SS by 11.03 ps (``r17_release``); on this layout
the same arc differs by 0.29 ps. The asynchronous reset inputs are timed only in the block, against
their ``set_max_delay`` bounds (790.7 and 775.8 ps of setup slack at SS).

Not run
-------

- DRC on the whole die: each run's deck ran on its default 119 of 595 windows.
- LVS with device extraction, any check inside the SRAM macros, timing of the macros at corners
  other than typical, and gate-level simulation with timing, as in every release.
- Release 1.0 beside 1.1 for the whole of its run: on this schedule it ran beside the grade's last
  8 minutes and, from 17:16 to 17:43, beside a CI run at lower priority.
