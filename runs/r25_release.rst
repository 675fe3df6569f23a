r25_release: release run of 1.4, 1.2.2 and 1.3.1
================================================

The release run of releases 1.4, 1.2.2 and 1.3.1 (Silverweed-SIC specification, sections Release
1.4, and Releases 1.2.2 and 1.3.1): one ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a
clean clone of commit c168635 beside the lock, so that the sign-off command's lock check applied,
with no build folder.

What ran
--------

From 06:12:14 the target checked that the sources of releases 1.0 and 1.1 are unchanged since their
release commits, built the kit, synthesized the patched copies of releases 1.1 and 1.4, built
release 1.0 to GDS with the macro gating ECO on it, the grade, the derivative and release 1.4 side
by side (13 minutes), and checked release 1.0's and 1.1's databases, DEF, GDS and netlists against
their recorded sums. It then ran the whole sign-off runs of releases 1.4, 1.2.2 and 1.3.1 under the
release bars one after another (06:25 to 06:55, 06:55 to 08:07, 08:07 to 08:35), beside the lock
and faults runs of releases 1.1 and 1.0 (06:25 to 06:57), and at last the project's checks on the
five builds. The whole target ran under ``scripts/memory_log.py``. No run was killed, stopped or
run again by hand.

The target ended at 08:52 with make's exit status 0 after 9,601 s (2 h 40 min), its last line
``signoff: sign-off runs exit 0, project checks exit 0``.

The project's checks, ``make -k -j 5 checks macro-gating-checks grade-1150-checks square-checks
reset-fix-checks``, passed on the five builds: the 16 scan chains shifted 1,718 cycles on each (on
the derivative with its 146 spare flops passed over); the four-state runs on the RTL, synthesized
and routed netlists of each left no ``clk_smp`` or ``clk_cfg`` sample unknown; the Vt report found
no SLVT instance in the DEF, netlist or GDS of any (RVT 56.8%, 52.8%, 56.6% and 58.5% of the cells
in releases 1.0, 1.2.2, 1.3.1 and 1.4); every equivalence proof was equivalent; the floorplan
checks, route checks, the grade's cases and constraints checks, and the derivative's spare checks
(1,022 spares in 73 modules, farthest free point 23.10 um) and route proof passed.

Layouts
-------

Each layout is byte for byte the one its first whole run signed off:

=============  =========================  ==================================  ====================
release        database                   sum (first 16 digits)               as in
=============  =========================  ==================================  ====================
1.4            ``reset_fix/11_drc.odb``   7f39b045511829ab                    ``r23_reset_fix``
1.2.2          ``grade_1150/10_eco.odb``  ff384513bf931676                    ``r24_fix_grade_square``
1.3.1          ``square/10_eco.odb``      2a8aa55f1beb7994                    ``r24_fix_grade_square``
=============  =========================  ==================================  ====================

Releases 1.0 and 1.1 rebuilt byte for byte (``make released-check``: ``build/flow/10_eco.odb``
fa06c4aa..., ``build/eco/macro_gating/2_repair.odb`` 8e76b123...).

The release configurations
--------------------------

Each run was a release run (``release: true`` in its report), left no check not run, and ended in
``SIGNOFF PASS``::

    SIGNOFF PASS sic_reset_fix: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sic_1150: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sic_square: 31 passed; not applicable: antenna, rebuilt, levels

In each, 19 of 19 recorded figures lay within the record, and every figure equals that of the
layout's first whole run but for the RTL simulation's time: release 1.4's those of
``r23_reset_fix`` (setup +28.3 ps at SS, hold +12.8 ps at FF, 101.8 mW), now with the final bench
patch, and the grade's and the derivative's those of ``r24_fix_grade_square`` (grade: setup +6.8 ps
at 870 ps, hold +12.4 ps, 103.2 mW; derivative: setup +21.5 ps, hold +13.1 ps, 100.4 mW).

=============  ==================  ===============================  ==============
release        planted faults      of which release 1.4's           faults' length
=============  ==================  ===============================  ==============
1.4            4 of 4              4                                167 s
1.2.2          9 of 9              4, on the grade's copy           2,732 s
1.3.1          10 of 10            4, on release 1.4's copy         266 s
=============  ==================  ===============================  ==============

Every check line is in ``runs/r25_release/signoff_lines.txt``.

Earlier releases
----------------

Sources (``make released-sources``)::

    released-unchanged: PASS release 1.1: the 110 files that signoff/sic_macro_gating.toml and its design file name are unchanged since 0925fc1, 1 of them in commands with changed comments; 10 files added in named folders
    released-unchanged: PASS release 1.0: the 117 files that signoff/sic.toml and its design file name are unchanged since b74daac, 1 of them in commands with changed comments; 10 files added in named folders

Built files (``make released-unchanged``)::

    released-unchanged: PASS release 1.1: 3 of 6 sums equal r14_release's, 3 equal sums first recorded after the release run
    released-unchanged: PASS release 1.0: 3 of 5 sums equal r14_release's, 2 equal sums first recorded after the release run

Lock and faults under the current scripts (``--only lock,faults``, which the command runs without
the release bars): release 1.1 2 of 2 and 3 of 3 (1,632 s), release 1.0 3 of 3 and 18 of 18
(243 s). Releases 1.2.1 and 1.3 are no longer built by the tree and were not checked; they rebuild
at their release commits d9b1705 and 4e700b5.

Hand-off
--------

``make grade-1150-handoff HANDOFF_RUN=r25_release`` wrote release 1.2.2's hand-off set on the
clone's build while the derivative's whole run was going (08:13, a clean tree at c168635), and
``make square-handoff HANDOFF_RUN=r25_release`` wrote release 1.3.1's after the target ended; ``make
grade-1150-view-check`` and ``make square-view-check`` timed each against its block. Manifests and
view check tables are in ``runs/r25_release``. Release 1.4's hand-off set is the one of
``r23_reset_fix``, on the same layout.

==============  =========================================  ===================================
release         LEF                                        view check
==============  =========================================  ===================================
1.2.2           byte for byte release 1.1's                PASS, 4,488 arcs within 5 ps; the
                                                           largest 4.51 ps, ``out_tready``
                                                           setup at SS, pessimistic
1.3.1           byte for byte release 1.3's                PASS, 4,488 arcs within 5 ps; the
                                                           largest 4.78 ps, ``out_tready``
                                                           setup at SS, pessimistic
==============  =========================================  ===================================

Memory and length
-----------------

``build/signoff_memory.log`` ends::

    # peak MB: machine=26807 target=26397 sic_macro_gating=5374 sic_reset_fix=22902 sic=10386 sic_1150=22899 sic_square=24163; 9601 s; exit 0

The machine's memory in use peaked at 26,807 MB of its 47 GB. The whole runs' trees peaked at
22,902 MB (1.4), 22,899 MB (1.2.2) and 24,163 MB (1.3.1), the earlier releases' lock and faults runs
at 5,374 MB (1.1) and 10,386 MB (1.0). The layouts took 13 minutes, the whole runs 30, 72 and 28
minutes one after another, and the project's checks 17 minutes after them. The grade's run is the
longest for its planted faults (2,732 s), most of them in the clean runs of ``slack`` and
``electrical`` beside which the faults are judged.
