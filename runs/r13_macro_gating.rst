r13_macro_gating: the macro gating ECO and its first whole sign-off run
=======================================================================

The ECO of release 1.1 gates each macro's clock by its bank's chip enable (Silverweed-SIC
specification, section Release 1.1). We built release 1.0 from the frozen RTL and scripts with
``make gds build/checks/netlist.v THREADS=8``, whose ECO-stage DEF is the one that CI later rebuilt
from a clean clone, and ran the ECO's stages on it with ``make macro-gating-layout``. The first
whole sign-off run of the ECO's configuration, ``signoff run signoff/sic_macro_gating.toml
--record``, ran on that build with the configuration of commit b922412 and the golden netlist that
the rules of commit af90ba4 write, and it wrote the configuration's 17 figures to
``runs/signoff.csv``. It passed 29 checks and failed on two of its three planted faults,
which commit 0925fc1 mended.

The gate stage
--------------

``flow/macro_gating.tcl`` replaced the 32 ``macro_clock_buffer_N`` (BUFx4) by ICGx4 gates named as
synthesis names the patched wrapper's gate (``u_delay_line.g_bank[N].u_sram.u_macro_gate.u_icg``),
each with its macro's chip enable net on ENA and its bank's capture-gate test enable net on SE. With
every other cell locked, legalization moved the gates by at most 3.9 um (bank 15). Only the 90 nets
whose pins changed were routed again, in 16 s, with no router violation.

The released ECO script then extracted the gated layout as sign-off does and found 8 slew
violations on one net. That was a test enable net that now also fed five macro gates across two
macro rows::

    eco: setup 14.5130615234375 ps, hold 12.0628662109375 ps, 8 slew and 0 capacitance violations
    eco: 379 nets to route again
    eco: after repair setup 14.3677978515625 ps, hold 12.0628662109375 ps, 0 slew and 0 capacitance violations

The repair put one buffer on that net, resized 44 cells and added 145 hold buffers to keep the
flow's 10 ps hold margin. It took 201 s. The frozen check counts 32 cells removed, 178 added, 44
resized, none moved and 525 nets routed again against release 1.0.

Macro clocks before and after
-----------------------------

``scripts/macro_gating_report.tcl`` timed the released and the gated layout on their extractions,
one corner a session (``build/eco/macro_gating/reports/gating_*.txt``). The ICGx4 clocks the
macros 2 to 5 ps earlier than the BUFx4 did, so the macro inputs gained hold.

===========================================  ==============  ==============
figure (worst of 32 macros)                  release 1.0     gated
===========================================  ==============  ==============
macro clock arrival, SS, latest              458.5 ps        456.9 ps
macro clock arrival, FF, earliest            192.5 ps        188.2 ps
macro clock pin slew, SS / FF                78.6 / 35.2 ps  79.2 / 35.7 ps
macro input hold, FF                         +24.3 ps        +31.5 ps
macro input pins under 42 ps of hold, FF     241 of 2,368    173 of 2,368
read data to capture register setup, SS      +430.2 ps       +435.0 ps
gate enable setup, SS                                        +69.8 ps
gate enable hold, FF                                         +148.3 ps
===========================================  ==============  ==============

The golden netlist
------------------

Three goldens were tried against the same gated layout in sign-off's ``equiv`` check.

- The copy's own synthesis, as planned. The gates changed synthesis's timing, and it rebuilt
  multipliers across the block (118 fewer cells of one full-adder kind alone). ``equiv`` left 329 of 11,394 registers
  undecided, all products and derivatives of the taps, and failed.
- The copy synthesized so that its operators are built as in the released run (283 of 292
  followed). The multipliers still came out differently, and 330 registers stayed undecided.
- The released netlist with the patch's 32 ICGx1 gates, written by
  ``scripts/macro_gating_netlist.py``. ``equiv`` passed, 6 of 6 items.

The third is the configuration's golden. The project's proofs on this build pair the copy's own
synthesis with both sides. The RTL against it ended EQUIVALENT in 44 s, and it against the routed
netlist, register by register, ended EQUIVALENT in 839 s (806 s in CI). A proof of the RTL against
the third golden, guided by the released synthesis stages, ran out of its 1,200 s budget with 1,398
points open, so it is not used.

Sign-off
--------

The run ended ``SIGNOFF FAIL sic_macro_gating (not signed off): 29 passed; failed: faults; not
applicable: antenna, rebuilt, levels, record``. Every check of the design passed, the goals among
them (power at most 110 mW, the die as locked). The faults check caught ``released_golden`` but
not the other two::

    FAIL  faults       1 of 3 items passed, 1361 s
            error gating_undone: fails = 'goals' is not a check that can catch a fault
            fail weak_macro_gates: no item of electrical went from pass to fail (error run: openroad
            exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 3768929, syntax error

``gating_undone`` now names ``equiv``, which on that damaged DEF found the 32 macro clock pins
different from the golden (``fail macros: 32 of 2400 macro inputs differ``). The weak gate had
been swapped into the gated DEF, whose wires do not end on ICGx1 pins, and extraction wrote an
empty net. It is now the patch ``tests/faults/dr13_weak_gate.patch``, which rebuilds the ECO with
ICGx1 gates. That layout started the repair at -20.9 ps of hold and kept 33 slew violations after
it, as DR-13 predicts.

======================================  ====================  ====================
figure                                  r11_release (1.0)     r13_macro_gating
======================================  ====================  ====================
power (estimate)                        194.0 mW              100.2 mW
macro power (estimate)                  146.9 mW              53.6 mW
clock network power                     7.9 mW                7.4 mW
static IR drop (estimate)               0.95%                 0.80%
setup slack, functional, SS             +20.8 ps              +21.3 ps
hold slack, FF                          +12.1 ps              +12.1 ps
setup slack, scan shift, SS             +5.27 ns              +5.27 ns
clock skew, clk_smp / port registers    47.8 / 22.4 ps        53.3 / 27.2 ps
placed cells                            81,480                81,626
cell area                               12,105 um2            12,124 um2
die area, utilisation                   56,057 um2, 64.6%     56,057 um2, 64.6%
wire length                             852,442 um            853,686 um
router violations, DRC violations       0, 0                  0, 0
DRC stock-rule markers                  87,530                87,577
synthesized cells                       70,326                70,358
mutants, all / control                  100% / 100%           100% / 100%
coverage, lines / branches              98.7% / 97.4%         98.7% / 97.4%
======================================  ====================  ====================

The macro power falls by 93.3 mW, nearly all of the 94.7 mW that the macro clock pins took in
``r12_power_baseline``. The port registers' skew rose to 27.2 ps, within the specification's 30 ps.

The project's checks on the gated build (``make macro-gating-checks``) passed: the 16 chains
shifted, the four-state runs on the patched RTL, its synthesis and the routed netlist left nothing
unknown, the Vt report found no SLVT, both proofs ended EQUIVALENT, and the clock report read
46.1 ps of skew over the clk_smp registers.

Not checked here: the DRC deck ran on the default 119 of 595 windows, LVS without device
extraction, and the macro figures rest on the typical-only views and the assumed 1.5 mW per macro.
