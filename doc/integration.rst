Silverweed-SIC integration notes
================================

Silverweed-SIC is one flat hardened block, top module ``sic``, on ASAP7 with RVT and LVT cells only.
It holds 32 ``fakeram_256x64`` macros and 81,480 placed logic cells on a die of 346.032 x 162.000 um.
These notes give the chip's top-level owner what is needed to place, supply, clock and time it.
Ports and their behaviour are in the Silverweed-SIC interface specification, and the floorplan is
derived in the Silverweed-SIC specification, section Floorplan and clocking.

Figures from the sign-off report come from the whole sign-off run ``r9_signoff`` of commit 483e915.
Those from the hand-off views, the view check and the Vt report come from the hand-off of run
``r9_signoff`` (commit 483e915), on the same layout. Each table names its source, and the figures
are kept in tables so that they can be taken again from a later run. The release run
``r11_release`` (commit b74daac, release 1.0) rebuilt the layout from an empty folder byte for byte:
its sign-off figures equal those below, its hand-off's netlist, LEF and Liberty views equal those of
``r9_signoff``'s hand-off, and its view check gave the same result, failing on the same arc.

Hand-off views
--------------

``make handoff`` builds every view from the last stage of the layout flow (the ECO stage) and puts
them in ``build/handoff``. From a clean checkout it builds the layout first. ``HANDOFF_RUN=name``
gives the run's name for the manifest. None of the views is kept in the repository.

The SPEF files and the timing views rest on the ECO stage's extraction, which is made in the same
way as sign-off's. On run ``r9_signoff`` the ECO stage's SPEF and sign-off's own were equal apart
from their date line, so the views and sign-off time the same parasitics.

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
budgets from the mean clock arrival at the block's registers. The top needs that procedure, or the same
reference pins, to read them. The procedure picks the reference register when the constraints are
read, so a session must read the block's SPEF before them. On run ``r9_signoff``, constraints read
before the SPEF took a register whose late arrival at SS is 6.2 ps earlier than that of the register
sign-off took, which moves every ``clk_smp`` port slack by that much.

Each timing view is written in a session of its own with only its corner's libraries loaded, and
from constraints without a driving cell, so that no writer can mix corners or count the clock port's
driver into the arcs. Both were tried on the hand-off of run ``r9_signoff`` (commit 483e915). An SS
view written from the full constraints was identical to the delivered one apart from its library
name. An FF view written with the SS and FF libraries both loaded had the same tables as the
delivered FF view, but its header gave 0.63 V and 100 C, taken from the first library read. The
views leave out the constraints' exceptions with ``-through`` or ``-to`` (the crossing and reset
bounds). The kit has one set of extraction rules, so the three SPEF files hold the same parasitics.

The setup and hold arcs of the views carry the block's 5% derates. The clock-to-output arcs do not,
and take the top's own 5% cell-delay derate on the ``sic`` instance, as the check below does. A top
that also derates timing checks (``-cell_check``) counts the block's derate twice on setup and hold.

Vt report
~~~~~~~~~

``make vt-report`` counts the cells of the routed layout by class and threshold voltage, with their
area from the kit's LEF, and counts SLVT cells in the DEF, the netlist and the GDS. Clock tree
buffers are the buffers that drive a clock net, and hold buffers are those that the hold repair
names ``hold*``.

The table comes from the hand-off of run ``r9_signoff`` (commit 483e915).

====================  =======  =========  =======  =========
class                 RVT      RVT um2    LVT      LVT um2
====================  =======  =========  =======  =========
flops                 9,825    3,601.0    1,537    604.1
clock gates           12       3.5        106      31.8
clock tree buffers    959      221.5      0        0
hold buffers          3,827    303.5      0        0
port buffers          314      23.9       234      17.1
other buffers, inv.   9,479    576.3      9,456    519.8
other logic           21,862   2,847.7    23,869   3,355.3
all logic             46,278   7,577.3    35,202   4,528.2
share                 56.8%    62.6%      43.2%    37.4%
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
top's grid and bumps 2.05% of the supply down to the block's pins.

==========================================  ===============================
figure (run ``r9_signoff``)                 value
==========================================  ===============================
static drop, worst rail (estimate)          0.95% (6.63 mV at 0.70 V, VDD)
static drop, ``VSS`` (estimate)             0.83% (5.84 mV)
block power at TT (estimate)                194.0 mW
of which macros (estimate)                  146.9 mW
share left for the top                      2.05% of the supply
==========================================  ===============================

The testbench's sustained workload gives the activity. The macro abstracts carry no power of their
own, so we assume 1.5 mW for each SRAM macro as the requirements state. Every figure that includes
the macros is therefore an estimate.

Clocks
------

``clk_smp`` and ``clk_cfg`` enter on the south edge and are asynchronous to each other. Each has its
own tree of BUFx4 to BUFx12f buffers. The 32 macros hang on the ``clk_smp`` register tree, each
through a buffer of its own, so they are clocked with the registers around them. The top balances
its clocks against the mean arrival below, which the port budgets count from.

The block's arrivals are the midpoint of early and late arrival at each register, with derates and
without the macros. Port registers are the registers on paths to and from the timed ports, as
sign-off counts them. The spread of ``clk_smp`` at SS (47.8 ps) is the clock skew that sign-off
reports.

======================================  ========  ========  ========  ========  ========  ========
figure (run ``r9_signoff``)             ``clk_smp``                   ``clk_cfg``
--------------------------------------  ----------------------------  ----------------------------
corner                                  SS        TT        FF        SS        TT        FF
======================================  ========  ========  ========  ========  ========  ========
registers                               10,953    10,953    10,953    409       409       409
mean arrival                            347.9 ps  249.7 ps  194.1 ps  218.7 ps  152.8 ps  115.8 ps
earliest register                       332.2 ps  238.9 ps  182.2 ps  216.7 ps  149.9 ps  111.7 ps
latest register                         380.1 ps  276.3 ps  216.3 ps  223.1 ps  155.4 ps  118.5 ps
port registers                          682       682       682       122       122       122
port registers, farthest from the mean  22.4 ps   19.1 ps   18.6 ps   4.4 ps    2.9 ps    4.1 ps
======================================  ========  ========  ========  ========  ========  ========

The timing views give the insertion delay that the top's clock tree sees at each pin, without
derates, for a rising edge with a 0 ps transition at the pin (from ``min_clock_tree_path`` and
``max_clock_tree_path``). The ``clk_smp`` range includes the macros' clock pins. The figures come
from the hand-off of run ``r9_signoff`` (commit 483e915).

==========  =======================  =======================
corner      ``clk_smp``              ``clk_cfg``
==========  =======================  =======================
SS          307.7 to 419.6 ps        176.9 to 193.7 ps
TT          222.2 to 303.3 ps        126.7 to 138.5 ps
FF          170.9 to 237.1 ps        96.3 to 107.6 ps
==========  =======================  =======================

Timing at the ports
-------------------

Every port budget counts from the mean clock arrival above, as the specification's limits state.
The slacks are sign-off's, from the whole run ``r9_signoff`` in the functional mode. Sign-off lists
the worst path of each endpoint, so an output's figure is the worst slack at that output, and an
input's is the worst slack among the endpoints whose worst path starts at that input. Hold is timed
with a minimum outside delay of 0 ps.

=====================  ========  ==========  ===============  ================
ports                  clock     outside     setup slack, SS  hold slack, FF
                                 delay
=====================  ========  ==========  ===============  ================
``rx_tdata``           clk_smp   364 ps      138.9 ps         43.7 ps
``rx_tvalid``          clk_smp   364 ps      149.6 ps         not listed
``rx_tready``          clk_smp   364 ps      249.6 ps         118.6 ps
``tx_tdata``           clk_smp   455 ps      88.1 ps          55.3 ps
``tx_tvalid``          clk_smp   455 ps      94.7 ps          59.3 ps
``tx_tready``          clk_smp   455 ps      157.1 ps         120.2 ps
``out_tdata``          clk_smp   409 ps      130.6 ps         68.3 ps
``out_tvalid``         clk_smp   409 ps      193.8 ps         88.1 ps
``out_tready``         clk_smp   409 ps      20.8 ps          25.3 ps
``pass_in``            clk_smp   455 ps      69.7 ps          33.6 ps
``pass_out``           clk_smp   455 ps      152.0 ps         76.0 ps
``cfg_*`` inputs       clk_cfg   3,200 ps    4,073.8 ps       23.3 ps
``cfg_*`` outputs      clk_cfg   3,200 ps    4,487.0 ps       71.6 ps
``scan_in``            both      455 ps      103.4 ps         29.4 ps
``scan_out``           both      455 ps      119.5 ps         51.6 ps
=====================  ========  ==========  ===============  ================

The ``out_tready`` path at SS, through the output FIFO's fill count, is the worst setup path of the
whole block. No endpoint's worst hold path at FF starts at ``rx_tvalid``, so sign-off gives no hold
figure for that port. ``make view-check`` gives it 80.6 ps, and its hold figures for the other
``clk_smp`` inputs at FF lie 5.2 ps below sign-off's, for the reason given under Abstract against
the block.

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
synchronizer is bounded by one ``clk_smp`` period (909 ps), with 810.1 ps of slack at SS for
``rst_smp_n`` and 828.8 ps for ``rst_cfg_n`` (run ``r9_signoff``).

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

On the hand-off of run ``r9_signoff`` (commit 483e915) the check fails on one arc, the setup of
``out_tready`` at SS. The table gives the worst difference (view minus block) of each group.

=================  ===========================  ===========================  ===========================
ports              SS                           FF                           for the top
=================  ===========================  ===========================  ===========================
``out_tready``     setup -7.06 ps, fails,       setup -3.97, hold +0.13 ps   pessimistic
                   hold +0.07 ps
``rx_tvalid``      setup -1.88, hold -1.71 ps   setup -2.19, hold -1.77 ps   setup pessimistic, hold
                                                                             optimistic
``scan_in``        setup -1.50, hold -1.23 ps   setup -1.44, hold -1.15 ps   as ``rx_tvalid``
other inputs       within 0.53 ps               within 0.61 ps               either
outputs            within 1.08 ps               within 0.97 ps               either
=================  ===========================  ===========================  ===========================

- ``out_tready`` at SS: its worst path passes an OA331x2 cell from its B2 input on a falling edge.
  The timer that writes the views gives that arc 62.4 ps, where OpenROAD gives 55.6 ps, and the view
  agrees with the writer's own timing of the block within 0.1 ps. The view is therefore 7.1 ps
  pessimistic, which is safe for the top, but beyond the tolerance. We list it as a known
  difference, and ``make view-check`` fails on this arc alone. At FF the port's setup differs by
  4.0 ps, within the tolerance.
- Every input buffer stands beside its pin, so the view's lumped pin capacitance holds all but a few
  um of wire, and the other inputs differ by 0.61 ps at most.
- ``rx_tvalid`` and ``scan_in[7]``: the timing repair has put their first cell 61 um and 51 um from
  the pin (``rebuffer548``, an INVx1, and ``load_slew8346``, a BUFx2). The view holds that wire as a
  lumped pin capacitance, so setup is pessimistic and hold optimistic by up to 2.2 ps. That is small
  against their hold slack at FF (29.4 ps for ``scan_in``, 80.6 ps for ``rx_tvalid`` in the check),
  so the top needs no extra margin.
- The resets are timed only in the block, because the view leaves out their bounds and the
  constraints give them no input delay.
- The check reads the block's SPEF ahead of the constraints, so its own block slacks at the ports
  count from sign-off's reference register (``out_tready`` +20.77 ps at SS, as in sign-off), and
  its clock table leaves the 32 macros out (10,953 ``clk_smp`` registers, as in sign-off). Until
  commit 0917831 it read them the other way round and counted the macros, which moved its
  ``clk_smp`` port slacks by 6.2 ps but not the comparison, since each port's time is taken from
  its own arrival and slack.

The check was seen to fail on an SS view written from the clock-tree database with estimated
parasitics, where every group at SS missed by 7.7 to 109 ps, and on a LEF with one pin of
``pass_in`` moved by 2.56 um.

Not checked
-----------

The sign-off configuration leaves the following out or estimates it, as on run ``r9_signoff``.

- The kit ships no layout for the SRAM macros, so the GDS holds them as abstracts, and the top must
  merge the same abstracts. LVS traces metal and vias to the cells' pins with no device extraction.
- The DRC deck runs on a sample of the die's windows, not on the whole die.
- The macros' timing comes from their typical Liberty view alone, with 10% derates at SS and FF.
  Their power and the drop figures rest on the assumed 1.5 mW per macro. The activity comes from a
  simulation without cell delays, so glitch power is left out.
- Flat timing across the top and this block, signal integrity, electromigration (ASAP7 states no
  current limits), metal fill and density, and leakage at the slow corner (sign-off reports TT).

Release 1.1
-----------

Release 1.1 gates the clock of each SRAM macro with its bank's chip enable (Silverweed-SIC
specification, section Release 1.1). Nothing changes at the ports or in the timing budgets. The
figures above are those of release 1.0.

- The macros' clock pins sit behind 32 ICGx4 clock gates, one beside each macro, in the places of
  release 1.0's macro clock buffers. An ECO places them on the layout of release 1.0.
- Each gate is enabled by its macro's chip enable, and ``test_mode`` opens it, so in the shift mode
  the macros are clocked in every cycle as before.
- ``make macro-gating-handoff`` writes the hand-off set of release 1.1 under
  ``build/eco/macro_gating/handoff``, and ``make handoff`` still writes that of release 1.0.

On run ``r13_macro_gating`` the gates clock the macros 2 to 5 ps earlier than release 1.0's
buffers, the worst setup slack at SS is +21.3 ps, hold at FF is +12.1 ps, the skew at the port
registers is 27.2 ps (22.4 ps in release 1.0), and the estimated power is 100.2 mW, with 0.80% of
static drop. The supply pins, the pin places and the LEF are those of release 1.0.

Releases 1.2 to 1.2.2: the 1.15 GHz grade
-----------------------------------------

Release 1.2 is release 1.1's function laid out again with ``clk_smp`` at 870 ps (1.149 GHz), for
front ends that sample at 1.15 GS/s (Silverweed-SIC specification, section Release 1.2). At
1.15 GS/s the 32,768-sample delay line spans 28.5 us. The outline, the pin places, the pin order
and the supply pins are those of release 1.1, so the chip's floorplan takes the grade in 1.1's
place; the cells inside are placed and routed anew. ``clk_cfg`` stays at 8 ns, and every port
budget stays as released, in picoseconds from the clock's mean arrival. ``make grade-1150-handoff``
writes the grade's hand-off set under ``build/grade_1150/handoff``, in the form of 1.0's and 1.1's,
with the grade's constraints ``constraints/func_1150.sdc``.

Release 1.2.1 runs the grade's bench with its own restart cases, made at 870 ps, and bounds the five
clock-domain crossings at one grade period, 870 ps, where release 1.2 kept the released 909 ps
(specification, section Release 1.2.1).

Release 1.2.2 is the grade with release 1.4's reset fix (specification, section Releases 1.2.2 and
1.3.1). Its outline, pins, pin order, supply pins and port budgets are release 1.2.1's. Around a
reset its ports behave as release 1.4's, in cycles of the grade's clocks (section Release 1.4 below,
and the interface specification's section Resets): a reset pin must be low across at least one
rising edge of its clock, and inside the block every reset then lasts at least four cycles of it
(3.48 ns of ``clk_smp``); after a ``clk_smp`` pin low at one edge a beat offered in the first cycle
after the rise is taken and comes out, with both ready signals 0 up to the sixth edge after the
first low one; a register request presented after a ``clk_cfg`` pulse, or held across its rise, is
acknowledged only once the reset has passed, with ``cfg_ack`` and ``cfg_rdata`` 0 until then. The
layout is new, so the clock arrivals and port slacks below differ from release 1.2.1's. Inside the
block the worst path under each crossing bound has 667.3 ps of slack or more at SS (680.8 ps from
the reset pins to their first synchronizer stages; ``make grade-1150-crossings`` on the layout of
``r24_fix_grade_square``).

The clock figures below come from sign-off's clock check on the whole run ``r24_fix_grade_square``.
The mean arrival is the midpoint of early and late arrival over the ``clk_smp`` registers, without
the macros, with derates; port registers are the registers on paths to and from the timed ports.

=========================================  ========  ========  ========  ========  ========  ========
figure (run ``r24_fix_grade_square``)      ``clk_smp``                   ``clk_cfg``
-----------------------------------------  ----------------------------  ----------------------------
corner                                     SS        TT        FF        SS        TT        FF
=========================================  ========  ========  ========  ========  ========  ========
period                                     870 ps    870 ps    870 ps    8 ns      8 ns      8 ns
mean arrival                               350.3 ps  249.4 ps  192.6 ps  209.4 ps  146.3 ps  110.8 ps
port registers                             686       686       686       128       128       128
port registers, farthest from the mean     27.2 ps   23.1 ps   21.1 ps   3.1 ps    2.2 ps    2.1 ps
=========================================  ========  ========  ========  ========  ========  ========

Sign-off's ``clk_smp`` skew is 40.1 ps, and the worst clock slew at TT 24.3 ps. The mean arrival
of ``clk_smp`` at SS is 2.4 ps later than release 1.0's (347.9 ps) and 18.5 ps earlier than
release 1.2.1's (368.8 ps), so the top's tree for the grade is balanced to the grade's own arrivals
or views, not to those of an earlier release.

Port slacks of the grade, from the same run in the functional mode (``scripts/port_slacks.py`` on
sign-off's timing tables). A table row gives an endpoint's worst path.

=====================  ========  ==========  ===============  ================
ports                  clock     outside     setup slack, SS  hold slack, FF
                                 delay
=====================  ========  ==========  ===============  ================
``rx_tdata``           clk_smp   364 ps      164.1 ps         28.8 ps
``rx_tvalid``          clk_smp   364 ps      172.3 ps         44.7 ps
``rx_tready``          clk_smp   364 ps      131.3 ps         121.8 ps
``tx_tdata``           clk_smp   455 ps      111.1 ps         28.2 ps
``tx_tvalid``          clk_smp   455 ps      68.1 ps          47.5 ps
``tx_tready``          clk_smp   455 ps      79.4 ps          107.5 ps
``out_tdata``          clk_smp   409 ps      56.5 ps          80.5 ps
``out_tvalid``         clk_smp   409 ps      79.6 ps          93.9 ps
``out_tready``         clk_smp   409 ps      6.8 ps           32.3 ps
``pass_in``            clk_smp   455 ps      60.7 ps          29.5 ps
``pass_out``           clk_smp   455 ps      111.8 ps         75.3 ps
``cfg_*`` inputs       clk_cfg   3,200 ps    4,116.1 ps       22.3 ps
``cfg_*`` outputs      clk_cfg   3,200 ps    4,203.0 ps       64.3 ps
``scan_in``            both      455 ps      91.1 ps          25.7 ps
``scan_out``           both      455 ps      85.9 ps          48.3 ps
=====================  ========  ==========  ===============  ================

Each ``clk_smp`` port leg has 39 ps less of the period than in release 1.1. The worst setup slack
at SS is +6.8 ps, from ``out_tready`` into the error unit's output fill count, within the released
409 ps budget, and the worst hold slack at FF +12.4 ps; the estimated power is 103.2 mW with
0.73% of static drop; 82,679 placed cells, 0 SLVT.

Release 1.2.2's hand-off was built on its release run ``r25_release`` (commit c168635, a clean
clone, ``make grade-1150-handoff``): its manifest, kept in ``runs/r25_release``, names that run and
commit, a clean tree and the grade's ECO-stage database, and its LEF is byte for byte release
1.1's. Its view check passed at SS and FF, all 4,488 arcs within 5 ps; the largest difference is
4.51 ps (``out_tready`` setup at SS, pessimistic), on the grade's tightest port path. Releases 1.2
and 1.2.1 had their own hand-offs, on their own layouts (their release notes).

Releases 1.3 and 1.3.1: the derivative on the near-square slot
---------------------------------------------------------------

Release 1.3 is release 1.1's function in the slot of the second modem chip, beside its front end
(Silverweed-SIC specification, section Release 1.3). The die is 235.44 x 237.60 um. Ports, clocks,
port budgets and constraints are release 1.1's, and ``make square-handoff`` writes the hand-off
set under ``build/square/handoff`` in the form of the earlier releases, with the derivative's own
layout scripts in its flow library.

Release 1.3.1 is the derivative with release 1.4's reset fix (specification, section Releases
1.2.2 and 1.3.1): its function is release 1.4's, on release 1.3's die, pins, pin order, supply
pins, floorplan and spare grid. Around a reset its ports behave as release 1.4's (section Release
1.4 below, and the interface specification's section Resets): a reset pin must be low across at
least one rising edge of its clock, and inside the block every reset then lasts at least four
cycles of it; after a ``clk_smp`` pin low at one edge a beat offered in the first cycle after the
rise is taken and comes out, with both ready signals 0 up to the sixth edge after the first low
one; a register request presented after a ``clk_cfg`` pulse, or held across its rise, is
acknowledged only once the reset has passed, with ``cfg_ack`` and ``cfg_rdata`` 0 until then. The
layout is new, so its clock arrivals and port slacks differ from release 1.3's. The figures below
are release 1.3.1's, from the whole run ``r24_fix_grade_square`` unless a run is named.

Pins
~~~~

The abstract is a ``CLASS BLOCK`` of 235.440 x 237.600 um with 567 signal pins and the two supply
pins, and obstructs M1 to M9 over the whole die. North and south pins are on M5, west and east pins
on M4. Bit 0 of each bus is the westernmost on the north and south edges and the southernmost on
the west and east edges; ``pass_in[b]`` and ``pass_out[b]`` stand at the same x.

=======  ==========================================================  =====  =======  ====================
edge     pins                                                        layer  pitch    span (um)
=======  ==========================================================  =====  =======  ====================
north    ``pass_in[191:0]``                                          M5     0.384    x 8.94 to 82.28
north    ``out_tdata[23:0]``, ``out_tvalid``, ``out_tready``         M5     0.384    x 112.91 to 122.51
south    ``pass_out[191:0]``                                         M5     0.384    x 8.94 to 82.28
south    ``rx_tdata[23:0]``, ``rx_tvalid``, ``rx_tready``            M5     0.384    x 112.91 to 122.51
west     ``tx_tdata[15:0]``, ``tx_tvalid``, ``tx_tready``            M4     0.192    y 117.18 to 120.44
east     ``scan_in[15:0]``, ``scan_en``, ``test_mode``               M4     0.192    y 53.44 to 56.70
east     ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``,       M4     0.192    y 111.32 to 126.30
         ``clk_smp``, ``rst_smp_n``, ``clk_cfg``, ``rst_cfg_n``,
         ``cfg_ack``, ``cfg_rdata``
east     ``scan_out[15:0]``                                          M4     0.192    y 181.12 to 184.00
=======  ==========================================================  =====  =======  ====================

The supply pins are the M9 straps, 21 for VDD and 22 for VSS, 1.6 um wide at a pitch of 10.8 um,
as in release 1.0. Sign-off measured 0.63% of static drop with ideal supplies at them.

Clocks and port slacks
~~~~~~~~~~~~~~~~~~~~~~

Both clocks enter on the east edge. The ``clk_smp`` tree's mean arrival at SS is 3.2 ps earlier
than release 1.0's (347.9 ps) and 18.6 ps earlier than release 1.3's (363.3 ps); the top balances
to the derivative's own arrivals or views.

=========================================  ========  ========  ========  ========  ========  ========
figure (run ``r24_fix_grade_square``)      ``clk_smp``                   ``clk_cfg``
-----------------------------------------  ----------------------------  ----------------------------
corner                                     SS        TT        FF        SS        TT        FF
=========================================  ========  ========  ========  ========  ========  ========
mean arrival                               344.7 ps  247.5 ps  192.2 ps  282.6 ps  202.3 ps  156.8 ps
port registers                             687       687       687       127       127       127
port registers, farthest from the mean     9.2 ps    8.8 ps    8.3 ps    7.4 ps    6.0 ps    8.0 ps
=========================================  ========  ========  ========  ========  ========  ========

Sign-off's clock skew is 22.5 ps, with the 146 spare flops among the sinks, and the worst clock
slew at TT 25.5 ps. Port slacks in the functional mode, from the same run (``scripts/port_slacks.py``
on sign-off's timing tables):

=====================  ========  ==========  ===============  ================
ports                  clock     outside     setup slack, SS  hold slack, FF
                                 delay
=====================  ========  ==========  ===============  ================
``rx_tdata``           clk_smp   364 ps      265.1 ps         22.6 ps
``rx_tvalid``          clk_smp   364 ps      229.1 ps         38.3 ps
``rx_tready``          clk_smp   364 ps      208.6 ps         107.5 ps
``tx_tdata``           clk_smp   455 ps      163.6 ps         28.3 ps
``tx_tvalid``          clk_smp   455 ps      151.4 ps         39.5 ps
``tx_tready``          clk_smp   455 ps      100.4 ps         114.2 ps
``out_tdata``          clk_smp   409 ps      84.3 ps          89.6 ps
``out_tvalid``         clk_smp   409 ps      95.0 ps          130.1 ps
``out_tready``         clk_smp   409 ps      39.7 ps          35.8 ps
``pass_in``            clk_smp   455 ps      132.8 ps         24.6 ps
``pass_out``           clk_smp   455 ps      199.2 ps         60.3 ps
``cfg_*`` inputs       clk_cfg   3,200 ps    3,838.0 ps       21.0 ps
``cfg_*`` outputs      clk_cfg   3,200 ps    4,136.6 ps       57.1 ps
``scan_in``            both      455 ps      104.2 ps         28.3 ps
``scan_out``           both      455 ps      115.7 ps         61.4 ps
=====================  ========  ==========  ===============  ================

The worst setup slack at SS is +21.5 ps, inside the FIR, and the worst hold slack at FF +13.1 ps;
the estimated power is 100.4 mW.

Spare cells
~~~~~~~~~~~

The layout holds 73 spare modules of 14 cells, 1,022 cells in all, for a later fix in the metal
layers. Each module ``spare_NNN`` has two INVx2, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1,
an XOR2x1, a BUFx2, two SDFHx1 and a TIELOx1 and TIEHIx1, all RVT. Every input but a flop's clock
is on the module's tie nets ``spare_NNN_tie_lo`` or ``spare_NNN_tie_hi``, no output drives
anything, and the flops' clock pins sit on ``clk_smp`` leaf nets, so a spare flop used in a fix is
already clocked and balanced. The modules stand on a staggered grid of 44 by 22 um over the logic
region and the channels. Every free point of the core lies within 23.1 um of a whole module's
bounding box (the spare check), and the list of the spares is written beside the placed database
(``build/square/7_place.spares``). A fix that takes a spare must take its input off the tie net,
and the spare check and the route proof then no longer pass over that cell.

Not checked
~~~~~~~~~~~

Release 1.3.1's hand-off was built on its release run ``r25_release`` (commit c168635, a clean
clone, ``make square-handoff``); its manifest is kept in ``runs/r25_release``. Its LEF is byte for
byte release 1.3's, and its view check passed: 4,488 arcs within 5 ps, the largest difference
4.78 ps (``out_tready`` setup at SS, pessimistic). Release 1.3's hand-off, on its own layout, is
described in its release notes.

Release 1.4: short resets
-------------------------

Release 1.4 takes release 1.1's place in the first chip (Silverweed-SIC specification, section
Release 1.4). Its outline, pins, pin order, supply pins and port budgets are release 1.1's. Only
the behaviour around a reset differs (interface specification, section Resets).

- A reset pin must be low across at least one rising edge of its own clock. Inside the block every
  reset then lasts at least four cycles of that clock.
- After a ``clk_smp`` pin low at one edge only, a beat offered in the first cycle after the pin
  rose is taken and is the first beat after the reset. Both ready signals then stay 0 up to the
  sixth edge after the first low one.
- A register request presented after a ``clk_cfg`` reset pulse, or held across its rise, is
  acknowledged only once the reset has passed, at the earliest in the cycle after the seventh edge
  after the first low one. ``cfg_ack`` and ``cfg_rdata`` are 0 until then.
- ``cfg_ack`` and ``cfg_rdata`` now leave their registers through one AND gate each, and the ready
  signals through a few gates from registers, within the released output budgets (run
  ``r23_reset_fix``, setup +28.3 ps at SS over every path).

The layout is new, so its clock arrivals and port slacks differ from release 1.1's. Its hand-off
set (``make reset-fix-handoff``) was written on the build of ``r23_reset_fix``, with its manifest in
``runs/r23_reset_fix``. The views miss the block by 5.05 to 6.27 ps on 8 arcs of the stream ports,
beyond the view check's 5 ps: ``rx_tvalid`` setup and hold at SS and FF, and ``rx_tready`` and
``tx_tready`` minimum clock to output at SS. The ``rx_tvalid`` hold arcs are optimistic by 5.05 ps
at SS and 5.35 ps at FF, so the top should keep that much more hold margin on ``rx_tvalid``.
