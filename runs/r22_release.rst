r22_release: release run of 1.3, the derivative on the near-square slot
=======================================================================

The release run of release 1.3 (Silverweed-SIC specification, section Release 1.3; design review,
DR-23 to DR-26): one ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of commit
4e700b5 beside the lock, so that the sign-off command's lock check applied, with no build folder.

What ran
--------

From 22:46:30 the target checked that the earlier releases' configurations, constraints, design
files and RTL were unchanged since their release commits, built the kit, release 1.0 to GDS with
the macro gating ECO on it, the grade and the derivative side by side (16 minutes), and checked
that the earlier releases' databases, DEF, GDS and netlists equal their recorded sums. It then ran
the derivative's whole sign-off under the release bars beside the earlier releases' ``lock`` and
``faults``, release 1.1's first and then the grade's and 1.0's as slots freed, and at last the
project's checks on all four builds. The whole target ran under ``scripts/memory_log.py``, which
counts only its own process tree.

The target ended at 02:14:30 with make's exit status 0 after 12,479 s (3 h 28 min), its
last line ``signoff: sign-off runs exit 0, project checks exit 0``. No run was killed, stopped or run again by hand.

The derivative
--------------

The derivative's run was a release run (``release: true`` in its report), left no check not run,
and ended in ``SIGNOFF PASS``::

    SIGNOFF PASS sic_square: 31 passed; not applicable: antenna, rebuilt, levels

Its check lines are in ``runs/r22_release/signoff_sic_square.txt``. Its 105 figures equal those of
``r21_square_record`` but for the RTL simulation's time, so 19 of 19 recorded figures lay within
its record: setup +22.6 ps at SS, hold +10.1 ps at FF, 101.6 mW, 83,008 placed cells of which 1,022
spares, port register skew 9.7 ps. The layout is byte for byte the one that ``r21_square_record``
signed off (ECO-stage database ``77b03a41...``), rebuilt at 8 threads from the clean clone. Its six
planted faults were caught:

============================  ========================================================================
fault                         caught by
============================  ========================================================================
pin_edge                      the floorplan check: ``pin out_tvalid is on the south edge, expected
                              north``
outline_turned                the floorplan check: ``is not the slot's 235.440 x 237.600 um``
dr23_flop_renamed_spare       the floorplan check: ``1 scan flops are on no chain``
dr23_spare_named_apart        the spare check: ``instances named spare_* that are not listed: 1``
dr23_spare_untied             the spare check: ``spare inputs off their module's tie nets: 1``
dr15_released_clock_stage     ``equiv:macros``: 32 of 2,400 macro inputs (the macro clocks) differ
============================  ========================================================================

Coverage gave 98.659% of lines and 97.384% of branches on release 1.1's design file, and mutants 30
of 30 and 20 of 20.

Earlier releases
----------------

Sources, in ``make released-sources``::

    released-unchanged: PASS release 1.1: the 110 files that signoff/sic_macro_gating.toml and its design file name are unchanged since 0925fc1; 10 files added in named folders
    released-unchanged: PASS release 1.2.1: the 123 files that signoff/sic_1150.toml and its design file name are unchanged since d9b1705
    released-unchanged: PASS release 1.0: the 117 files that signoff/sic.toml and its design file name are unchanged since b74daac; 10 files added in named folders

The ten added files are the grade's restart cases in ``tests/cases``. The specification, which the
design files name, is reported as changed and not compared, since sign-off checks only that it
exists. The same check was seen to fail on a changed constraint line (commit 3d0b00b).

Built files, in ``make released-check`` and ``make released-unchanged``::

    released-check: PASS: build/flow/10_eco.odb fa06c4aa30fe20339825bd260dc747c59e069537089834fc1578f38e2bdc2d93
    released-check: PASS: build/eco/macro_gating/2_repair.odb 8e76b12399bd8daaa7832effebe58d496c511961bd41e5ba00103eee3307ca0a
    released-unchanged: PASS release 1.1: 3 of 6 sums equal r14_release's, 3 equal sums first recorded after the release run
    released-unchanged: PASS release 1.2.1: 1 of 6 sums equal r19_release's, 5 equal sums first recorded after the release run
    released-unchanged: PASS release 1.0: 3 of 5 sums equal r14_release's, 2 equal sums first recorded after the release run

For releases 1.0 and 1.1 the database, the GDS (with ``r14_release``'s write dates) and the routed
netlist equal the sums in ``r14_release``'s manifests; the grade's database equals the 8 digits that
``r19_release`` recorded. The DEF and synthesized netlist of each, the built design files and the
grade's GDS and routed netlist equal the sums first recorded at commit 3d0b00b
(``runs/released``), since no release run had recorded them.

Lock and faults under the current scripts, each ``signoff run ... --only lock,faults`` (the command
refuses ``--release`` with ``--only``):

========================  =====================  =====================  =====================
configuration             lock                   faults                 length of faults
========================  =====================  =====================  =====================
1.1, sic_macro_gating     2 of 2                 3 of 3                 5,362 s
1.2.1, sic_1150           3 of 3                 5 of 5                 5,453 s
1.0, sic                  3 of 3                 18 of 18               397 s
========================  =====================  =====================  =====================

Release 1.0's two release-only faults (scan shift) are not planted without the release bars; the
scan shift check itself ran among the project's checks.

Memory and length
-----------------

``build/signoff_memory.log`` of the release run ends::

    # peak MB: machine=22903 target=22398 sic_macro_gating=5321 sic_square=20763 sic_1150=8802 sic=9066; 12479 s; exit 0

The machine's memory in use peaked at 22,903 MB of its 47 GB at 23:15, half an hour into the
derivative's run, with release 1.1's faults beside it; the target's own tree peaked at 22,398 MB.
The derivative's run peaked at 20,763 MB, and the earlier releases' lock and faults runs at
5,321 MB (1.1), 8,802 MB (the grade) and 9,066 MB (1.0). The layouts took 16 minutes, the
derivative's run 1 h 20 min (23:00 to 00:20, its faults 463 s), the earlier releases' faults ran
until 01:44 (1.1 from 23:00, 5,362 s; the grade from 00:13, 5,453 s; 1.0 397 s), and the project's
checks took 30 minutes after them.

Project checks
--------------

``make -k -j 4 checks macro-gating-checks grade-1150-checks square-checks`` passed on the four
builds: the 16 scan chains shifted 1,718 cycles on each (on the derivative with its 146 spare flops
passed over); the four-state runs on the RTL, synthesized and routed netlists of each left no
``clk_smp`` or ``clk_cfg`` sample unknown; the Vt report found no SLVT instance in the DEF, netlist
or GDS of any build; the RTL proofs of 1.0, 1.1 and the grade and the route proofs of all four
ended EQUIVALENT (the derivative's with its listed spares taken off and 11,512 registers paired
by name, in 8 s); the grade's cases regenerated byte for byte and its constraints are the released
ones with 6 lines changed; the floorplan checks of the grade and the derivative passed (the
derivative: the slot, 8 columns and 4 rows, chains of 730 and 731 flops with 3,517 set by reset);
the derivative's spare check passed on its placed and routed DEF; the route checks of the grade and
the derivative passed; and the clock and tap reports were written.

Hand-off
--------

After the derivative's run had ended, while the grade's faults ran, ``make square-handoff
HANDOFF_RUN=r22_release THREADS=8`` in the same clone wrote the derivative's set. Its manifest
(``runs/r22_release/handoff_1_3.MANIFEST``) names run ``r22_release``, commit 4e700b5, a clean tree
and the ECO-stage database ``77b03a41...``. ``make square-view-check`` then timed the views against
the routed block at SS and FF and passed::

    view_check: PASS: 4488 arcs within 5 ps, LEF matches the layout

The largest difference was 4.47 ps, ``out_tready`` hold at SS, pessimistic for the top.

Not run
-------

- DRC on the whole die: the deck ran on its default 116 of 576 windows.
- LVS with device extraction, any check inside the SRAM macros, timing of the macros at corners
  other than typical, and gate-level simulation with timing, as in every release.
- The earlier releases' whole runs, which ``make signoff-all`` keeps; their figures rest on their
  own release runs and on the sums above.
