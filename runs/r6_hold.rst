r6_hold: hold in the ECO stage on sign-off's extraction
=======================================================

The layout flow keeps 10 ps of hold in hand in its repairs after the clock tree and after global
routing, yet sign-off read only +3.1 ps at FF in r4_signoff. We took the routed layout built at
592c680 (RTL of cde89cd), ran ``signoff run --only slack`` on it, and timed the same paths in the
ECO stage's own session. The ECO stage had read +5.06 ps, under its own extraction, and found
nothing to repair::

    eco: setup 11.276504516601562 ps, hold 5.062896728515625 ps, 0 slew and 0 capacitance violations
    eco: nothing to repair

Sign-off's worst hold path at FF was a different one, into the write data of bank 5::

    hold/func/FF | 0.003066 ns (at least 0), u_delay_line.g_lane[1].lane_sample[9]$_SDFF_PP0_/QN to u_delay_line.g_bank[5].u_sram.u_macro/wd_in[25]
    figures: period_ns=0.909 setup_slack_ns=0.017524 hold_slack_ns=0.003066

Cause
-----

Three things separated the flow's figure from sign-off's. The margin was lost mainly to the first.

- The router's own extraction is not sign-off's. Sign-off extracts in OpenROAD with the kit's via
  resistances, and its SPEF gives the clock nets of this path more delay. The macro's clock pin is
  reached at 258.5 ps in sign-off and at 251.1 ps in the flow, and the launching register's clock
  at 187.5 ps and 184.6 ps. On the path above the flow read +8.39 ps. With sign-off's SPEF read
  into the same session it read +3.71 ps. Over the whole die the router's extraction had 8% more
  capacitance but 29% less of it as coupling. Its other settings (coupling reach, context depth,
  older engine versions) moved this path by 0.4 ps at most.
- The ECO stage repaired only negative slack, so the 10 ps kept on the global-route estimate
  (+9.92 ps after routing) was never checked on extracted wires.
- The port budgets count from the register nearest the mean clock arrival. The flow chose that
  register when it read the constraints, before any parasitics were loaded, and sign-off chooses
  it on the extracted layout. On ``pass_in[158]`` this made the flow 1.9 ps pessimistic (+4.53 ps
  against +6.39 ps on the same SPEF). With the constraints read again after the SPEF, the flow read
  +7.55 ps. The two timers then pick different registers of the same mean arrival, about
  191.8 ps at FF (``u_cfg_sync.bundle_smp[58]`` and ``u_dll.weighted[6]``), whose early arrivals
  differ by 1.1 ps.

Loading one corner or both made no difference here. With FF alone the port path above read
+7.56 ps against +7.55 ps with SS and FF, and the macro path was the same to 0.01 ps. The SPEF was
already read for each corner, and the design has no divided clock. The macros' clocks are reached
in the same way in both sessions, so they account only for the wire delays above.

Fix
---

Commit e45ad5b changes the ECO stage. It now extracts the DEF in an OpenROAD session with the
kit's via resistances, which gives a SPEF equal to sign-off's. On the repaired layout it matched
sign-off's byte for byte, apart from the date. The stage reads that SPEF for each corner, reads
the constraints again and repairs whenever hold is under the 10 ps margin. After the repair,
incremental route, filler and DEF it extracts again in the same way and writes its reports.

Over the 1,156 endpoints with less than 20 ps of hold at FF in sign-off, the flow's figure minus
sign-off's was as follows, with the constraints read after the parasitics in both cases.

=========================  ========  ==================  ===================
extraction in the flow     mean      standard deviation  range
=========================  ========  ==================  ===================
router's own               +0.53 ps  0.62 ps             -2.12 to +5.33 ps
OpenROAD, as sign-off      +0.03 ps  0.15 ps             -0.09 to +1.20 ps
=========================  ========  ==================  ===================

The largest remaining difference, +1.2 ps, is on the pass-through and receive input ports, from
the choice of register noted above.

Result
------

We ran the ECO stage on a copy of the routed layout and then ``signoff run --only slack,electrical``
on its DEF. The stage found six endpoints under the margin at FF. The repair padded beyond them,
as the earlier repairs also do, and 2,650 nets were routed again with no router violation::

    eco: setup 16.2181396484375 ps, hold 3.7134780883789062 ps, 0 slew and 0 capacitance violations
    eco: 2650 nets to route again
    eco: after repair setup 16.2139892578125 ps, hold 12.684158325195312 ps, 0 slew and 0 capacitance violations

Sign-off named the same worst hold path as the flow (``u_error.tap_negative_q`` to the scan input
of ``u_error.tap_zero_q``, +12.68 ps in both)::

    PASS  electrical   13 of 13 items passed, 948 s
    PASS  slack        36 of 36 items passed, 950 s
    figures: period_ns=0.909 setup_slack_ns=0.017522 hold_slack_ns=0.012677

=============================  ===========================  ===========================
figure                         before (ECO stage of         after (ECO stage of
                               3142add)                     e45ad5b)
=============================  ===========================  ===========================
flow's last hold, FF           +5.06 ps                     +12.68 ps
sign-off hold, func FF         +3.07 ps                     +12.68 ps
sign-off hold, func TT / SS    +11.9 ps / +19.8 ps          +19.4 ps / +33.5 ps
flow's last setup, SS          +11.28 ps                    +16.21 ps
sign-off setup, func SS        +17.52 ps                    +17.52 ps
cells added in the ECO stage   none                         1,139 hold buffers,
                                                            225 cells resized
ECO stage time                 9 s                          3 min 17 s on 8 threads
sign-off timing run            19 min 21 s (slack)          15 min 53 s (slack and
                                                            electrical)
=============================  ===========================  ===========================

The two extractions take about 70 s each of the stage's time. Both sign-off runs shared the
machine with other jobs.

What went unchecked
-------------------

- Only the slack and electrical checks ran on the new layout. Routing, antenna, placement, clocks,
  IR drop, DRC, LVS, equivalence and the netlist simulations did not, and no GDS was written. The
  router reported no violation after the ECO route.
- The next whole sign-off run will read a hold figure far from the one in ``runs/signoff.csv``, so
  its record check needs a run with ``--record``.
- The buffers were added at 1,139 places, where six endpoints were under the margin. A trial of a
  repair that pads only the endpoints under the margin added 6 buffers and read +10.09 ps in the
  flow. Sign-off was not run on that trial, and the stage does not use it.
- The flow times SS and FF only. The typical corner is left to sign-off, where it read +19.4 ps.
