Silverweed-SIC release 1.3.1 notes
==================================

Release 1.3.1 is the derivative of release 1.3 with release 1.4's reset fix: release 1.4's
function in the slot of the second modem chip, on release 1.3's die of 235.44 x 237.60 um, pin
edges, floorplan and spare cells (Silverweed-SIC specification, sections Release 1.3, and Releases
1.2.2 and 1.3.1). The clocks, port budgets and constraints are release 1.1's, as in release 1.3,
and normal operation is unchanged. Only the behaviour around a reset differs, as the interface
specification states in its section Resets.

.. image:: layout_1_3_1.png
   :width: 600

The placed layout of release 1.3.1 (``make square-place``, scaled to 600 pixels with 64 colours).

Release 1.3.1 is released by the release run ``r25_release``: one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit c168635 beside the lock, with no build folder,
in which the derivative ended in ``SIGNOFF PASS`` under the release bars (31 checks, 10 of 10
planted faults, 19 of 19 figures within its record) beside releases 1.4 and 1.2.2, and releases 1.0
and 1.1 were shown unchanged. Make exited with status 0 after 2 h 40 min. The layout is byte for
byte the one of the derivative's first whole run ``r24_fix_grade_square``, whose figures the
release run repeated to the last digit.

What changed at the ports
-------------------------

The pins, their edges, layers and order, the supply pins and the port budgets are release 1.3's.
Around a reset the ports behave as release 1.4's (interface specification, section Resets):

- A reset pin must be low across at least one rising edge of its own clock. Inside the block every
  reset then lasts at least four cycles of that clock, so a ``clk_smp`` pin low at one edge clears
  the taps as a longer pulse does. In release 1.3 a one-edge pulse during adaptation left every tap
  set.
- After a ``clk_smp`` pin low at one edge only, a beat offered on ``rx_*`` or ``tx_*`` in the first
  cycle after the pin rose is taken and is the first beat after the reset; ``rx_tready`` and
  ``tx_tready`` then stay 0 up to the sixth edge after the first low one. In release 1.3 such a
  beat was taken and lost.
- A register request presented after a ``clk_cfg`` reset pulse, or held across its rise, is
  acknowledged only once the reset has passed, and ``cfg_ack`` and ``cfg_rdata`` are 0 until then.
  In release 1.3 such a request was acknowledged and then undone by the reset.
- ``DELAY_EST`` reads 0x400000 from the first access after a ``clk_cfg`` reset, where release 1.3
  read 0 until the first snapshot.
- ``cfg_ack`` and ``cfg_rdata`` leave their registers through one AND gate each, and the ready
  signals through a few gates from registers, within the released output budgets.

The change
----------

- The derivative's netlist and golden are release 1.4's synthesis of its patched copy (release
  1.1's macro gating patch and release 1.4's reset fix patch), in place of release 1.1's. Its design
  file and bench are release 1.4's, with the fix's tests in ``test=reset_smp``, ``reset_cfg`` and
  ``registers``. With the bench patch on release 1.3's copy those three runs failed (25, 75 and 16
  errors); on release 1.3.1 they pass.
- The layout is new, built by release 1.3's scripts (``flow/square``) at 8 threads, with the same
  spare grid and the grade's clock stage. The router left no violation, so no route repair stage
  is used. No metal-only fix was made and no spare cell is used.
- The derivative's configuration plants release 1.4's four faults on release 1.4's copy, beside
  its own six.
- Release 1.3 is no longer rebuilt by the tree; it rebuilds at its release commit 4e700b5.

Figures
-------

From the first whole run ``r24_fix_grade_square`` (commit c0f9982), against release 1.3's release
run ``r22_release`` (commit 4e700b5). The release run
``r25_release`` gave the same figures.

========================================  ========================  ==========================
figure                                    1.3, r22_release          1.3.1, r24_fix_grade_square
========================================  ========================  ==========================
die                                       235.44 x 237.60 um        unchanged
die area, utilisation                     55,941 um2, 65.0%         55,941 um2, 64.8%
power (estimate)                          101.6 mW                  100.4 mW
static IR drop (estimate)                 0.58%                     0.63%
setup slack, functional, SS               +22.6 ps                  +21.5 ps
hold slack, FF                            +10.1 ps                  +13.1 ps
setup slack, scan shift, SS               +5.18 ns                  +5.04 ns
placed cells                              81,986 and 1,022 spares   81,244 and 1,022 spares
cell area                                 12,202 um2 and 129 um2    12,088 um2 and 129 um2
                                          of spares                 of spares
clock skew, clk_smp / port registers      23.9 / 9.7 ps             22.5 / 9.2 ps
router violations, DRC violations         0, 0                      0, 0
SLVT instances, RVT / LVT of logic        0, 57.5% / 42.5%          0, 56.6% / 43.4%
coverage, lines / branches                98.7% / 97.4%             98.7% / 97.4%
mutants, all / control                    30 of 30, 20 of 20        30 of 30, 20 of 20
planted faults of the release             6 of 6                    10 of 10
========================================  ========================  ==========================

Power and IR drop are estimates. They rest on the assumed 1.5 mW per macro and on the macro's
typical-only Liberty.

Checks not run
--------------

The derivative's hand-off, built on the release run's build (``make square-handoff``, manifest in
``runs/r25_release``), has release 1.3's LEF byte for byte, and its view check passed at SS and FF:
4,488 arcs within 5 ps, the largest difference 4.78 ps (``out_tready`` setup at SS, pessimistic).

- DRC on the whole die. The deck ran on its default windows.
- LVS with device extraction, which the kit's missing deck rules out, and any check inside the
  SRAM macros, which have no layout in the kit.
- Timing of the macros at corners other than typical, and gate-level simulation with timing.
