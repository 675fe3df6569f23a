r14_release: release run of 1.0 and 1.1
=======================================

We cloned commit 0925fc1 into a clean folder and ran ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` with no build folder. The target built release 1.0 to GDS and its routed netlist,
applied the macro gating ECO to it, ran the sign-off command with ``--release`` on both
configurations, one after the other, and then the project's own checks on both builds.
The layouts and netlists took 17 minutes, release 1.0's sign-off 57 minutes and release 1.1's
76 minutes. The target's last step, the project's checks on both builds, was still running when
this record was written, so the target's exit status is not known here. The same checks, run on
the same build beside the sign-off run, passed (below).

The layouts are those of ``r11_release`` and ``r13_macro_gating``. Release 1.0's ECO-stage DEF and
the gated layout's database and DEF are byte for byte those of the builds behind
``r13_macro_gating`` and of CI's run of commit b265d91.

Release 1.0
-----------

``signoff/sic.toml`` ended in ``SIGNOFF PASS`` under the release bars, with the figures of
``r11_release`` to the last digit::

    PASS  faults       20 of 20 items passed, 1281 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sic: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check did not apply here, because the release folder has no lock folder beside it, where
the command looks for it. We ran ``signoff run ... --only lock`` for both configurations in a clone
of the same commit beside the lock folder, and both passed (3 of 3 and 2 of 2 items).

Release 1.1
-----------

``signoff/sic_macro_gating.toml`` ended in ``SIGNOFF PASS`` under the release bars, with the
figures of ``r13_macro_gating`` (power 100.2 mW, setup +21.3 ps, hold +12.1 ps)::

    PASS  faults       3 of 3 items passed, 2345 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sic_macro_gating: 30 passed; not applicable: lock, antenna, rebuilt, levels

The three planted faults were caught: the undone gating and the released netlist as golden by
``equiv``, and the wrapper's ICGx1, rebuilt as a layout of its own, by ``electrical`` (33 pins over
the slew limit, the macro clock at 390 ps at SS).

Project checks and hand-off
---------------------------

We ran the project's checks on both builds of the release folder, ``make -j 2 checks
macro-gating-checks THREADS=4``, beside the sign-off run of release 1.1, and they passed (exit 0).
On each build the 16 scan chains shifted as traced (1,718 cycles), the four-state runs on the
RTL, the synthesized and the routed netlist left no sample unknown, the Vt report found no SLVT
instance, and the clock report read 46.1 ps of clk_smp skew. Release 1.0's proofs ended EQUIVALENT
in 46 s and 6 s. Release 1.1's proofs, the patched RTL against its copy's synthesis and that
against the routed netlist, ended EQUIVALENT in 46 s and 762 s.

``make macro-gating-handoff HANDOFF_RUN=r14_release`` wrote release 1.1's set in the release folder
while the sign-off runs went on, and its manifest names run ``r14_release``, commit 0925fc1 and a
clean tree. ``make handoff HANDOFF_RUN=r14_release`` wrote release 1.0's set there too. ``make
macro-gating-view-check`` failed on release 1.1's views as on 1.0's, on the one arc that the README
lists: ``out_tready`` setup at SS, 7.06 ps pessimistic (block 805.63 ps, view 798.57 ps). Every
other arc lay within the check's 5 ps, and the LEF matched the layout.
