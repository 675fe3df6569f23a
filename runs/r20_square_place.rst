r20_square_place: the derivative's floorplan, judged at placement and global route
==================================================================================

Release 1.3 places release 1.1's function on a 235.44 x 237.60 um slot with two macro fields and
the logic region between them (Silverweed-SIC specification, section Release 1.3). We built the
layout with ``make square-layout THREADS=8`` at commit edb1daf, from release 1.1's synthesis of
the patched copy, and timed three of its databases at SS in the functional mode with
``scripts/grade_study.tcl`` (placed on the placer's parasitics with ideal clocks, after the clock
stage with the tree propagated, and the ECO stage on its own extraction). A standalone global route
of the clock stage's database, with the flow's layers, gave the overflow figures.

A first build at commit 6b37cbc had the same floorplan and timing, but the placement stage's repair
had given 1,460 spare inputs a tie cell of their own, which the floorplan check and the route proof
both caught. The spare script now keeps its tie nets out of repair (commit edb1daf); the figures
here are of that build.

Stages
------

==============================  ===================  ===================
figure                          SS setup             FF hold
==============================  ===================  ===================
placed, before repair           -102.8 ps            not timed
after the clock stage           +18.4 ps             +10.0 ps
routed, router's estimate       +12.7 ps             +10.2 ps
ECO stage, own extraction       +26.6 ps             +11.9 ps
==============================  ===================  ===================

The placed figure is before any timing repair, with cells as synthesis sized them. Release 1.0's
was -135.7 ps (``r4_signoff``) and the grade's -130.8 ps at 870 ps (``r15_grade_study``).

Endpoints under 50 ps, by unit
------------------------------

Placed, before repair (total negative -19,701.1 ps)::

    unit                 <0   0-10  10-20  20-30  30-40  40-50    all
    ports                 6      1      0      0      0      2      9
    u_delay_line          0      0      2      4      3      2     11
    u_dll                 0      0      1      0      2      0      3
    u_error               0      3      1      3      4      4     15
    u_farrow             91      6      4      7      8      7    123
    u_fir               541    126     89     71     65     69    961
    u_fll                 0      0      0      4      1      1      6
    u_nco                 0      0      0      0      1      0      1
    u_rotator            38      4      3      4      0      2     51
    all                 676    140    100     93     84     87   1180

ECO stage, on its extraction::

    unit                 <0   0-10  10-20  20-30  30-40  40-50    all
    u_error               0      0      0      0      0      1      1
    u_farrow              0      0      0      2     16     19     37
    u_fir                 0      0      0      4     62    156    222
    u_rotator             0      0      0      0      1      6      7
    all                   0      0      0      6     79    182    267

The FIR's tap products hold most of the near paths, as on release 1.0's floorplan. No read path of
the delay line is negative at placement, and none is under 50 ps once routed, so the two fields
leave the macro reads in hand.

Global route
------------

::

    [INFO GRT-9038] Overflow of the first routes: 11585 tracks on 5635 gcell edges, 5635 edges short of tracks.
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
    Total          8227963       1609671           19.56%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (147.1, 66.1) (149.3, 68.4) um: 119% of what detailed routing can fill; 2.0% of the die is above 100%.

The router's extra iterations ended with no overflow. The tightest spot lies over the east field's
west column, at the edge of the logic region. Detailed routing left no violation.

Picture
-------

``doc/layout_1_3.png`` is the placed picture of this build (``make square-place``): the two macro
fields, the logic region between them, the pass-through stages in the west field's north and south
channels, and the pins on their edges.

Not judged here
---------------

Hold at FF on the placed database, power, IR drop and every sign-off check. The whole sign-off runs
of the derivative are recorded apart.
