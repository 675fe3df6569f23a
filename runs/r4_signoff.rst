r4_signoff: whole sign-off run that passed
==========================================

We rebuilt the block from an empty build folder with ``make gds`` at commit 447f86e (RTL frozen at
cde89cd, layout flow with the chain-end rule of a1be229 and the ECO stage of 3142add) and ran the
whole sign-off command with ``--record``. The flow took under three minutes and the sign-off run 20
minutes. Every check passed or did not apply, and the run wrote the block's row of
``runs/signoff.csv``. The report ended with::

    PASS  slack        36 of 36 items passed, 363 s
    PASS  mutants      2 of 2 items passed, 926 s
            note: survivor 108 (control): rtl/sic_delay_line.sv:227: ...
    PASS  drc          3 of 3 items passed, 971 s
            note: the deck ran on 119 of the die's 595 windows; --seed draws others
            note: 87771 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1051 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout differs from r3_first_signoff by the scan chain ends, which now lie on flops that reset
makes known, and by the ECO stage, which found nothing to repair and passed the routed layout
through. Setup lost 7 ps and hold gained 1 ps in the new placement.

===========================  ====================  ====================
figure                       r3_first_signoff      r4_signoff
===========================  ====================  ====================
setup slack, func SS         +24.5 ps              +17.5 ps
hold slack, FF               +2.0 ps               +3.1 ps
setup slack, shift SS        not kept              +5.28 ns
placed cells                 80,870                80,383
cell area                    12,072 um2            11,996 um2
utilisation                  64.5%                 64.4%
clock skew, clk_smp          40.7 ps               40.4 ps
clock latency, clk_smp       356.8 ps              343.7 ps
power (estimate)             193.5 mW              193.4 mW
static IR drop (estimate)    1.14%                 1.16%
wire length                  842,180 um            854,101 um
router violations            0                     0
===========================  ====================  ====================

The worst path of the taps' accumulate cycle (design review DR-6), from ``make tap-report`` on the
same build, ends at a coefficient register of tap 9 and meets the clock with room to spare. The
worst path of the whole block at placement, before any repair and with ideal clocks, was -135.7 ps.

=============================  ==============================================  ===========
layout                         worst tap-update path                           slack, SS
=============================  ==============================================  ===========
placed, estimated wires        ``g_tap[1] weight_i[2]`` to ``weight_i[2]``     +37.3 ps
routed, extracted parasitics   ``g_tap[9] term_qq[0]`` to ``weight_i[9]``      +75.6 ps
=============================  ==============================================  ===========

What the run leaves unchecked is said in its notes. The DRC deck ran on a sample of 119 of the 595
windows. LVS traced metal and vias to the cells' pins without device extraction, and took the
macros as their LEF pins. Power and IR drop rest on 1.5 mW per macro and leave out glitches. The
RTL check rests on random cycles for 1,958 of 36,750 compare points in the delay line's read
positions. Mutant 108 survives (19 of 20 control mutants caught, bar 14).
