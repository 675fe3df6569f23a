Silverweed-SIC release 1.1 notes
================================

Release 1.1 gates the clock of each of the 32 SRAM macros with its bank's chip enable. The macro's
Liberty charges its clock pin at every edge, whether the macro is enabled or not, while a bank is
enabled in 1.5% of the workload's cycles. The block's estimated power falls from 194.0 mW to
100.2 mW. Nothing changes at the ports, in the registers, in the bank access rule or in the
timing budgets (Silverweed-SIC specification, section Release 1.1).

The change is a functional ECO on release 1.0 (commit 7d8dcd2). The frozen RTL and scripts stay as
released and ``make`` still rebuilds release 1.0's database. The patch ``eco/macro_gating.patch``
adds a ``sic_clock_gate`` in front of the macro in ``sram_256x64``, and make applies it to a copy
of the RTL. The ECO stage puts an ICGx4 in the place of each of the 32 macro clock buffers of the
routed 1.0 database, routes only the touched nets, and runs the released repair on sign-off's
extraction. It has its own sign-off configuration, ``signoff/sic_macro_gating.toml``.

The release run ``r14_release`` ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
of commit 0925fc1 with no build folder. Both configurations ended in ``SIGNOFF PASS`` under the
sign-off command's release bars; release 1.1's run passed 30 checks, with the lock, antenna rules, rebuilt views and hierarchy levels not applicable, caught its 3 planted faults and met its 4 goals and 19 recorded figures. Release 1.1 is the commit that
adds the run's record, the README and these notes to 0925fc1. The ECO's first whole sign-off run,
``r13_macro_gating``, wrote its record, and its failures on two planted faults were mended before
the release run.

Deliverables
------------

``make macro-gating-handoff`` builds the set of release 1.1 under ``build/eco/macro_gating/handoff``
from the checkout, in the same form as release 1.0's (GDS, LEF, Liberty at SS, TT and FF with SPEF,
netlist, SDC, Vt report, flow library and manifest). ``make handoff`` still builds release 1.0's
set. The LEF, the pins and the port budgets of the two releases are the same.

Figures
-------

The figures are those of the release run ``r14_release`` (commit 0925fc1), against release 1.0's
run ``r11_release``. The record of 1.1 is the row that ``r13_macro_gating`` wrote to
``runs/signoff.csv``.

========================================  ====================  ====================
figure                                    1.0, r11_release      1.1, r14_release
========================================  ====================  ====================
power (estimate)                          194.0 mW              100.2 mW
macro power (estimate)                    146.9 mW              53.6 mW
static IR drop (estimate)                 0.95%                 0.80%
setup slack, functional, SS               +20.8 ps              +21.3 ps
hold slack, FF                            +12.1 ps              +12.1 ps
setup slack, scan shift, SS               +5.27 ns              +5.27 ns
placed cells                              81,480                81,626
cell area                                 12,105 um2            12,124 um2
die area, utilisation                     56,057 um2, 64.6%     56,057 um2, 64.6%
clock skew, clk_smp / port registers      47.8 / 22.4 ps        53.3 / 27.2 ps
router violations, DRC violations         0, 0                  0, 0
SLVT instances                            0                     0
mutants, all / control                    30 of 30, 20 of 20    30 of 30, 20 of 20
coverage, lines / branches                98.7% / 97.4%         98.7% / 97.4%
========================================  ====================  ====================

Power and IR drop are estimates. They rest on the assumed 1.5 mW per macro and on the macro's
typical-only Liberty, whose clock pin energy is what the gating saves. The macro power falls by
93.3 mW, almost all of the 94.7 mW that the macro clock pins took in release 1.0
(``r12_power_baseline``).

Known weaknesses
----------------

- The golden netlist of the ECO is release 1.0's synthesized netlist with the patch's 32 clock
  gates, not a fresh synthesis of the patched RTL. A fresh synthesis rebuilt the taps'
  multipliers, and sign-off's ``equiv`` left 329 of their registers undecided against the layout
  (``r13_macro_gating``). The patched RTL is proved against its own synthesis, and that against
  the routed netlist, by the project's proofs.
- The clock skew over all clk_smp registers rose from 47.8 ps to 53.3 ps and at the port
  registers from 22.4 ps to 27.2 ps, within the specification's 30 ps.
- No mutant has yet fallen on the new gate, and one that held it open would give release 1.0's
  behaviour, which the locked bench cannot tell apart.
- The weaknesses of release 1.0 stand: the ``out_tready`` arc of the timing views, the mutants of
  draw 2 that no input can show, the RTL check's random cycles (1,957 of 36,782 points in 1.1),
  and the handshakes' clock ratio across a ``clk_cfg`` reset.

Checks not run
--------------

- DRC on the whole die. The deck ran on its default 119 of 595 windows.
- LVS with device extraction, which the kit's missing deck rules out, and any check inside the
  SRAM macros, which have no layout in the kit.
- Timing of the macros at corners other than typical, and gate-level simulation with timing.
- The bench's own planted faults were not planted again in the ECO's configuration. They run in
  release 1.0's configuration on the same bench.
