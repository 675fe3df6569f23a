r17_release: release run of 1.0, 1.1 and the 1.15 GHz grade
============================================================

We cloned commit 6fb43d0 into ``/work/r17``, a clean folder beside the lock folder so that the
sign-off command's lock check applied (it did not in ``r14_release``), and ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` with no build folder, from 05:42. The target built the kit,
then release 1.0 to GDS with the macro gating ECO on it, and beside them the grade to GDS (13
minutes in all); checked that both releases rebuilt byte for byte; started the three sign-off runs
side by side at five jobs each; and then ran the project's checks on the three builds.

Released builds
---------------

``make released-check`` in the release run::

    released-check: PASS: build/flow/10_eco.odb fa06c4aa30fe20339825bd260dc747c59e069537089834fc1578f38e2bdc2d93
    released-check: PASS: build/eco/macro_gating/2_repair.odb 8e76b12399bd8daaa7832effebe58d496c511961bd41e5ba00103eee3307ca0a

These are the sums in ``r14_release``'s hand-off manifests (``runs/r14_release``): release 1.0's
ECO-stage database and release 1.1's repaired database rebuilt byte for byte from the clean
checkout, with the grade's make variables and scripts in the tree (design review, DR-16). The
grade's ECO-stage database (sum e9b6579c...) is byte for byte the one of ``r15_grade_study`` and
``r16_grade_signoff``.

Memory
------

Three sign-off runs of five jobs did not fit: each run's own process holds up to 9 GB besides its
jobs, the machine's 47 GB filled 9 minutes in, and the kernel killed the grade's run
(``Out of memory: Killed process 2585 (python3)``, its make target ``signoff-sic-1150 Killed``).
Releases 1.0 and 1.1 ran on. We ran the grade's sign-off again by hand on the same build and
commit, ``signoff run signoff/sic_1150.toml -j 4 --release``: a first start beside the other two
was stopped by a watchdog of ours when the machine had under 3 GB free, and a second start at
06:47, when both were in their planted faults, ran to its end. Commit 414a134 makes ``make
signoff`` run two sign-off runs side by side, not three.

Release 1.0
-----------

``signoff/sic.toml`` ended in ``SIGNOFF PASS`` under the release bars with the lock check applied,
with the figures of ``r11_release`` to the last digit (setup +20.8 ps at SS, hold +12.1 ps at FF,
81,480 placed cells, 194.0 mW)::

    PASS  faults       20 of 20 items passed, 1487 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.1
-----------

``signoff/sic_macro_gating.toml`` ended in ``SIGNOFF PASS`` under the release bars with the lock
check applied, with the figures of ``r14_release`` (setup +21.3 ps at SS, hold +12.1 ps at FF,
81,626 placed cells, 100.2 mW, IR drop 0.80%)::

    PASS  faults       3 of 3 items passed, 5086 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sic_macro_gating: 31 passed; not applicable: antenna, rebuilt, levels

Side by side at five jobs each, release 1.0's run took about 1 h 35 min (05:55 to about 07:30)
and release 1.1's 2 h 42 min (05:55 to 08:37), against 57 and 76 minutes one after the other in
``r14_release``: the grade's runs beside them, killed once and stopped once, slowed them.

Release 1.2, the grade
----------------------

``signoff/sic_1150.toml``, run by hand on the release build and commit (see Memory), passed every
check but the four that run the bench's ``test=restart``, whose open rows in ``tb/pending`` fail
under the release bars::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  frozen       4 of 4 items passed, 421 s
    PASS  equiv        6 of 6 items passed, 1379 s
    ERROR coverage     1 of 2 items passed, 1451 s
    PASS  electrical   13 of 13 items passed, 1806 s
    PASS  slack        36 of 36 items passed, 1812 s
    ERROR mutants      0 of 1 items passed, 1910 s
    FAIL  bench        15 of 16 items passed, 1921 s
    PASS  rtl          7 of 7 items passed, 2152 s
    PASS  clocks       16 of 16 items passed, 3161 s
    PASS  sdc          21 of 21 items passed, 3162 s
    FAIL  gatesim      22 of 24 items passed, 3179 s
    PASS  power        4 of 4 items passed, 3281 s
    PASS  ir           2 of 2 items passed, 3494 s
    PASS  drc          3 of 3 items passed, 4365 s
    PASS  goals        4 of 4 items passed, 0 s
    (faults: dr15_released_clock_stage caught by equiv, period_held by slack and
    dr13_grade_weak_gate by electrical; the clean runs of the faults check were still running
    when this record was written)

Besides these, size, structure, placement, lvs, grid, crossings, macros, parasitics, corners,
routing, constrained and exceptions passed; antenna, rebuilt and levels were not applicable. The
design check passed with the grade's design file naming its own constraints, and the lock check
with the grade's locked limits and the five open rows narrowing the locked pending list. The
figures are ``r16_grade_signoff``'s: setup +21.9 ps at SS, hold +12.5 ps at FF, shift setup
+5.29 ns, 84,081 placed cells, 102.1 mW, IR drop 1.22%, port registers within 23.6 ps of the mean
at SS. The worst setup path at SS (+21.9 ps, ``u_fir.held_q[7][2]`` into tap 7's
``product_iq[27]``) and the worst hold path at FF (+12.5 ps, into the scan input of
``u_fir.total_i[16]``) are in ``runs/r17_release/grade_setup_SS.txt`` and ``grade_hold_FF.txt``,
the same paths and figures as ``r16_grade_signoff``'s on a layout byte for byte the same.

Project checks and hand-off
---------------------------

After the sign-off runs of releases 1.0 and 1.1, the target ran the project's checks on the three
builds (``make -k -j 3 checks macro-gating-checks grade-1150-checks``). When this record was
written they had passed: the scan shift of 16 chains (1,718 cycles) on each of the three builds;
the four-state runs on the RTL, synthesized and routed netlists of each, with no sample unknown;
the Vt report on each, with no SLVT instance; release 1.0's and the grade's two proofs,
EQUIVALENT (RTL against synthesis in 41 and 43 s, synthesis against the routed netlist in 4 and
5 s); the grade's restart check on its RTL, synthesized and routed netlists; the floorplan check
and the route check. Release 1.1's two proofs (its route proof takes 540 to 839 s), the clock
reports and the tap report were still running, so the target's exit status is not known here.

``make grade-1150-handoff HANDOFF_RUN=r17_release`` wrote the grade's set in the release folder in
75 s while the sign-off runs went on. Its manifest names run ``r17_release``, commit 6fb43d0, a clean
tree and the grade's ECO-stage database (e9b6579c...). Its LEF is byte for byte release 1.1's LEF
from ``r14_release``, so the grade takes 1.1's place in the chip's floorplan. ``make
grade-1150-view-check`` timed the views against the routed grade and failed on one arc::

    view_check: FAIL: SS: out_tready hold (early_fall) differs by +11.03 ps, pessimistic (block 245.25, view 256.28)

Every other arc lay within the check's 5 ps (``out_tready`` setup -4.78 ps at SS, ``rx_tvalid``
within 4.02 ps), and the LEF matched the layout. As with releases 1.0 and 1.1, whose views fail on
``out_tready`` setup at SS by 7.06 ps, the difference is pessimistic for the top; at FF, where hold
binds, the same arc differs by +3.51 ps. It is listed, not waived.
