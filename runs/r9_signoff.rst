r9_signoff: whole sign-off run with the record renewed
=======================================================

We cloned commit 483e915 into a clean folder, built the block from an empty build folder with
``make gds`` (flow 5 minutes 23 seconds, the GDS written in 85 s more) and ran the whole sign-off
command with ``--record``. The layout differs from ``r4_signoff`` in three ways: the outline is the
frozen figure of the floorplan script, the input port buffers stand beside their pins, and the ECO
stage repairs hold on sign-off's extraction. The sign-off run took 47 minutes and passed every check
that applied, with the planted faults and the die-area goal judged for the first time in a whole
run. It wrote the block's row of ``runs/signoff.csv``, committed as 280bbe2. The report ended
with::

    PASS  faults       18 of 18 items passed, 380 s
            note: 2 faults are planted only at a release
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The ECO stage's last figures were setup +13.6 ps at SS and hold +12.06 ps at FF. Sign-off read hold
+12.06 ps at FF on the same worst path, so the flow's hold figure and sign-off's now agree, where
``r4_signoff`` read +3.1 ps against the flow's +5.1 ps (run record ``r6_hold``). The planted faults
added 380 s to the run.

============================  ====================  ====================
figure                        r4_signoff            r9_signoff
============================  ====================  ====================
setup slack, func SS          +17.5 ps              +20.8 ps
hold slack, FF                +3.1 ps               +12.1 ps
hold slack, TT / SS           not kept              +20.0 / +34.0 ps
setup slack, shift SS         +5.28 ns              +5.27 ns
placed cells                  80,383                81,480
cell area                     11,996 um2            12,105 um2
utilisation                   64.4%                 64.6%
die area                      56,057 um2            56,057 um2 (goal met)
clock skew, clk_smp           40.4 ps               47.8 ps
port register skew            19.0 ps               22.4 ps
power (estimate)              193.4 mW              194.0 mW
static IR drop (estimate)     1.16%                 0.95%
wire length                   854,101 um            852,442 um
router violations             0                     0
DRC stock-rule markers        87,771                87,530
mutants, all / control        30 of 30, 19 of 20    30 of 30, 20 of 20
coverage, lines / branches    98.7% / 97.0%         98.7% / 97.4%
============================  ====================  ====================

The Vt report of the hand-off counts 3,827 hold buffers, 1,251 more than on the build of commit
592c680, which had the flow of ``r4_signoff``. That is more than the 1,097 cells that the block
gained, since the new placement needed fewer other buffers. The skew over all clk_smp registers
rose from 40.4 to 47.8 ps with the new placement and stays within its bar. The logic is 56.8% RVT
and 43.2% LVT by count, with no SLVT cell in the DEF, the netlist or the GDS.

Unchecked or estimated, as the report's notes say: the DRC deck ran on 119 of 595 windows, LVS
traced metal and vias without device extraction, the macros are abstracts with typical-only timing
views, power and IR drop rest on 1.5 mW per macro and leave out glitches, and the RTL check rests
on 20,000 random cycles for 1,958 of 36,750 compare points. The two release-only faults were not
planted in this run.

``make checks`` on the same build passed every check of the project's own: the 16 scan chains
shifted as traced (730 or 731 flops on clk_smp, 409 on clk_cfg), the four-state runs left no
unknown sample on the RTL, synthesized and routed netlists, the Vt report found no SLVT instance,
both equivalence proofs ended EQUIVALENT with exit 0 (73 s and 10 s), the clock report read 46.1 ps
of skew over 10,953 clk_smp registers, and the worst tap-update path read +37.3 ps placed and
+78.3 ps routed at SS.
