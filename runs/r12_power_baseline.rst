r12_power_baseline: power of release 1.0 by part
================================================

Release 1.1 gates the clock of each macro with its bank's chip enable. As its baseline we ran the
sign-off power and IR drop checks alone on the build of release 1.0 (commit 7d8dcd2, the layout of
``r11_release``) and split the power by part::

    signoff run signoff/sic.toml -j 4 --only power,ir --out build/h2/power10

The run took 19 minutes 49 seconds and exited 0 with SIGNOFF PARTIAL, because only the two checks
ran. Both passed with the figures of ``r11_release``::

    PASS  power        4 of 4 items passed, 828 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 1185 s
            note: static, with ideal supplies: VDD over its 31 pin shapes on M9; VSS over its 32 pin shapes on M9
    figures: power_mw=193.97

The check takes the activity from the testbench's workload run (``test=workload``, 46,120 cycles
of ``clk_smp`` at 0.909 ns, 41,923 ns), annotates all 335,850 pins and computes the power at TT in
the functional mode. The static drop was 0.95% on VDD (6.63 mV) and 0.83% on VSS (5.84 mV).

Power by part
-------------

The check writes each instance's internal, switching and leakage power, but a macro's power is one
figure for all its pins. ``scripts/power_split.tcl`` reads the check's own inputs into OpenROAD
(its layout, TT extraction, port loads, activity and macro Liberty), sums the instance power by
part and measures the macros again with every macro input but ``clk`` held quiet. Its sum over
all cells, 145.97 mW, is the check's total without the assumed macro power, to the last digit. It
ran in 7 minutes 40 seconds and exited 0::

    KIT_TCL=build/kit/kit.tcl POWER_CHECK=build/h2/power10 POWER_OUT=build/h2/split/power_split.txt \
        openroad -no_splash -no_init -threads 1 -exit scripts/power_split.tcl

The parts are told apart by master (macros, ICG clock gates) and by the names that the clock tree
and the repairs give their buffers (``clkbuf_leaf_*``, other ``clkbuf_*``,
``macro_clock_buffer_*``, ``hold*``).

=====================================  =========  ==========  ==========  =========
part (mW, TT, estimate)                internal   switching   leakage     total
=====================================  =========  ==========  ==========  =========
32 macros, ``clk`` pins                94.70                               94.70
32 macros, other pins                  0.02       0.08                     0.10
32 macros, leakage                                            4.12        4.12
assumed 1.5 mW per macro                                                   48.00
clock tree leaf buffers (753)          2.77       3.18        0.0003      5.95
clock tree trunk buffers (174)         0.48       0.82        0.0001      1.29
macro clock buffers (32 BUFx4)         0.07       0.43        0.0000      0.50
clock gates (118)                      0.07       0.07        0.0004      0.13
hold buffers (3,827)                   0.59       0.21        0.0003      0.80
other logic (76,576)                   22.47      15.86       0.0387      38.37
all logic cells (81,480)               26.45      20.56       0.0399      47.05
total                                  121.16     20.64       4.16        193.97
=====================================  =========  ==========  ==========  =========

Logic leakage is 0.040 mW, of which 0.034 mW is in LVT cells and 0.006 mW in RVT cells. The clock tree's switching power includes the wires and clock pins of the
registers that it drives, while the registers' own clock pin internal power is counted under other
logic. The check's own ``clock_power_mw`` (7.88 mW) is the sum of the clock tree, the macro clock
buffers and the clock gates.

The macros' clock pins take 94.70 mW, half of the total and twice the power of all logic cells.
The macro's Liberty charges 1.345 pJ at each edge of ``clk`` whatever ``ce_in`` is, which makes
2.96 mW a macro at 1.1 GHz, and the 32 macro clocks are the one large load without a clock gate.

Chip enable duty
----------------

The same script reads each bank's ``ce_in`` from the check's activity file. Every bank is enabled
in 693 or 694 of the 46,120 cycles. The file gives about twice as many toggles, so the enable comes
one cycle at a time.

=================================  ==========================
figure                             value
=================================  ==========================
duty of ``ce_in``, least           1.5026% (14 banks)
duty of ``ce_in``, most            1.5048% (17 banks)
duty of ``ce_in``, mean            1.5038%
banks enabled in a cycle           0.481 (22,194 bank cycles)
=================================  ==========================

The activity covers the whole run from reset, not only the testbench's measuring window (3,261 to
36,684 ns).

Macro clock pins at FF
----------------------

For the review of release 1.1 we timed the macro inputs of the same layout at FF with the macro
report of the ECO's make rules, ``scripts/macro_gating_report.tcl``, in the router's session as
those rules run it (``REPORT_LAYOUT=build/flow/10_eco REPORT_CORNER=FF``, three threads, 7 s,
exit 0). It reads the flow's extraction (``build/flow/10_eco.spef``) and the functional
constraints with their derates::

    macro input pins with hold slack under 42 ps: 241 of 2368
    worst setup slack 232.0 ps, worst hold slack 12.1 ps
    macro clock pin slew, worst of 32: 35.2 ps

The worst macro input has 24.3 ps of hold (bank 23). Further sessions on the same files counted
46 of these pins under 34 ps of hold, 134 under 38 ps and 191 under 40 ps, and read the inputs of
the 32 macro clock buffers at 16 to 42 ps of slew at FF and 29 to 63 ps at SS.

``scripts/macro_clock_drivers.tcl`` times the wrapper's ICGx1, an ICGx4 and the BUFx4 of
release 1.0 in OpenROAD, each driving one macro ``clk`` pin and 0.33 fF of wire (the longest macro
clock net in the SPEF), with 15 to 60 ps at the driver's input. It ran once a corner, a few seconds
each, with exit 0::

    KIT_TCL=build/kit/kit.tcl REPORT_CORNER=FF REPORT_OUT=build/h2/drivers/drivers_FF.txt \
        openroad -no_splash -no_init -threads 1 -exit scripts/macro_clock_drivers.tcl

======  ===========  ===========  ===========  ==========================  ==========================
corner  ICGx1 slew   ICGx4 slew   BUFx4 slew   ICGx1 clock against BUFx4   ICGx4 clock against BUFx4
======  ===========  ===========  ===========  ==========================  ==========================
SS      271 ps       72 ps        74 ps        96 to 104 ps later          8 to 11 ps earlier
TT      167 ps       45 ps        46 to 47 ps  54 to 61 ps later           6 to 9 ps earlier
FF      114 ps       31 ps        32 to 33 ps  32 to 39 ps later           5 to 8 ps earlier
======  ===========  ===========  ===========  ==========================  ==========================

The pin's limit is the macro Liberty's 227 ps, so the ICGx1 breaks it at SS only. Over the input
slews of release 1.0 at FF (16 to 42 ps) the ICGx1 clocks the macro 34 to 38 ps later than the
BUFx4, before the 5% derate. Note that the cell library measures slew from 10% to 90% and the
macro's Liberty from 20% to 80%, and the timer compares the two as they stand.

Not measured
------------

- No other sign-off check ran. The hold and slew figures come from the project's reports on the
  flow's extraction, not from sign-off's.
- Power is at TT alone, from one workload simulated without cell delays, so glitch power is left
  out. The macro figures rest on the macro's Liberty and on the assumed 1.5 mW per macro, so they
  are estimates.
- The ICG trial times each driver alone into one pin load, not placed in the layout, and times
  neither the enable path nor the gating checks.
- The duty is that of the workload alone. No other traffic was simulated.
- We did not compare this build byte for byte with that of ``r11_release``. The power, drop and
  hold figures are equal to the printed digits.
