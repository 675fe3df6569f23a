Silverweed-SIC integration notes
================================

Silverweed-SIC is one flat hardened block, top module ``sic``, on ASAP7 with RVT and LVT cells only.
It holds 32 ``fakeram_256x64`` macros and about 80,400 placed cells on a die of 346.03 x 162.00 um.
The whole sign-off run ``r4_signoff`` passed, with setup met by 17.5 ps at SS and hold by 3.1 ps at
FF.
These notes give the chip's top-level owner what is needed to place, supply, clock and time it.
Ports and their function are in the Silverweed-SIC interface specification, and the floorplan is
derived in the Silverweed-SIC specification, section Floorplan and clocking.

Hand-off views
--------------

``make handoff`` builds every view from the last stage of the layout flow (the ECO stage) and puts
them in ``build/handoff``. ``make gds`` alone gives the GDS, and ``make signoff`` rebuilds the
whole block from a clean checkout before it runs sign-off.

=======================  ==================================================================
file                     content
=======================  ==================================================================
``sic.gds``              layout with the kit's cell layouts; the macros are abstracts
``sic.lef``              abstract of the block, with its pins and obstructions
``sic.v``                routed netlist, without taps, fill and decap cells
``sic_SS.lib``           timing view at 0.63 V, 100 C
``sic_TT.lib``           timing view at 0.70 V, 25 C
``sic_FF.lib``           timing view at 0.77 V, 0 C
``sic_SS.spef`` and so   parasitics, one file per corner
``sdc/func.sdc``         functional constraints as signed off
``sdc/shift.sdc``        scan shift constraints as signed off
``sdc/func_views.sdc``   functional constraints without ``set_driving_cell``
=======================  ==================================================================

Each timing view is written in a session of its own with only its corner's libraries loaded. With
several corners in one session the fast view would carry the slow clock-to-output and hide hold
misses at the top. The views come from ``sdc/func_views.sdc``, because a driving cell on the clock
port would be counted into every arc of the view (about 25 ps on ASAP7). The kit has one set of
extraction rules, so the three SPEF files hold the same parasitics. The views leave out the
constraints' exceptions with ``-through`` or ``-to`` (the crossing bounds), so they may be tighter
than the block. The macros' GDS cells are
empty abstracts, since the kit ships no layout for ``fakeram_256x64``; the top must merge the same
abstracts.

The abstract is a ``CLASS BLOCK`` of 346.032 x 162.000 um with 567 signal pins and the two supply
pins. The Vt report of the ECO stage (``make vt-report``) counts the cells of the netlist and the
GDS.

=====================  ==========  =========
cells                  instances   share
=====================  ==========  =========
RVT logic              43,383      54.0%
LVT logic              37,000      46.0%
SLVT                   0           0%
macros                 32
=====================  ==========  =========

Pins
----

Signal pins sit on the die edge on M4 to M6. No pin is on the north edge.

=======  ==================================================  =====  ==========================
edge     pins                                                layer  pitch
=======  ==================================================  =====  ==========================
west     ``pass_in[191:0]``, in two halves level with the    M6     0.128 um
         two horizontal channels
west     ``rx_*`` beside the lower channel, ``tx_*`` beside  M4     0.192 um
         the upper one
east     ``pass_out[191:0]``, in two halves as on the west   M6     0.128 um
east     ``out_*``, centred on the edge                      M4     0.192 um
south    clocks, resets, scan and register port, over the    M5     0.912 um
         logic region from x = 238.9 to 341.0 um
=======  ==================================================  =====  ==========================

Bit 0 of each bus is the southernmost (west and east edges) or the westernmost (south edge). The
south edge below the macro field carries no pin, because the south macro row stands flush with the
core edge.

Supply
------

The block's supply pins are the M9 straps of its grid, 1.6 um wide at a pitch of 10.8 um, running
north to south over the whole core. Sign-off counts 31 ``VDD`` and 32 ``VSS`` pin shapes. The top
joins them with its own M9 straps or with bumps above them. Signals never use M8 or M9.

The specification limits the static drop to 3% of the supply on each rail, from the supply to the
cells. The block's own share, with ideal supplies at its M9 pins, is given below. The top's grid and
bumps therefore have 1.84% of the supply left down to the block's pins.

==========================================  =========================
figure                                      value
==========================================  =========================
static drop, worst rail (estimate)          1.16% (8.15 mV at 0.70 V)
block power at TT (estimate)                193.4 mW
of which macros (estimate)                  146.9 mW
share left for the top                      1.84% of the supply
==========================================  =========================

These figures come from the whole sign-off run on the routed 13-tap layout (80,383 placed cells, run ``r4_signoff``),
with the testbench's sustained workload as activity. The macro abstracts carry no power of their own, so we
assume 1.5 mW for each SRAM macro as the requirements state. Every figure that includes the macros
is therefore an estimate.

Clocks
------

``clk_smp`` and ``clk_cfg`` enter on the south edge and are asynchronous to each other. Each has its
own tree of BUFx4 to BUFx12f buffers. The 32 macros hang on the ``clk_smp`` register tree, each
through a buffer of its own fed from the nearest ungated leaf, so they are clocked with the
registers around them. The top balances its clocks against the mean arrival below, which the
timing views' clock arcs also include.

==================================  ==========  ==========  ==========
figure                              SS          TT          FF
==================================  ==========  ==========  ==========
``clk_smp`` mean arrival at flops   343.7 ps    246.8 ps    191.6 ps
``clk_cfg`` mean arrival at flops   218.3 ps    152.6 ps    115.7 ps
skew at the flops                   40.4 ps
skew at the port registers          19.0 ps
clock pin slew at TT                26.8 ps
==================================  ==========  ==========  ==========

The arrivals and skews come from the same whole sign-off run. The flow's own
clock report on the current ECO stage gives 222.1 ps of insertion delay and 65.5 ps of spread
between the earliest and latest ``clk_smp`` flop at SS, without derates and with the macros'
pins left out.

Timing at the ports
-------------------

Every port budget counts from the mean clock arrival above, as the specification's limits state.

=====================  ==========  ======================
ports                  clock       outside delay (max)
=====================  ==========  ======================
``rx_*``               clk_smp     364 ps
``tx_*``               clk_smp     455 ps
``out_*``              clk_smp     409 ps
``pass_in``            clk_smp     455 ps
``pass_out``           clk_smp     455 ps
``cfg_*``              clk_cfg     3,200 ps
=====================  ==========  ======================

The pass-through bus has exactly two flop stages inside the block. The first stands in the two
horizontal channels at a third of the core width (x about 116 um) and the second at two thirds
(x about 230 um), each half of the bus in the channel level with its pins. The top therefore sees
one register stage between ``pass_in`` and the block's first flops, and one between the second
flops and ``pass_out``.

Resets ``rst_smp_n`` and ``rst_cfg_n`` are asynchronous pins that reach only the first stage of a
reset synchronizer. The clock of each domain must run while its reset is low.

Scan
----

There are 16 chains from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14 shift on ``clk_smp``
(730 or 731 flops each) and chain 15 on ``clk_cfg`` (409 flops). ``scan_en`` selects shift and
``test_mode`` opens every clock gate. The shift mode is timed at 10 ns on both clocks. Every chain
ends on a flop that reset sets, so each ``scan_out`` is known after reset with scan off.

==========================  ======================================================
check                       result (current ECO stage)
==========================  ======================================================
chain structure             16 chains, 730 to 731 and 409 flops, every scan flop
                            on a chain, ends set by reset (floorplan check)
shift simulation            every chain shifts a pattern end to end
four-state simulation       no control output or ``scan_out`` unknown after reset
                            (RTL, synthesized and routed netlists)
==========================  ======================================================

Not checked
-----------

- The timing views against the layout at the top, and flat timing across the top and this block.
- Signal integrity and electromigration (ASAP7 states no current limits).
- Metal fill and density.
- The macros' layout, power and timing beyond their abstracts and typical Liberty view.
- Leakage and power at the slow corner (sign-off reports TT).
