r23_reset_fix: release 1.4's layout and first whole sign-off, with its record
=============================================================================

Release 1.4 (Silverweed-SIC specification, section Release 1.4) was synthesized and laid out anew
with ``make reset-fix-layout THREADS=8`` and signed off whole with ``signoff run
signoff/sic_reset_fix.toml -j 8 --record``, which wrote its rows in ``runs/signoff.csv``. The run
read the tree of commit ae1afb3 (patches ``eco/macro_gating.patch`` and ``eco/reset_fix.patch``,
bench patch ``eco/reset_fix_tb.patch``). Its layout was built by the flow of commit 77ddf2c, whose
scripts later commits change only in a comment.

Layout
------

The first build met timing after the ECO stage (setup +28.27 ps, hold +12.78 ps), but the route
check failed on two router violations that the ECO stage had kept from detailed routing:

::

    violation type: Short
        srcs: net:_007688_ net:_029348_
        bbox = (117.6010, 53.6160) - (117.7130, 53.6400) on Layer M4
    violation type: Short
        srcs: net:net13104 net:net14577
        bbox = (117.7810, 52.3680) - (117.8930, 52.3920) on Layer M4

Both lie among the first pass-through stage's flops in the lower channel (x 116.1 um), on scan
and stage nets (``_007688_`` joins ``u_delay_line.window[15]`` to ``u_pass.first_stage[60]``'s scan
input). The route repair stage (``flow/drc_repair.tcl``) destroyed the four nets' wires and routed
them again with every other wire held. One round left no violation and moved no slack:

::

    drc_repair: round 1, 4 nets to route again: _007688_ _029348_ net13104 net14577
    drc_repair: 0 nets in violation
    drc_repair: setup 28.267318725585938 ps, hold 12.7762451171875 ps, 0 slew and 0 capacitance violations
    route_check: 0 router DRC violations, 0 unrouted nets, setup 28.27 ps, hold 12.78 ps at drc

A route check run through the released variables, without the fix's clock stage, rebuilt
the clock tree stage with the released script, which hangs each macro on a buffer (design review
DR-15). That layout was thrown away and rebuilt, and ``make reset-fix-route-check`` now carries the
fix's variables. The rebuild at 8 threads gave the first build's ECO stage to the last digit, so
the flow repeats.

Sign-off
--------

===============================  ===========================================================
run                              result
===============================  ===========================================================
layout, decks, timing            SIGNOFF FAIL only on ``goals``, which lacked the bench's
(``--only``, empty bench         figure; 22 checks passed
patch)
first whole run, ``--record``    SIGNOFF FAIL: ``gatesim``, ``test=reset_smp`` from random starts
                                 2 and 3 on both netlists (``bank reads: 1 reads in a stretch
                                 without a restart``); 29 checks passed, faults 4 of 4
second whole run,                SIGNOFF PASS, 30 checks (gatesim 24 of 24, faults 4 of 4,
``--record``                     goals 4 of 4); 17 rows written in ``runs/signoff.csv``
===============================  ===========================================================

The released bench opens a new count of bank reads at the first falling edge at which the reset
pin is high again. After a pin low at one edge the units are reset only two edges later, so a
read that the read side had under way then fell into the new count, which expected none before a
restart. Whether one did depended on the random traffic, hence on the start. The bench patch now
takes those reads off the new count four cycles after the first low edge, which leaves longer
pulses as released, and both starts then passed on the synthesized netlist. The design was not
changed.

Figures
-------

=====================================  ===========================
figure                                 r23_reset_fix
=====================================  ===========================
setup slack, functional, SS            +28.3 ps
hold slack, FF                         +12.8 ps
setup slack, scan shift, SS            +5.34 ns
power (estimate)                       101.8 mW
static IR drop (estimate)              0.85%
placed cells                           81,415
cell area                              12,215 um2
utilisation                            64.8%
die                                    346.03 x 162.00 um, 56,057 um2
clock skew / port registers, SS        43.3 / 32.3 ps
clock slew                             26.7 ps
router violations, DRC violations      0, 0
coverage                               98.7% of lines, 97.4% of branches
mutants                                30 of 30 and 20 of 20
=====================================  ===========================

The worst setup path at SS runs from the z delay line into a tap's product register
(``u_fir.held_q[5][2]`` to ``u_fir.g_tap[5].u_tap.product_qq[20]``), and the worst hold path at FF
in the derivative product with the centre tap (``u_fir.difference_i[8]`` to
``u_fir.derivative_qi[2]``).
Both are in ``runs/r23_reset_fix``, with the check lines of both whole runs. Mutant 15 of the draw
(``u_reset_smp.sync_history[4]`` stuck at 1, which shortens the reset to three cycles) is caught by
``test=registers``, whose ready checks at every edge see it.

The bench's new tests were also run on release 1.1's copy with the final bench patch (``signoff
run --only bench``): ``test=reset_smp``, ``reset_cfg`` and ``registers`` failed, among others on
every tap nonzero after a one-edge ``clk_smp`` pulse, the receive beat of the first cycle after it
giving no output beat, ``cfg_ack`` seen at E2 instead of E8 and ``COARSE`` not written, and
``DELAY_EST`` reading 0 in the first access after a ``clk_cfg`` reset. The project's checks passed
on the build (``make reset-fix-checks``): scan shift of 16 chains, four-state on the RTL and both
netlists, the Vt report (0 SLVT), both equivalence proofs, the floorplan check and the route check.

Final bench patch
-----------------

After the whole run the bench patch's scoreboard was refined: after a pin low at one edge the
receive beats taken at E1 stay in the queue of expected output beats, and those taken earlier are
dropped with the pipeline, as the interface specification's section Resets states; the bank read
recount was kept. On the same layout, with that patch, ``signoff run --only
design,bench,gatesim,coverage,mutants`` passed (gatesim 24 of 24, coverage 98.7% / 97.4%, mutants
100% of both draws) and ``--only faults`` caught 4 of 4, and the three runs failed on release 1.1's
copy as before (``final_bench.txt``). The whole run was not repeated with it; the checks that do not
read the bench read the same files.

Hand-off
--------

``make reset-fix-handoff`` wrote the hand-off set on this build at commit 7616b68 (manifest in
``runs/r23_reset_fix``), and ``make reset-fix-view-check`` timed its views against the block. The
LEF matched the layout, but 8 arcs of the stream ports missed the 5 ps tolerance, by 5.05 to 6.27
ps (``view_check.txt``). They are the ports whose logic the fix changed: ``rx_tvalid`` now reaches
the input register through the hold mux, and both ready signals leave through gates. The two
``rx_tvalid`` hold arcs are optimistic. This was not mended.

Not run here
------------

- The release run: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, which would
  also show releases 1.0 to 1.3 unchanged.
