r24_fix_grade_square: the reset fix in the grade and the derivative, first whole runs with records
==================================================================================================

Releases 1.2.2 and 1.3.1 (Silverweed-SIC specification, section Releases 1.2.2 and 1.3.1) carry
release 1.4's reset fix to the 1.15 GHz grade and to the derivative. Each was laid out anew from
the tree of commit c0f9982, the grade with ``make grade-1150 THREADS=7`` and the derivative with
``make square THREADS=8`` side by side, the thread counts with which ``make signoff`` builds them.
Both were then signed off whole side by side with ``signoff run signoff/sic_1150.toml -j 7
--record`` and ``signoff run signoff/sic_square.toml -j 7 --record``, which renewed their rows in
``runs/signoff.csv``.

Layouts
-------

The grade's synthesis of its new copy and both layouts ran to the ECO stage in 4 min 32 s and
3 min 40 s. The router left no violation in either, so neither needs release 1.4's route repair
stage. The flow's own reports after the ECO stage:

=========================  ===================  ===================
figure (flow's report)     1.2.2, the grade     1.3.1, the derivative
=========================  ===================  ===================
setup, SS                  +3.21 ps             +21.31 ps
hold, FF                   +12.45 ps            +13.14 ps
router violations          0                    0
=========================  ===================  ===================

Before the whole runs, on the same builds: the grade's lock, design and bench passed at 870 ps
with the fix's tests; sign-off's timing groups passed on both (slack 36 of 36 items); the grade's
cases and constraints checks, route check and both proofs passed; the derivative's route check,
floorplan check, spare checks on the placed and routed layouts and route proof passed (1,022
spares in 73 modules, farthest free point 23.10 um). ``make square-checks`` then passed on the
derivative's build: 16 chains shifted 1,718 cycles, no unknown sample in the four-state runs, no
SLVT instance (RVT 56.6% / LVT 43.4% of the cells), the route proof equivalent.

The fix's tests on the old copies
---------------------------------

The fix's bench patch was applied by hand to copies of the released RTL with only release 1.1's
macro gating patch, in ``build/grade_old`` (the grade's design file with its paths moved there) and
``build/square_old`` (release 1.4's design file likewise), and the bench ran through each release's
configuration with its folder variable pointing there. Both failed in the three runs that carry
the fix's tests, as release 1.1's copy had for release 1.4 (``r24_fix_grade_square/old_copy_bench.txt``):

==========================  ========================  ========================
run                         release 1.2.1's copy      release 1.3's copy
                            (870 ps)                  (909 ps)
==========================  ========================  ========================
``test=reset_smp``          25 errors                 25 errors
``test=reset_cfg``          76 errors                 75 errors
``test=registers``          16 errors                 16 errors
other 13 runs               pass                      pass
==========================  ========================  ========================

Whole runs
----------

Both runs ended in ``SIGNOFF PASS`` with 30 checks (``antenna``, ``rebuilt``, ``levels`` not
applicable; ``record`` not applicable under ``--record``):

::

    SIGNOFF PASS sic_1150: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS sic_square: 30 passed; not applicable: antenna, rebuilt, levels, record

The grade's nine planted faults and the derivative's ten were caught. Release 1.4's four faults
were caught by the runs that carry the fix's tests: the minimum reset length undone by
``test=reset_smp`` (21 errors in both), the held beats undone by ``test=reset_smp`` (4 errors),
the withheld acknowledge undone by ``test=reset_cfg`` (18 errors) and the shadow's reset value
undone by ``test=registers`` (6 errors). The grade's own five faults and the derivative's own six
were caught as in their earlier runs. Every check line is in
``r24_fix_grade_square/signoff_lines.txt``.

=====================================  ===========================  ===========================
figure                                 1.2.2, the grade             1.3.1, the derivative
=====================================  ===========================  ===========================
setup slack, functional, SS            +6.8 ps (870 ps)             +21.5 ps
hold slack, FF                         +12.4 ps                     +13.1 ps
setup slack, scan shift, SS            +5.32 ns                     +5.04 ns
power (estimate)                       103.2 mW                     100.4 mW
static IR drop (estimate)              0.73%                        0.63%
placed cells                           82,679                       82,266 (81,244 and 1,022
                                                                    spares)
cell area                              12,246 um2                   12,217 um2 (129 um2 of
                                                                    spares)
utilisation                            64.8%                        64.8%
clock skew / port registers, SS        40.1 / 27.2 ps               22.5 / 9.2 ps
clock slew, TT                         24.3 ps                      25.5 ps
router violations, DRC violations      0, 0                         0, 0
coverage, lines / branches             98.7% / 97.4%                98.7% / 97.4%
mutants, all / control                 100% / 100%                  100% / 100%
planted faults                         9 of 9                       10 of 10
length                                 4,667 s                      1,963 s
=====================================  ===========================  ===========================

The grade's worst setup path at SS runs from the ``out_tready`` input into ``u_error.fill[3]``
with 6.8 ps to spare; its register-to-register paths have at least 12.1 ps. The derivative's runs
from a held FIR sample into a tap's product register (``u_fir.held_i[4][0]`` to
``u_fir.g_tap[4].u_tap.product_qi[22]``). The worst hold path at FF of each runs into a scan
input of a FIR register. The four paths are in ``r24_fix_grade_square``.

The grade's run took longer than the derivative's in its planted faults (3,017 s against 354 s),
most of it in the clean runs of ``slack`` and ``electrical`` beside which the faults are judged.

Memory
------

``scripts/memory_log.py`` logged each run. The machine's memory in use peaked at 47,522 MB of its
47 GB at 04:55, five minutes into both runs, with the grade's tree at 21,864 MB and the
derivative's at 25,183 MB, its own peak; the grade's tree peaked at 23,823 MB later. No process was
killed. Two whole runs therefore must not meet in ``make signoff``, which now runs the release
configurations' whole runs one after another beside the earlier releases' lock and faults runs.

Not run here
------------

- The release run, in which the three release configurations are signed off under the release
  bars from a clean checkout and releases 1.0 and 1.1 are shown unchanged.
- The hand-off sets and view checks of both.
- ``make grade-1150-checks`` on this build.

All three ran in the release run ``r25_release``, on layouts byte for byte these.
