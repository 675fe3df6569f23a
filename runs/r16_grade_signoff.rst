r16_grade_signoff: the first whole sign-off run of the 1.15 GHz grade
=====================================================================

We ran ``signoff run signoff/sic_1150.toml --record`` with the configuration and planted faults of
commit c340c8b on the grade's build of ``r15_grade_study`` (``make grade-1150 THREADS=8``, scripts
of commit 94fcc6f), beside release 1.1's build, from which the ``[frozen]`` table starts. The run
wrote the grade's 17 figures to ``runs/signoff.csv`` (commit b918743). It ended in
``SIGNOFF FAIL``: 26 checks passed, and ``bench``, ``coverage``, ``mutants`` and ``gatesim``
failed, each only on ``test=restart``. The open rows for those items (``tb/pending``, commit
2619c89) were written while the run went on, after it had read the pending list.

Verdict::

    FAIL  bench        15 of 16 items passed, 208 s
            fail run/test=restart: BENCH FAIL: 15597 errors in test restart, after: ERROR at
            63765.780 ns: beat 2938 (index n = 3138) at cycle 73294: expected fb815b (I 347, Q -72),
            got fa115a (I 346, Q -95), receive sample f8604a (I 74, Q -122), kind 0
    ERROR coverage     1 of 2 items passed, 205 s
    ERROR mutants      0 of 1 items passed, 258 s
    FAIL  gatesim      22 of 24 items passed, 1513 s
    PASS  equiv        6 of 6 items passed, 474 s
    PASS  frozen       4 of 4 items passed, 690 s
    PASS  electrical   13 of 13 items passed, 902 s
    PASS  slack        36 of 36 items passed, 928 s
    PASS  clocks       16 of 16 items passed, 2962 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 2361 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sic_1150 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
    not applicable: antenna, rebuilt, levels, record

The restart test at 870 ps
--------------------------

``test=restart`` runs four cases; the last, ``restart_far``, makes 80 ``COARSE`` writes in
mid-stream, 44 ``clk_cfg`` cycles apart, and checks each restart against a window of 40 candidate
origins. The generator places each window by the released clock ratio: 44 cycles of 8 ns are
387.2 cycles of 909 ps. At 870 ps they are 404.6 cycles, so each restart lands 17.4 lines later
against its window than the case expects. The third restart leaves its window, and the first error
is the first beat after that window (line 4,238, beat index 3,138). The case, the bench and the
design file's ``clk_cfg`` period are locked, so no grade of the RTL could pass it.

``make grade-1150-restart`` generates ``restart_far`` at 870 ps (``SIC_SMP_PERIOD_NS=0.870``; at
the default 0.909 the generator rewrites the committed case byte for byte) and runs the locked
bench's ``test=restart`` with it through the simulator, on the grade's RTL, synthesized netlist
and routed netlist. All three pass (82,967 beats in and out, 0 mismatching). The check fails with
the committed case at 870 ps (on the RTL and the routed netlist) and with the 870 ps case on
release 1.1's RTL at 909 ps, so each case passes only at its own clock ratio. The open rows in
``tb/pending`` name this check.

Coverage and mutants need every bench run to pass, so they stopped at their first run. The
grade's RTL is release 1.1's copy byte for byte, whose coverage and mutants
``sic_macro_gating`` measures on the same bench at 909 ps.

Timing
------

Setup at SS is +21.9 ps and hold at FF +12.5 ps in the functional mode; the shift mode has
+5.29 ns of setup at SS. By corner::

    setup_slack_func_SS_ns 0.021919    hold_slack_func_SS_ns 0.034965
    setup_slack_func_TT_ns 0.170079    hold_slack_func_TT_ns 0.019383
    setup_slack_func_FF_ns 0.222357    hold_slack_func_FF_ns 0.012545
    setup_slack_shift_SS_ns 5.288141   hold_slack_shift_FF_ns 0.012545

The worst ``clk_smp`` setup path at SS runs from ``u_fir.held_q[7][2]`` into tap 7's product
register ``product_iq[27]``, through 20 cells, all LVT (three of them full adders), with +21.9 ps
(``runs/r16_grade_signoff/setup_SS.txt``). The worst hold path at FF runs from
``u_error.tap_negative_i`` into the scan input of ``u_fir.total_i[16]``, with +12.5 ps
(``runs/r16_grade_signoff/hold_FF.txt``).

Clocks::

    pass port_skew/func/SS/clk_smp : 0.023623 ns (at most 0.0435), u_delay_line.g_bank[5].u_sram.read_q$_DFF_P_/CLK
         at 0.3845, mean 0.3609; 0 of 682 port registers over
    pass port_skew/func/TT/clk_smp : 0.019935 ns (at most 0.0435) ... mean 0.2591
    pass port_skew/func/FF/clk_smp : 0.017376 ns (at most 0.0435) ... mean 0.2014
    pass slew/func/TT : 29.075 ps (at most 60), u_fll.freq_est[4]$_DFF_P_/CLK; 0 of 11362 pins over

The port registers lie within 23.6 ps of the mean arrival at SS, inside the specification's 30 ps
(sign-off's bar is 5% of the period, 43.5 ps). Sign-off's clock skew is 35.5 ps.

Layout and power
----------------

84,081 placed cells (release 1.1: 81,626), 12,431 um2 of cells, 65.2% utilisation of the released
core, 0 router and DRC violations (the deck on its default 119 of 595 windows), static IR drop
1.22% (estimate) and power 102.1 mW (estimate; macros 53.7 mW, clock 7.0 mW, leakage 4.2 mW)
against the goal of 115 mW. The frozen check found the ports, pins, pin order and outline of
release 1.1 unchanged. The grade's Vt report (``make grade-1150-checks``) counts no SLVT cell in
the DEF, the netlist or the GDS; of the logic cells 51.2% are RVT and 48.8% LVT (56.8% and 43.2%
of their area).

Planted faults
--------------

::

    pass dr15_released_clock_stage : caught by equiv:macros: 32 of 2400 macro inputs differ from the
         synthesised netlist: u_delay_line.g_bank[9].u_sram.u_macro/clk, ...
    pass period_held : caught by slack:setup/func/SS: -0.017708 ns (at least 0), out_tready to
         u_error.fill[3]$_DFF_P_/D; 59 of 25235 endpoints miss, by 0.2651 ns in all
    pass dr13_grade_weak_gate : caught by electrical:slew/func/SS: 32 pins over; worst
         u_delay_line.g_bank[7].u_sram.u_macro_gate.u_icg/GCLK 0.3873 ns (at most 0.32), ...

``period_held`` puts release 1.1's routed layout, which meets 909 ps with +21.3 ps, in the grade's
place: at 870 ps it misses by 17.7 ps on 59 endpoints, close to the plan's estimate from release
1.0 (about 60 endpoints, up to 19 ps), and its worst path is the ``out_tready`` path into the fill
counter that the plan names.

The project's checks on the grade's build
-----------------------------------------

``make grade-1150-checks`` on the same build passed: 16 scan chains shift 1,718 cycles, the
four-state runs leave no sample unknown on the RTL, synthesized and routed netlists, no SLVT,
both proofs EQUIVALENT (the RTL against the grade's synthesis in 41 s, that against the routed
netlist in 4 s), the floorplan check, the route check (0 violations, setup +20.89 ps and hold
+12.55 ps on the flow's extraction) and the clock report (clk_smp spread 60.7 ps over its 10,953
registers at SS, insertion 238.4 ps). The macro clock reports (``build/grade_1150/reports``) give
an ICGx4 on each of the 32 banks, enable setup at SS of +74.9 ps and enable hold at FF of +126.0 ps,
macro clock pin slew at SS of 77.6 ps at most, and 186 of the 2,368 macro input pins under 42 ps
of hold at FF.
