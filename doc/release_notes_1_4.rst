Silverweed-SIC release 1.4 notes
================================

Release 1.4 is release 1.1's function with resets that act in full however few edges of their
clock the pin is low for (Silverweed-SIC specification, section Release 1.4). The ports, registers,
clocks, port budgets, constraints, outline, pins and floorplan are release 1.1's, and normal
operation is unchanged. Only the behaviour around a reset differs, as the interface specification
states in its section Resets.

.. image:: layout_1_4.png
   :width: 900

The placed layout of release 1.4 (``make reset-fix-place``, scaled to 900 pixels with 64 colours),
on release 1.1's floorplan.

Release 1.4 is released by the release run ``r25_release``: one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit c168635 beside the lock, with no build folder,
in which release 1.4 ended in ``SIGNOFF PASS`` under the release bars (31 checks, 4 of 4 planted
faults, every recorded figure within its record) on a layout that is byte for byte the one of its
first whole run ``r23_reset_fix`` (commit ae1afb3, ``--record``), with the final bench patch. The
same run signed off releases 1.2.2 and 1.3.1, which carry the fix to the grade and the derivative.
The figures below are those of both runs.

The change
----------

- Every synchronized reset lasts at least four cycles of its clock, so a pin low at one edge resets
  every unit as a four-edge pulse does. A one-cycle ``clk_smp`` reset during adaptation left every
  tap set in earlier releases.
- The register port holds ``cfg_ack`` and ``cfg_rdata`` at 0 while the synchronized ``clk_cfg``
  reset is 1, and takes a request only after the register file's reset stage. A request presented
  after a one- or two-edge pulse, or held across its rise, is taken once the reset has passed, where
  earlier releases acknowledged it and then reset the register it had written.
- The stream input registers take a beat only while ready is 1. After a pin low at one edge, the
  beats taken in the first cycle after it rose are held through the reset and are the first beats
  after it, where earlier releases took them and lost them. Ready then stays 0 one edge longer.
- ``DELAY_EST`` reads 0x400000, the reset value of ``COARSE``, from the first access after a
  ``clk_cfg`` reset, where earlier releases read 0 until the first snapshot.
- The bench's new tests run in ``test=reset_smp``, ``reset_cfg`` and ``registers``, from a patch
  on a copy of the released bench. Each failed on release 1.1's RTL and passes on release 1.4's.
- The layout is new, from release 1.4's own synthesis at 909 ps with the released stages and the
  grade's clock stage, on release 1.1's outline, pins and floorplan. A route repair stage after the
  ECO stage routes again the nets of the two shorts that the router left.
- ``make signoff`` signs off release 1.4 with releases 1.2.2 and 1.3.1 and shows releases 1.0 and
  1.1 unchanged, and CI runs release 1.4's function checks, layout, route check and proofs.

Figures
-------

From ``r23_reset_fix`` (commit ae1afb3), against release 1.1's release run ``r14_release`` (commit
0925fc1).

========================================  ====================  ========================
figure                                    1.1, r14_release      1.4, r23_reset_fix
========================================  ====================  ========================
die, utilisation                          346.03 x 162.00 um,   unchanged, 64.8%
                                          64.6%
power (estimate)                          100.2 mW              101.8 mW
static IR drop (estimate)                 0.80%                 0.85%
setup slack, functional, SS               +21.3 ps              +28.3 ps
hold slack, FF                            +12.1 ps              +12.8 ps
setup slack, scan shift, SS               +5.27 ns              +5.34 ns
placed cells                              81,626                81,415
cell area                                 12,124 um2            12,215 um2
clock skew, clk_smp / port registers      53.3 / 27.2 ps        43.3 / 32.3 ps
router violations, DRC violations         0, 0                  0, 0
SLVT instances, RVT / LVT of logic        0, 56.9% / 43.1%      0, 58.5% / 41.5%
coverage, lines / branches                98.7% / 97.4%         98.7% / 97.4%
mutants, all / control                    30 of 30, 20 of 20    30 of 30, 20 of 20
planted faults of the release             3 of 3                4 of 4
========================================  ====================  ========================

Power and IR drop are estimates. They rest on the assumed 1.5 mW per macro and on the macro's
typical-only Liberty. The port registers' spread, 32.3 ps, lies within the specification's 5% of
the period (45.5 ps), above the 30 ps that it also names.

Checks not run
--------------

Release 1.4's hand-off set was written on the build of ``r23_reset_fix`` (``make
reset-fix-handoff``, manifest in ``runs/r23_reset_fix``). Its LEF matches the layout, but its view
check fails on 8 arcs of the stream ports by 5.05 to 6.27 ps, beyond the check's 5 ps:
``rx_tvalid`` setup and hold at SS and FF, and ``rx_tready`` and ``tx_tready`` minimum clock to
output at SS. The two ``rx_tvalid`` hold arcs are optimistic for the top. The views are handed off
with that difference stated.

- DRC on the whole die. The deck ran on its default windows.
- LVS with device extraction, which the kit's missing deck rules out, and any check inside the
  SRAM macros, which have no layout in the kit.
- Timing of the macros at corners other than typical, and gate-level simulation with timing.
