r15_grade_study: setup timing of the 1.15 GHz grade, placed, after the tree and routed
======================================================================================

The 1.15 GHz grade (Silverweed-SIC specification, section Release 1.2) is release 1.1's function
with ``clk_smp`` at 870 ps. We built it with ``make grade-1150 THREADS=8`` at commit 94fcc6f: the
grade's RTL copy (the released RTL with ``eco/macro_gating.patch``) synthesized at 870 ps, then the
released stages on the released floorplan, with scan flops, clock gates, derates (OCV) and clock
uncertainty in, and the grade's clock stage (``flow/cts_gated.tcl``). ``scripts/grade_study.tcl``
timed three of its databases at SS in the functional mode with both scan controls at 0, as
sign-off does: the placed database on the placer's parasitics with ideal clocks, the clock stage's
on the placer's parasitics with the tree propagated, and the ECO stage's on its extraction. Its
reports are in ``build/grade_1150/study/``; the excerpts below are copied from them.

The released flow repairs setup first at the clock stage, once the port budgets can count from the
tree's mean arrival. The placed figures are therefore before any timing repair, with the cells as
synthesis sized them.

Endpoints under 50 ps, by unit
------------------------------

Placed, before repair (worst -130.8 ps, total negative -19,156.8 ps)::

    unit                 <0   0-10  10-20  20-30  30-40  40-50    all
    ports                 5      2      0      1     11     15     34
    u_delay_line         11      3     11     16     16     16     73
    u_dll                 2      0      1      1      4      6     14
    u_error               5      2      2      5      4      3     21
    u_farrow             95     11     11     10      8      1    136
    u_fir               611     83    115     96     88    128   1121
    u_fll                 0      0      0      0      0      2      2
    u_rotator            48      4      2      2      1      2     59
    all                 777    105    142    131    132    173   1460

After the tree and the clock stage's repair (worst +11.3 ps, no negative endpoint)::

    unit                 <0   0-10  10-20  20-30  30-40  40-50    all
    ports                 0      0      0      1      0     20     21
    u_delay_line          0      0      0      5      2      4     11
    u_dll                 0      0      0      1      2     10     13
    u_error               0      0      2      3      5      5     15
    u_farrow              0      0      9     17     26     27     79
    u_fir                 0      0      6    127    304    207    644
    u_fll                 0      0      0      0      2      1      3
    u_rotator             0      0      0     16     19     12     47
    all                   0      0     17    170    360    286    833

Routed, ECO stage, on its extraction (worst +20.9 ps)::

    unit                 <0   0-10  10-20  20-30  30-40  40-50    all
    ports                 0      0      0      0      1     17     18
    u_delay_line          0      0      0      0      4      0      4
    u_dll                 0      0      0      0      7     10     17
    u_error               0      0      0      1      2      5      8
    u_farrow              0      0      0      0      8     43     51
    u_fir                 0      0      0     12    101    292    405
    u_fll                 0      0      0      0      0      2      2
    u_rotator             0      0      0      0      1     12     13
    all                   0      0      0     13    124    381    518

As the plan foresaw from release 1.0's timing, the FIR's tap products hold most of the endpoints
near zero (405 of 518 routed). The plan expected about 60 endpoints to start negative by up to
19 ps, by taking 39 ps from release 1.0's sign-off slacks. The grade's own synthesis and repair at
870 ps did better than that estimate: no endpoint is under +20 ps after routing.

The ten worst paths at placement
--------------------------------

Each of the ten worst ``clk_smp`` paths of the placed database, followed to the clock stage and to
the ECO stage (slack in ps; cells on the path and how many of them are LVT at each stage)::

    endpoint                            placed   tree   routed   cells, LVT (routed)
    scan_out[0]                         -130.8   +20.2   +68.7   11, 10
    u_farrow.g_part[0].q2[17]            -95.6   +44.5   +41.6   22, 19
    scan_out[1]                          -84.6   +49.7   +76.5    6,  5
    u_farrow.g_part[0].q2[16]            -75.9   +53.8   +49.6   22, 19
    u_farrow.g_part[0].q3[23]            -75.6   +19.9   +40.7   21, 21
    u_farrow.g_part[0].q2[15]            -70.1   +50.4   +51.6   21, 18
    u_rotator.product_ic[13]             -69.9   +24.6   +56.3   20, 19
    u_farrow.g_part[1].q2[17]            -69.7   +42.5   +47.0   20, 20
    u_farrow.g_part[0].q3[22]            -69.5   +22.9   +46.1   21, 21
    u_farrow.g_part[0].q3[21]            -69.4   +26.4   +46.8   21, 21

- ``scan_out[0]`` and ``scan_out[1]``: the last flop of chains 0 and 1 drives its scan output pin
  over an unbuffered wire at placement; the port's released budget of 455 ps leaves 388 ps at
  870 ps. Buffering and sizing in the clock stage's repair closed both. Layout.
- ``u_farrow.g_part[N].q2`` and ``q3``: the Farrow's second- and third-order products
  (``d2``/``d3`` times the fraction ``mu``), 20 to 22 cells deep. The repair moved them to LVT
  (18 to 21 of each path's cells routed) and resized them. Layout.
- ``u_rotator.product_ic[13]``: the rotator's product from the Farrow output and the NCO's cosine,
  20 cells; LVT and sizing closed it. Layout.

None of the ten needs the RTL changed, and neither does any of the routed worst paths below.

The ten worst paths routed
--------------------------

At the ECO stage nine of the ten worst are in the FIR's tap multipliers, from a held sample
(``u_fir.held_q``) or a weight (``weight_i``, ``weight_q``) into a tap's product register, and one
is the error unit's square of the received sample, at +20.9 to +28.9 ps::

    u_fir.held_q[7][2]            -> u_fir.g_tap[7].u_tap.product_iq[27]   +20.9
    u_fir.held_q[7][2]            -> u_fir.g_tap[7].u_tap.product_iq[25]   +21.0
    u_fir.g_tap[0].u_tap.weight_i[23] -> u_fir.g_tap[0].u_tap.product_ii[18]   +25.2
    u_error.rx_i[0]               -> u_error.rx_square_i[22]              +25.2
    u_fir.held_q[7][2]            -> u_fir.g_tap[7].u_tap.product_iq[24]   +25.8
    u_fir.g_tap[3].u_tap.weight_q[9] -> u_fir.g_tap[3].u_tap.product_qi[26]   +27.8
    u_fir.g_tap[5].u_tap.weight_i[14] -> u_fir.g_tap[5].u_tap.product_iq[25]   +28.0
    u_fir.g_tap[5].u_tap.weight_i[14] -> u_fir.g_tap[5].u_tap.product_iq[26]   +28.2
    u_fir.g_tap[4].u_tap.weight_q[9] -> u_fir.g_tap[4].u_tap.product_qq[18]   +28.9
    u_fir.g_tap[4].u_tap.weight_q[9] -> u_fir.g_tap[4].u_tap.product_qi[22]   +28.9

These are the products that the plan names; they meet with 20 ps or more, so no pipeline change
is needed.

The port path into the fill counter
-----------------------------------

The plan's worst path of release 1.0 runs from ``out_tready``, whose budget is 409 ps after the
clock's mean arrival, through the output FIFO's fill logic into ``u_error.fill``. Routed, it has
+63.2 ps::

    385.6   the clock's mean arrival, to which the port budget counts (a FIR register's clock pin)
    794.6   out_tready after the 409 ps budget
    1084.5  u_error.fill[1]/D, after 8 cells, all LVT (two inverters that the repair put at the port,
            OA21, OA331, MAJ, XNOR, XOR, NOR), 289.9 ps
    1199.7  u_error.fill[1]/CLK, 329.7 ps into the cycle: 55.9 ps before the mean arrival
    1147.8  required, after 27 ps of uncertainty and 24.9 ps of setup
    +63.2   slack

The fill register's clock still arrives 56 ps before the mean (60 ps in release 1.0, as the plan
gives), and there is no
hold buffer on this path's D pin. Vt and sizing closed it; moving the fill registers' clock later
was not needed, so the clock tree is the released stage's.

Conclusion
----------

Every path closes by layout at 870 ps: Vt, sizing and buffering in the released repair, with the
released placement and clock tree. No RTL patch of the grade's own was made, and the grade's RTL
is release 1.1's copy.
