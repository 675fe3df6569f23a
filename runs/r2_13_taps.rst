r2_13_taps: the 13-tap build, its hold miss and its IR miss
==================================================  ==============================  ========
start                                               end                             slack
==================================================  ==============================  ========
``u_farrow.mu_9[4]``                                ``u_farrow.g_part[0].p2[14]``   -96.2 ps
``u_farrow.mu_9[4]``                                ``u_farrow.g_part[0].p2[15]``   -75.6 ps
``u_farrow.mu_9[4]``                                ``u_farrow.g_part[0].p2[21]``   -56.2 ps
``u_delay_line.g_bank[10].u_sram.read_data[39]``    ``scan_out[0]``                 -55.7 ps
``u_fir.group_i[0][17]``                            ``u_fir.total_i[20]``           -54.9 ps
==================================================  ==============================  ========

The repairs after the clock tree left +18.8 ps of setup. After routing, the router's estimate was
+8.3 ps of setup and +10.2 ps of hold, with no DRC violation and no global-route overflow.

The first sign-off timing run on this layout (flow of 95120a1) failed hold by 1.3 ps at FF, on one
endpoint of 25,196, a scan input port into the scan input of a register in tap 6. The router's
estimate had shown +10.2 ps, so extraction reads about 11 ps less hold than the estimate on the
shortest paths. Commit 14309f5 keeps 10 ps of hold in hand in the repairs after the clock tree and
after global routing (``repair_timing -hold -hold_margin 10``). The second run passed all 36 slack
items. The reports had, before::

    FAIL  slack        34 of 36 items passed, 207 s
            fail hold/func/FF: -0.001339 ns (at least 0), scan_in[14] to u_fir.g_tap[6].u_tap.term_qq[0]$_DFF_P_/SI; 1 of 25196 endpoints miss, by 0.001339 ns in all

and after::

    PASS  slack        36 of 36 items passed, 259 s
    figures: die_area_um2=56057 core_area_um2=53881 cell_area_um2=12072 period_ns=0.909 setup_slack_ns=0.024464 hold_slack_ns=0.001974

======================  =================  =================
sign-off figure         flow of 95120a1    flow of 14309f5
======================  =================  =================
setup, func SS          +22.3 ps           +24.5 ps
hold, func FF           -1.3 ps            +2.0 ps
hold, func TT           +5.3 ps            +7.0 ps
hold, func SS           +10.9 ps           +11.9 ps
slack items passed      34 of 36           36 of 36
placed cells            80,531             80,870
cell area               12,018 um²         12,072 um²
======================  =================  =================

The first power grid had M5 and M6 straps at a pitch of 10.8 um and M7 to M9 at 21.6 um. Its static
drop on VDD was 3.0047% against the specification's 3%, 21 mV at a buffer near the north edge.
That figure was measured on the 16-tap layout of r1_trial_16_taps, which had the same grid. Commit
95120a1 halved every strap pitch from M5 to M9, which also gave the block 31 VDD and 32 VSS supply
pin shapes on M9 in place of 17 each. On the 13-tap layout with the denser grid the drop came to 0.99%.
The same commit keeps the scan enable's and test mode's own paths out of the flow's repairs, since
sign-off holds both constant. The reports had, before::

    FAIL  ir           1 of 2 items passed, 595 s
            fail drop/VDD: 3.0047 % (at most 3), 21 mV at load_slew28653 (63.666, 159.57)
            note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 17 pin shapes on M9

and after::

    PASS  ir           2 of 2 items passed, 501 s
            note: static, with ideal supplies: VDD over its 31 pin shapes on M9; VSS over its 32 pin shapes on M9

==========================  =============================  ==============================
figure (estimates)          first grid, 16 taps (r1)       halved pitches, 13 taps (r2)
==========================  =============================  ==============================
static drop, VDD            3.0047% (21.0 mV)              0.99% (6.9 mV)
static drop, VSS            2.03% (14.2 mV)                0.89% (6.2 mV)
supply pins on M9           17 VDD, 17 VSS                 31 VDD, 32 VSS
power                       200.9 mW                       194.4 mW
==========================  =============================  ==============================

What failed or went unchecked:

- The IR before and after figures come from different layouts, 16 taps with the first grid and
  13 taps with the denser one, so they do not isolate the grid. The 13-tap layout was never
  measured with the first grid.
- Power and IR drop rest on the assumed 1.5 mW per SRAM macro and are estimates.
- The hold margin of 10 ps leaves 2.0 ps at sign-off, so the gap between the router's estimate and
  extraction is nearly as large as the margin.
- The DRC and LVS decks did not run on a 13-tap layout in this run. They first ran on it in
  r3_first_signoff.
- We kept no scan shift or four-state result for this layout.
