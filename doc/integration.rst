Silverweed-SIC integration notes
================================

Silverweed-SIC is one flat hardened block, top module ``sic``, on ASAP7 with RVT and LVT cells only.
It holds 32 ``fakeram_256x64`` macros and 80,383 placed logic cells on a die of 346.032 x 162.000 um.
These notes give the chip's top-level owner what is needed to place, supply, clock and time it.
Ports and their behaviour are in the Silverweed-SIC interface specification, and the floorplan is
derived in the Silverweed-SIC specification, section Floorplan and clocking.

The figures below come from the build of commit 592c680 unless a table names another run. They are
kept in tables so that they can be taken again from the release run.

Hand-off views
--------------

``make handoff`` builds every view from the last stage of the layout flow (the ECO stage) and puts
them in ``build/handoff``. From a clean checkout it builds the layout first. ``HANDOFF_RUN=name``
gives the run's name for the manifest. None of the views is kept in the repository.

==========================  ==============================================================
file                        content
==========================  ==============================================================
``sic.gds``                 layout with the kit's cell layouts, macros as abstracts
``sic.lef``                 abstract of the block, with its pins and obstructions
``sic.v``                   routed netlist, without taps, fill and decap cells
``sic_SS.lib``              timing view at 0.63 V, 100 C
``sic_TT.lib``              timing view at 0.70 V, 25 C
``sic_FF.lib``              timing view at 0.77 V, 0 C
``sic_SS.spef`` and so on   parasitics, one file per corner
``sdc/func.sdc``            functional constraints as signed off
``sdc/shift.sdc``           scan shift constraints as signed off
``sdc/func_views.sdc``      functional constraints without ``set_driving_cell``, from which
                            the timing views are written
``vt/vt.txt``               Vt report of the netlist and the GDS
``sic_flow.tar.gz``         flow library: ``Makefile``, the make include ``tools/tools.mk``,
                            the synthesis script, ``flow/*.tcl``, ``scripts/*.tcl``,
                            ``constraints/*.sdc``, ``kit/make_kit.py`` and ``design.json``
``logs/``                   logs of the view sessions and the Vt report
``MANIFEST``                run name, commit and whether the tree was dirty, the layout's
                            hash, and the sha256 of every other file
==========================  ==============================================================

The constraints source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which counts the port
budgets from the mean clock arrival at the block's registers. The top needs that helper, or the same
reference pins, to read them.

Each timing view is written in a session of its own with only its corner's libraries loaded, and
from constraints without a driving cell, so that no writer can mix corners or count the clock port's
driver into the arcs. On this build the writer gave a bit-identical SS view from the full
constraints, and an FF view written with SS and FF both loaded gave the same clock-to-output at
``out_tdata[3]`` to 0.01 ps, both tried by hand. The views leave out the constraints' exceptions
with ``-through`` or ``-to`` (the crossing and reset bounds). The kit has one set of extraction
rules, so the three SPEF files hold the same parasitics.

The setup and hold arcs of the views carry the block's 5% derates. The clock-to-output arcs do not,
and take the top's own 5% cell-delay derate on the ``sic`` instance, as the check below does. A top
that also derates timing checks (``-cell_check``) counts the block's derate twice on setup and hold.

Vt report
~~~~~~~~~

``make vt-report`` counts the cells of the routed layout by class and threshold voltage, with their
area from the kit's LEF, and counts SLVT cells in the DEF, the netlist and the GDS. Clock tree
buffers are the buffers that drive a clock net, and hold buffers are those that the hold repair
names ``hold*``.

====================  =======  =========  =======  =========
class                 RVT      RVT um2    LVT      LVT um2
====================  =======  =========  =======  =========
flops                 9,790    3,589.2    1,572    609.0
clock gates           14       4.1        104      31.0
clock tree buffers    971      224.4      0        0
hold buffers          2,576    204.2      0        0
port buffers          313      23.4       234      17.3
other buffers, inv.   9,279    562.9      9,988    556.5
other logic           20,440   2,644.0    25,102   3,530.4
all logic             43,383   7,252.1    37,000   4,744.1
share                 54.0%    60.5%      46.0%    39.5%
====================  =======  =========  =======  =========

The DEF, the netlist and the GDS hold no SLVT cell.

Abstract and pins
-----------------

The abstract is a ``CLASS BLOCK`` of 346.032 x 162.000 um with 567 signal pins and the two supply
pins. It obstructs every metal layer from M1 to M9 over the whole die, so the top routes no signal
across the block. The block routes its signals on M1 to M7, and its grid uses M1, M2 and M5 to M9.

Signal pins sit on the die edge on M4 to M6. No pin is on the north edge. Bit 0 of each bus is the
southernmost on the west and east edges and the westernmost on the south edge. The south edge below
the macro field carries no pin, because the south macro row stands flush with the core edge.

=======  ======================================================  =====  =======  ====================
edge     pins, from south or west                                layer  pitch    span (um)
=======  ======================================================  =====  =======  ====================
west     ``pass_in[95:0]``                                       M6     0.128    y 46.03 to 58.19
west     ``pass_in[191:96]``                                     M6     0.128    y 103.82 to 115.98
west     ``rx_tdata[23:0]``, ``rx_tvalid``, ``rx_tready``        M4     0.192    y 49.69 to 54.49
west     ``tx_tdata[15:0]``, ``tx_tvalid``, ``tx_tready``        M4     0.192    y 108.30 to 111.56
east     ``pass_out``, in two halves as on the west              M6     0.128    as on the west
east     ``out_tdata[23:0]``, ``out_tvalid``, ``out_tready``     M4     0.192    y 78.59 to 83.39
south    ``scan_in``, ``scan_en``, ``test_mode``, ``clk_smp``,   M5     0.912    x 238.91 to 341.05
         ``rst_smp_n``, ``clk_cfg``, ``rst_cfg_n``,
         ``scan_out``, ``cfg_req``, ``cfg_we``, ``cfg_addr``,
         ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
=======  ======================================================  =====  =======  ====================

Supply
------

The block's supply pins are the M9 straps of its grid, 1.6 um wide and 157.70 um long (y 2.151 to
159.849 um), at a pitch of 10.8 um for each net. ``VSS`` starts at x = 5.36 um and ``VDD`` at
x = 8.56 um, which gives 32 ``VSS`` and 31 ``VDD`` straps. The top's M9 straps must lie on these pins,
or bumps must stand above them. Signals never use M8 or M9.

The specification limits the static drop to 3% of the supply on each rail, from the supply to the
cells. The block's own share, with ideal supplies at its M9 pins, is given below, which leaves the
top's grid and bumps 1.84% of the supply down to the block's pins.

==========================================  =========================
figure (run ``r4_signoff``)                 value
==========================================  =========================
static drop, worst rail (estimate)          1.16% (8.15 mV at 0.70 V)
block power at TT (estimate)                193.4 mW
of which macros (estimate)                  146.9 mW
share left for the top                      1.84% of the supply
==========================================  =========================

These figures come from the whole sign-off run ``r4_signoff``, with the testbench's sustained
workload as activity, and have not been taken again on this build. The macro abstracts carry no
power of their own, so we assume 1.5 mW for each SRAM macro as the requirements state. Every figure
that includes the macros is therefore an estimate.

Clocks
------

``clk_smp`` and ``clk_cfg`` enter on the south edge and are asynchronous to each other. Each has its
own tree of BUFx4 to BUFx12f buffers. The 32 macros hang on the ``clk_smp`` register tree, each
through a buffer of its own, so they are clocked with the registers around them. The top balances
its clocks against the mean arrival below, which the port budgets count from.

The block's arrivals are the midpoint of early and late arrival at each register, with derates and
without the macros. Port registers are those that capture from a timed input or launch to an output.

=========================================  ==========  ==========  ==========  ==========
figure (``make view-check``)               ``clk_smp``             ``clk_cfg``
-----------------------------------------  ----------------------  ----------------------
corner                                     SS          FF          SS          FF
=========================================  ==========  ==========  ==========  ==========
registers                                  10,985      10,985      409         409
mean arrival                               336.8 ps    187.0 ps    218.5 ps    115.7 ps
port registers                             683         683         123         123
port registers, earliest                   323.3 ps    178.9 ps    216.9 ps    111.4 ps
port registers, latest                     356.5 ps    201.1 ps    222.9 ps    117.8 ps
port registers, farthest from the mean     19.7 ps     14.2 ps     4.4 ps      4.3 ps
=========================================  ==========  ==========  ==========  ==========

The timing views give the insertion delay that the top's clock tree sees at each pin, without
derates, for a clock edge of 0 ps at the pin (rising edge, from ``min_clock_tree_path`` and
``max_clock_tree_path``). The ``clk_smp`` range includes the macros' clock pins.

==========  =======================  =======================
corner      ``clk_smp``              ``clk_cfg``
==========  =======================  =======================
SS          292.9 to 400.0 ps        177.6 to 194.5 ps
TT          211.7 to 290.1 ps        127.0 to 137.8 ps
FF          165.2 to 229.5 ps        96.5 to 106.9 ps
==========  =======================  =======================

Timing at the ports
-------------------

Every port budget counts from the mean clock arrival above, as the specification's limits state.
The slacks are the block's own timing of the routed layout with its extracted parasitics, one
corner a session, in the functional mode (``make view-check``). Hold is timed with a minimum outside
delay of 0 ps.

=====================  ========  ==========  ===============  ================
ports                  clock     outside     setup slack, SS  hold slack, FF
                                 delay
=====================  ========  ==========  ===============  ================
``rx_tdata``           clk_smp   364 ps      207.6 ps         22.0 ps
``rx_tvalid``          clk_smp   364 ps      147.5 ps         92.7 ps
``rx_tready``          clk_smp   364 ps      248.5 ps         103.0 ps
``tx_tdata``           clk_smp   455 ps      123.7 ps         42.8 ps
``tx_tvalid``          clk_smp   455 ps      139.8 ps         45.9 ps
``tx_tready``          clk_smp   455 ps      155.5 ps         104.7 ps
``out_tdata``          clk_smp   409 ps      116.4 ps         54.6 ps
``out_tvalid``         clk_smp   409 ps      126.8 ps         80.5 ps
``out_tready``         clk_smp   409 ps      22.1 ps          35.6 ps
``pass_in``            clk_smp   455 ps      108.0 ps         19.2 ps
``pass_out``           clk_smp   455 ps      136.7 ps         68.7 ps
``cfg_*`` inputs       clk_cfg   3,200 ps    4,072.6 ps       15.1 ps
``cfg_*`` outputs      clk_cfg   3,200 ps    4,479.8 ps       69.6 ps
``scan_in``            both      455 ps      116.1 ps         13.8 ps
``scan_out``           both      455 ps      103.2 ps         48.3 ps
=====================  ========  ==========  ===============  ================

The pass-through bus has exactly two flop stages inside the block, with no reset and no enable.
The first stage stands in the two horizontal channels at x = 116.0 to 117.3 um and the second at
x = 229.9 to 231.2 um, bits 0 to 95 in the lower channel (y 45 to 58 um) and bits 96 to 191 in the
upper one (y 103 to 116 um), level with their pins. The top therefore sees one register stage of
about 116 um of wire between ``pass_in`` and the first flops, and one between the second flops and
``pass_out``.

``out_tready`` may be low for 8 cycles in total between receive gaps. The output FIFO holds 8 beats
and drains only in receive gaps, so the top must otherwise hold ``out_tready`` high. A beat that
finds the FIFO full is dropped and counted in ``OUT_DROPS``. ``rx_tready`` and ``tx_tready`` are 1
except during a ``clk_smp`` reset.

Resets and clock ratio
~~~~~~~~~~~~~~~~~~~~~~

``rst_smp_n`` and ``rst_cfg_n`` are active low and asynchronous at the pins, and each reaches only
the first stage of its own reset synchronizer. The clock of each domain must run while its reset is
low. A reset takes effect within three cycles of its own clock after the pin falls.

- During a ``clk_smp`` reset, and for the two synchronizer cycles after ``rst_smp_n`` rises,
  ``rx_tready``, ``tx_tready`` and ``out_tvalid`` are 0. Register accesses still complete.
- During a ``clk_cfg`` reset no request is taken and ``cfg_ack`` is 0. A request held across the end
  of the reset is taken once the reset has left its synchronizer.
- Each reset may come alone. A ``clk_cfg`` reset during a control transfer relies on ``clk_smp``
  running more than four times as fast as ``clk_cfg``, so that the old request falls and its
  acknowledge follows before the new request rises. The functional mode's 1.10 GHz and 125 MHz give
  a ratio of 8.8. In the shift mode both clocks run at 10 ns and the transfers carry no function.

The timing views carry no arc for the resets. Inside the block the path from each reset pin to its
synchronizer is bounded by one ``clk_smp`` period (909 ps), with 803.3 ps of slack at SS for
``rst_smp_n`` and 829.0 ps for ``rst_cfg_n``.

Scan
~~~~

There are 16 chains from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14 shift on ``clk_smp``
(730 or 731 flops each) and chain 15 on ``clk_cfg`` (409 flops). ``scan_en`` selects shift and
``test_mode`` opens every clock gate. Both must be 0 in the functional mode, where the timing views
treat them as constants. The shift mode is timed at 10 ns on both clocks. Every chain ends on a flop
that reset sets, so each ``scan_out`` is known after reset with scan off.

Abstract against the block
--------------------------

``make view-check``, after ``make handoff``, times the SS and FF views as the ``sic`` cell of a
wrapper with the same clocks, derates, drivers, loads and port delays, and compares each port with
the block's own timing of the same ports on the routed layout and the view's parasitics, one corner
a session. For an input it compares the latest arrival at the pin that meets setup and the earliest
that meets hold, and for an output the latest and earliest arrival, each for rise and fall. The
tolerance is 5 ps. Every difference is also marked as pessimistic or optimistic for the top. The
same check holds the LEF to the layout's die size, pin shapes, layers and sides, its obstructions on
M1 to M7, and its supply pins on M9.

The check fails on this build, on one arc. The table gives the worst difference (view minus block)
of each group.

=================  ===========================  ===========================  ===========================
ports              SS                           FF                           for the top
=================  ===========================  ===========================  ===========================
``out_tready``     setup -5.94 ps, fails        setup -2.91, hold -2.09 ps   setup pessimistic, hold
                                                                             optimistic
``rx_tdata``       setup -2.84, hold -2.45 ps   setup -3.13, hold -2.70 ps   setup pessimistic, hold
                                                                             optimistic
``pass_in``        setup -2.71, hold -2.31 ps   setup -3.18, hold -2.71 ps   as ``rx_tdata``
other inputs       within 1.74 ps               within 1.94 ps               as ``rx_tdata``
outputs            within 1.18 ps               within 0.92 ps               either
=================  ===========================  ===========================  ===========================

- ``out_tready`` at SS: its worst path passes an OA331x2 cell from its B2 input. The timer that
  writes the views gives that arc 58.9 ps, where OpenROAD gives 53.2 ps, and the view agrees with
  the writer's own timing of the block within 0.1 ps. The view is therefore 5.9 ps pessimistic, and
  safe, but beyond the tolerance.
- ``rx_tdata``, ``rx_tvalid`` and ``pass_in``: each pin reaches its first buffer through about
  60 um and 9 to 15 fF of wire. The view holds that wire as a lumped pin capacitance, so the
  constraints' driving cell gives a slower edge at the pin than in the block (76 ps against 63 ps
  for ``rx_tdata[4]`` at SS). Setup becomes pessimistic and hold optimistic by up to 2.7 ps. The
  ``tx_tdata`` buffers stand at their pins, and those ports differ by 0.3 ps at most. The top should
  keep 3 ps of hold margin on the inputs. ``rx_tdata`` and ``pass_in`` have 22.0 ps and 19.2 ps of
  hold slack in the block at FF.
- The resets are timed only in the block, because the view leaves out their bounds and the
  constraints give them no input delay.

The check was seen to fail on an SS view written from the clock-tree database with estimated
parasitics, where every group at SS missed by 7.7 to 109 ps, and on a LEF with one pin of
``pass_in`` moved by 2.56 um.

Not checked
-----------

The sign-off configuration leaves the following out or estimates it, as on run ``r4_signoff``.

- The kit ships no layout for the SRAM macros, so the GDS holds them as abstracts, and the top must
  merge the same abstracts. LVS traces metal and vias to the cells' pins with no device extraction.
- The DRC deck runs on a sample of the die's windows, not on the whole die.
- The macros' timing comes from their typical Liberty view alone, with 10% derates at SS and FF.
  Their power and the drop figures rest on the assumed 1.5 mW per macro.
- Flat timing across the top and this block, signal integrity, electromigration (ASAP7 states no
  current limits), metal fill and density, and leakage at the slow corner (sign-off reports TT).
