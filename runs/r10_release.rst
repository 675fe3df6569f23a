r10_release: release run, failed on the planted faults
=======================================================

We cloned commit 483e915 into a clean folder, built the block from an empty build folder with
``make gds`` (9 minutes on a loaded machine), moved the checkout to commit 280bbe2, which adds only
the record of ``r9_signoff``, and ran the sign-off command with ``--release``. The run took 50
minutes. Every check passed but the faults, and the figures lay within the record's bounds::

    PASS  goals        3 of 3 items passed, 0 s
    ERROR faults       14 of 20 items passed, 349 s
            error scan_enable_tied: the command fails without the fault: make: *** [Makefile:123: scan-shift] Error 1
            error vt_slvt_def: the command fails without the fault: make: *** [Makefile:131: vt-report] Error 1
            error four_state_chain_end: the command fails without the fault: make: *** [Makefile:128: four-state] Error 1
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL sic (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

Six faults could not be judged: the two scan shift faults, the three of the Vt report and the
four-state fault. Their commands failed on the clean copy too, with ``build/checks/netlist.v is
missing``. Each fault's command runs its check with the built files marked as up to date, so it
finds the routed netlist only where a build step wrote it before the sign-off run. In
``r9_signoff`` the hand-off had written it first, so the faults passed there. ``make signoff`` ran
``make gds`` alone before the sign-off command, so a whole run from an empty folder could never
judge these faults. From commit e9af493 on, ``make signoff`` writes the netlist with the GDS. We did
not rerun the release: its faults alone took 349 s here, but a release run repeats every check and
would have taken about an hour more. The release stays open, and 1.0 is not tagged.

``signoff run signoff/sic.toml --only faults`` on the same build, once the netlist was written, gave
``PASS faults 18 of 18 items passed, 366 s``, with the four of those six faults that are not
release-only among them. The two scan shift faults, planted only at a release, were not planted.

``make handoff HANDOFF_RUN=r10_release`` on the same build wrote the whole hand-off set, and its
manifest records commit 280bbe2 with a clean tree. The netlist, the LEF and the three Liberty views
are byte for byte those of ``r9_signoff``'s hand-off, and so is the ECO stage's DEF. The SPEF
differs only in its date line. The GDS differs in 1,248 bytes, which we did not trace further
(GDS records carry dates). ``make view-check`` failed on one arc, as on ``r9_signoff``'s hand-off::

    view_check: FAIL: SS: out_tready setup (late_fall) differs by -7.06 ps, pessimistic (block 805.77, view 798.71)

The figures equal those of ``r9_signoff``: setup +20.8 ps at SS, hold +12.1 ps at FF, 81,480 placed
cells, 12,105 um2 of cells, 0.95% of static drop (estimate) and 194.0 mW (estimate), with 87,530
markers in stock DRC rules, not judged. The project's own checks were not run on this build; they
ran on ``r9_signoff``'s, whose layout is the same.
