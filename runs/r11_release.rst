r11_release: release run, SIGNOFF PASS under the release bars
=============================================================

We cloned commit b74daac into a clean folder and ran ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` with no build folder. The target built the block to GDS and the routed netlist (443 s
and 16 s more), ran the sign-off command with ``--release`` (58 minutes), and then the project's own
checks (18 minutes); the whole target took 1 hour 24 minutes and exited 0. The layout is that of
``r9_signoff`` and ``r10_release``: the ECO stage's database and DEF are byte for byte those of
``r10_release``'s build, and so are the hand-off's netlist, LEF and Liberty views.

Under the release bars nothing may be open. Every check that applies passed, the 20 planted faults
were caught, the two release-only scan shift faults among them, and the 19 figures of the record
lay within the bounds of ``runs/signoff.csv``. The report ended with::

    PASS  drc          3 of 3 items passed, 1386 s
            note: the deck ran on 119 of the die's 595 windows; --seed draws others
            note: 87530 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 2111 s
    PASS  constrained  19 of 19 items passed, 2111 s
    PASS  clocks       16 of 16 items passed, 2111 s
    PASS  sdc          21 of 21 items passed, 2112 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       20 of 20 items passed, 1372 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four checks that did not apply are the frozen-placement check (the configuration freezes
nothing), the rebuilt views (none listed), antenna rules (the kit has none) and the hierarchy levels
(no macro is a hardened block). The report's ``release`` field is true and its list of checks not
run is empty.

Figures against the record
--------------------------

The record is the row that ``r9_signoff`` wrote to ``runs/signoff.csv``.

============================  ====================  ====================
figure                        r9_signoff (record)   r11_release
============================  ====================  ====================
setup slack, func SS          +20.8 ps              +20.8 ps (0.020768 ns)
hold slack, FF                +12.1 ps              +12.1 ps (0.012057 ns)
setup slack, shift SS         +5.27 ns              +5.27 ns
placed cells                  81,480                81,480
cell area                     12,105 um2            12,105 um2 (12,105.5)
die area                      56,057 um2            56,057 um2 (goal met)
utilisation                   64.6%                 64.6%
wire length                   852,442 um            852,442 um
clock skew, clk_smp           47.8 ps               47.8 ps
port register skew            22.4 ps               22.4 ps
power (estimate)              194.0 mW              194.0 mW (193.97)
static IR drop (estimate)     0.95%                 0.95%
router violations             0                     0
DRC stock-rule markers        87,530                87,530
synthesized cells             70,326                70,326
timed endpoints               50,942                50,942
mutants, all / control        100% / 100%           100% / 100%
coverage, lines / branches    98.7% / 97.4%         98.7% / 97.4%
============================  ====================  ====================

The DRC deck ran on the same 119 windows as in ``r9_signoff`` (the default draw), so this run adds
no window to the 262 of 595 that ``r8_drc_seeds`` lists.

Project checks and hand-off
---------------------------

``make checks``, run by the target on the same build, passed: the 16 scan chains shifted as traced
(730 or 731 flops on clk_smp, 409 on clk_cfg, 11,362 scan flops, none off the chains), the
four-state runs left no unknown sample on the RTL, synthesized and routed netlists, the Vt report
found no SLVT instance in the DEF, the netlist or the GDS, both equivalence proofs ended EQUIVALENT
with exit 0, and the clock report read 46.1 ps of skew over 10,953 clk_smp registers (insertion
214.6 to 260.7 ps).

``make handoff HANDOFF_RUN=r11_release`` on the same checkout wrote the whole set; the manifest
records run ``r11_release``, commit b74daac and a clean tree. The Vt report of the hand-off counts
46,278 RVT (56.8%) and 35,202 LVT (43.2%) logic cells, with 959 clock tree buffers and 3,827 hold
buffers, all RVT, and no SLVT cell.

``make view-check`` on that hand-off failed, as on the hand-offs of ``r9_signoff`` and
``r10_release``, on one arc alone; every other arc lay within the check's 5 ps, and the LEF matched
the layout (346.032 x 162.000 um, 567 signal pins, supplies on M9 at a 10.8 um pitch)::

    view_check: FAIL: SS: out_tready setup (late_fall) differs by -7.06 ps, pessimistic (block 805.77, view 798.71)

The cause, one arc of an OA331 cell that the router's timer, which writes the views, gives more delay
than OpenROAD's, is set out in the integration notes (Silverweed-SIC integration notes, section
Abstract against the block). The difference is pessimistic for the top; it is listed, not waived.

Release 1.0 is the commit that adds this record and the release documents to b74daac, tagged
``v1.0``; no file that the build or the sign-off run reads differs between the two.
