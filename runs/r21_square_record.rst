r21_square_record: the derivative's first whole sign-off, with its record
=========================================================================

The derivative of release 1.3 (Silverweed-SIC specification, section Release 1.3) was signed off
whole for the first time with ``--record``, which wrote its 17 rows in ``runs/signoff.csv``. The
layout is that of commit a7458e7, built with ``make square-layout THREADS=8`` into a folder of its
own and read there through the configuration's variable (``signoff run signoff/sic_square.toml -D
square=build/square_b -j 5 --record``). The configuration was that of commit 1d78d22, which listed
no planted fault yet; the six faults of commit 84216e3 then ran on their own
(``--only faults``) on the same layout, rebuilt byte for byte in ``build/square``.

A first whole run on the layout of commit edb1daf failed one item, and the fix went into a7458e7:

============================  ===========================================================
run                           result
============================  ===========================================================
edb1daf layout                SIGNOFF FAIL: ``electrical`` (``port_buffers``: cfg_wdata[1],
                              [4] and [16] meet logic with no buffer), and ``record`` (no
                              row yet); 28 checks passed, power 101.9 mW, setup +26.6 ps
a7458e7 layout, ``--record``  SIGNOFF PASS, 29 checks; record written; faults run apart
``--only faults``             6 of 6 caught, 543 s
============================  ===========================================================

Timing-driven global placement had taken two input buffers out again, and a later repair a third.
The placement script now puts back any input buffer that is missing after global placement and
holds every port net dont-touch from the stitch on.

Figures
-------

=====================================  ===========================
figure                                 r21_square_record
=====================================  ===========================
setup slack, functional, SS            +22.6 ps
hold slack, FF                         +10.1 ps
setup slack, scan shift, SS            +5.18 ns
power (estimate)                       101.6 mW
static IR drop (estimate)              0.58%
placed cells                           83,008 (81,986 and 1,022 spares)
cell area                              12,331 um2 (128.8 um2 of spares)
utilisation                            65.0%
die                                    235.44 x 237.60 um, 55,940.5 um2
clock skew / port registers, SS        23.9 / 9.7 ps
clock slew, TT                         25.8 ps
router violations, DRC violations      0, 0
coverage, mutants                      98.7% / 97.4%, 30 of 30 and 20 of 20
=====================================  ===========================

The worst setup path at SS runs from a tap coefficient into its product register
(``u_fir.g_tap[10].u_tap.weight_q[9]`` to ``product_qq[22]``), and the worst hold path at FF from
``rx_data_stage[9][1]`` into a bank's read capture register. Both are in
``runs/r21_square_record``, with the check lines of both runs.

Not run here
------------

- The hand-off and its view check, which ran on a trial build of the same layout (view check
  PASS, 4,488 arcs within 5 ps, the largest ``out_tready`` hold at SS at 4.47 ps pessimistic).
- The release run of 1.3, in which the derivative is signed off under the release bars and the
  earlier releases are shown unchanged.
- DRC on the whole die: the deck ran on its default 116 of 576 windows.
