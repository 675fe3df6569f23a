r3_first_signoff: first whole sign-off run
==========================================

We ran the whole sign-off command once on a copy of the routed files of r2_13_taps (layout flow of
commit 14309f5), with the RTL, testbench, constraints and design description of commit 8f63205. The
run took 19 minutes. Of its checks 28 passed and 5 did not apply (frozen, rebuilt, antenna, levels
and faults). The verdict was FAIL only because the record check found no row for the block in the
runs' sign-off record, which did not exist yet. A whole run with ``--record`` writes that row. The
report ended with::

    PASS  slack        36 of 36 items passed, 368 s
    PASS  drc          3 of 3 items passed, 826 s
            note: 87366 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 828 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sic: run once with --record, and commit it
    SIGNOFF FAIL sic (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The timing figures repeat those of r2_13_taps on the same layout, +24.5 ps of setup at SS and
+2.0 ps of hold at FF over 50,942 timed endpoints, with 20 exceptions on 1,100 endpoints. The run
added the checks that the partial runs of r2_13_taps had left out.

===========================  ===============================  ==============================
figure                       r2_13_taps (partial runs)        r3_first_signoff
===========================  ===============================  ==============================
checks passed                timing, grid, routing, IR        28, record failed
setup, func SS               +24.5 ps                         +24.5 ps
hold, func FF                +2.0 ps                          +2.0 ps
static drop, VDD             0.99%                            1.00%
static drop, VSS             0.89%                            1.14%
power (estimate)             194.4 mW                         193.5 mW
DRC deck                     not run                          passed, 0 violations
LVS                          not run                          passed
wire length                  842,483 um                       842,178 um
===========================  ===============================  ==============================

The run also gave these figures:

=================================  ==============================================
figure                             value
=================================  ==============================================
synthesized cells                  70,326 (69,581 logic cells, 11,362 registers)
placed cells                       80,870
cell area                          12,072 um²
core / die                         53,881 um² / 56,057 um²
testbench                          12 of 12 runs, one sample per cycle
line and branch coverage           98.7% and 97.0%
mutants caught                     30 of 30, control mutants 19 of 20
gate-level simulation              24 of 24
equivalence and RTL comparison     passed
clock slew at TT                   25.3 ps
=================================  ==============================================

What failed or went unchecked:

- The record check failed, as above, so the block is not signed off by this run.
- The DRC deck ran on 119 of the die's 595 windows, and 87,366 markers in 14 rules that stock blocks
  break too were not judged. The macros have no layout and were taken as their LEF pins.
- ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted no
  device.
- Equivalence was proved only with the scan enable and test mode at 0, and 16 scan outputs were not
  compared. The RTL comparison proved 9,409 of 11,366 registers' next states, and 1,957 of 36,750
  compare points rest on 64 random runs of 20,000 cycles.
- Control mutant 108 survived, a stuck-at-1 on the bank compare of a delay-line request, in the
  chip enable of bank 3.
- The crossing check did not search the shift mode.
- Power and IR drop are estimates, from the assumed 1.5 mW per SRAM macro and an activity run
  without cell delays, so glitch power is left out. Macro paths are timed with typical-only views,
  and one set of RC rules serves the slow and the fast corner.
- The layout predates the chain-end rule of commit a1be229, and the scan shift simulation,
  four-state run and floorplan check are not part of the sign-off command, so this run does not
  cover them.
