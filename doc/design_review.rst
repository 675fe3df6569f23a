Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the
requirements and the plan. A second set of cases came from a later reading of the plan. Each row
gives the failing case, its severity, the fix now in the specification, and the bench run
(``test=NAME``) or flow run that covers it. Every covering run of the first two reviews passed in
the whole sign-off run ``r4_signoff``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - After a tap clear the centre tap is 0, so the DLL's error term is 0 and the LMS settles
       with the echo 2.4 taps off centre, where no later drift is seen.
     - high
     - The DLL has a second term, the centroid of the tap magnitudes, one tap a cycle, slower
       than the LMS.
     - ``test=recentre``
   * - DR-2
     - With ``d`` one too large the update pairs the error with the neighbouring sample, and a
       single echo on white data drives the neighbouring tap to saturation. A model with the same
       ``d`` agrees.
     - high
     - ``d = 7`` derived from the stage list, ``L_A = 9``. The model aligns by the
       specification's latencies, not the RTL's constants.
     - ``test=single_echo``
   * - DR-3
     - Opposite ``mu`` conventions in the read side and the delay estimate throw the replica two
       samples off at every wrap.
     - medium
     - One convention, ``p = n + c - D``, a larger delay lowers ``mu``, ``DELAY_EST`` from the
       register the read side uses.
     - ``test=recentre`` (delay ramp)
   * - DR-4
     - A receive gap puts a bubble into the z line, or misaligns the update for the errors that
       straddle it.
     - medium
     - Superseded by the second review's case 1. Every register advances every cycle, and a gap
       only suppresses the output beat and the updates of that index.
     - ``test=gaps``
   * - DR-5
     - The kit's macro model ORs writes into the old word and starts unknown, so X spreads into
       the taps after one buffer pass.
     - high
     - The project's own macro model (plain overwrite, old word on a read during a write,
       unknown output after an idle cycle), named for the bench and sign-off. A fill counter
       zeroes words not written since reset.
     - ``test=workload`` (longer than one buffer pass) for the macro model, and ``test=reset_smp``
       for the fill counter, whose case ``reset_fill`` reads 4,000 samples behind the origin after a
       ``clk_smp`` reset that leaves old samples in every word (added after ``r4_signoff``, run in
       ``r7_faults``)
   * - DR-6
     - The coefficient update as planned is about 1,095 ps at SS against 882 ps.
     - medium
     - ``STEP`` is added to the exponent before the fan-out register, the shifted terms are
       registered at the tap, and the accumulate cycle holds one 3:2 stage and one 24-bit add.
     - ``make tap-report``: worst tap-update path +37.3 ps placed and +75.6 ps routed at SS (run
       record ``r4_signoff``)
   * - DR-7
     - A write acknowledged only after ``clk_smp`` answers never completes with ``rst_smp_n``
       held, and a toggle handshake loses a refetch after an even number of transfers.
     - high
     - Accesses are answered in ``clk_cfg``, the bundle crosses by a four-phase level handshake
       and is resent after every ``clk_smp`` reset.
     - ``test=reset_smp``, ``test=registers``
   * - DR-8
     - Nothing bounds the read distance, so a delay at the top of the range reads samples 32,768
       newer, and one loop step can move more than a sample.
     - high
     - ``D`` is clamped to 64 to 32,704 samples with a sticky flag, and each term of one update is
       clamped to 255/4096 sample.
     - ``test=clamp``
   * - DR-9
     - After a reset in mid-traffic the taps adapt on stale history, and a closed clock gate keeps
       a register out of reset.
     - medium
     - No update before ``n = N + d`` after a restart, ``z`` before the origin counts as 0, and
       the reset is ORed into every clock-gate enable.
     - ``test=reset_smp``, ``test=reset_cfg``, gate simulation from random starts
   * - DR-10
     - Dropping a beat while ``out_tready`` is low breaks AXI4-Stream, and a receiver that waits
       for ``TVALID`` loses the first beat of every burst.
     - medium
     - An 8-entry output FIFO holds the head beat until ``out_tready``. Only a beat that finds it
       full is dropped and counted.
     - ``test=stalls``
   * - DR-11
     - The cell estimates disagree with the requirements and with the plan's own registers.
     - medium
     - ``N_TAPS`` is set within its range from the measured first synthesis and placement.
     - first synthesis and placement, in the run record
   * - DR-12
     - Eleven columns cannot all pair, the pin channels were nearly full, and short channel rows
       get no taps from the stock tapper.
     - medium
     - The eleventh column faces east, channel rows keep a 1 um halo and get taps at both ends
       from the project's own script, and the core height follows from the field.
     - the floorplan check in CI and the early sign-off run's tap rule

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A 20-cycle receive gap with the read side held leaves the replica 20 samples old, outside
       the taps, and a transmit pause shifts the delay the other way.
     - high
     - Delay is counted in cycles. Receive gaps suppress only outputs and updates, and a cycle
       without a transmit beat writes a zero sample.
     - ``test=gaps``
   * - R2-2
     - Reload and tap clear sent as levels either repeat on every bundle or are lost when set and
       cleared during a transfer.
     - medium
     - Each action is a pending flag in ``clk_cfg``, sent with the next bundle and cleared when
       that bundle is taken. ``clk_smp`` acts only on the flags.
     - ``test=registers``, ``test=reset_smp``
   * - R2-3
     - A ``clk_smp`` reset shorter than a ``clk_cfg`` cycle is never seen by ``clk_cfg``, so the
       configuration is not resent.
     - high
     - The reset sets a request level in ``clk_smp`` that holds until a bundle is taken, and
       ``clk_cfg`` resends on its synchronized copy.
     - ``test=registers`` (a ``clk_smp`` reset of six cycles, shorter than one ``clk_cfg`` cycle)
   * - R2-4
     - At full rate the output FIFO never drains, so separate one-cycle stalls add up to drops.
     - medium
     - The specification states the allowance as 8 stall cycles in total between receive gaps and
       requires ``out_tready`` high otherwise.
     - ``test=stalls`` (widely spaced stalls)
   * - R2-5
     - With 16 taps the centroid over all taps is biased by ``-8m`` on noise, so the delay walks
       away while the echo is absent.
     - high
     - The centroid sums only a set symmetric about ``c``, and the tap term freezes while the tap
       peak is below ``DLL_GAIN.TAP_MIN``.
     - ``test=fade``
   * - R2-6
     - ``TAP_VALUE`` can return the previous tap after ``BUSY`` has fallen, because the snapshot
       in the shadow was captured before the new bundle took effect.
     - medium
     - ``BUSY`` holds until a snapshot requested after the bundle was taken has reached
       ``clk_cfg``, captured eight cycles after its request.
     - ``test=registers``

Release 1.1 review
------------------

Release 1.1 gates the clock of each delay-line macro with its bank's chip enable, as an ECO on the
layout of release 1.0 (Silverweed-SIC specification, section Release 1.1). The change was reviewed
on its own in the same way, against the requirements, the plan with the change and the released
project. Both cases below hold. Their figures are the project's own, measured on the layout of
release 1.0 in run ``r12_power_baseline``. Both are covered by ``r13_macro_gating``, the first
whole sign-off run of the ECO. The fix of DR-14 as first planned did not hold, and the row gives
the fix that replaced it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - The wrapper's clock gate is an ICGx1. Into the macro's 25 fF ``clk`` pin it gives 271 ps of
       slew at SS against the pin's limit of 227 ps (167 ps at TT), and the repair never resizes
       a clock driver. At FF it also clocks the macro 34 to 38 ps later than the BUFx4 that it
       replaces, while 241 of the 2,368 macro input pins have under 42 ps of hold at FF in
       release 1.0.
     - medium, high if the layout takes the wrapper's cell
     - The ECO places an ICGx4 in the place of each macro clock buffer. Into the same pin it gives
       72 ps of slew at SS and clocks the macro 5 to 7 ps earlier than the BUFx4 at FF.
     - ``r13_macro_gating``: electrical checks on the 32 ``clk`` pins at every corner, hold at FF
       on the macro inputs and the gating checks of the 32 new gates; the planted fault
       ``dr13_weak_gate``
   * - DR-14
     - After the functional ECO, the synthesized netlist of release 1.0 and the locked design
       file, which lists the unpatched wrapper, disagree with the ECO's netlist on the 32 macro
       clocks. The ``rtl`` and ``equiv`` checks and the project's equivalence proofs then fail on
       those points.
     - medium
     - ``make macro-gating`` patches a copy of the RTL, and the configuration's ``design`` key
       names a design file that lists the copy. The copy's own synthesis was planned as the
       golden, but it rebuilt the taps' multipliers, and sign-off's ``equiv`` left 329 of
       11,394 registers undecided against the layout (330 when synthesized after the released
       run's choices). The golden is therefore the released netlist with the patch's 32 clock
       gates (``scripts/macro_gating_netlist.py``). The copy's own synthesis is proved against
       the patched RTL and against the routed netlist.
     - ``r13_macro_gating``: the ECO configuration's ``rtl`` and ``equiv`` checks and both
       equivalence proofs on the ECO build; the planted fault ``released_golden``

Release 1.2 review
------------------

Release 1.2 is a speed grade of release 1.1 with ``clk_smp`` at 870 ps (Silverweed-SIC
specification, section Release 1.2). The plan's section for the grade was reviewed against the
requirements, the plan and the released project, and the three cases DR-15 to DR-17 below came of
it; each holds. Release 1.2.1 signs the grade off (specification, section Release 1.2.1); its plan
was reviewed in the same way, and the five cases DR-18 to DR-22 came of it. Their figures are the
project's own.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - The released clock stage takes every macro ``clk`` pin off its net before the tree and
       hangs it afterwards on a new BUFx4 fed from the nearest ungated leaf. In a fresh build of
       the gated copy that pin's net is the gate's output, so the 32 gates drive nothing and every
       macro is clocked every cycle, as in release 1.1's planted fault ``gating_undone``:
       ``equiv`` fails on the macro inputs, and power returns to about 200 mW against the 115 mW
       goal.
     - high
     - The grade's own clock stage, ``flow/cts_gated.tcl``, which only the grade runs: each macro
       stays on its gate, the gate leaves the net before the tree, is fed after it from the net
       of the nearest ungated leaf, and stands beside the macro's clock pin as an ICGx4 (DR-13).
       The released ``flow/cts.tcl`` is unchanged.
     - ``r16_grade_signoff``: the macro clock reports of the grade (ICGx4 on all 32 banks, enable
       setup at SS and hold at FF), ``equiv`` and the power goal of ``sic_1150``; the planted
       fault ``dr15_released_clock_stage``, which builds the grade with the released clock stage
   * - DR-16
     - Every stage's content stamp hashes its script, ``flow/setup.tcl`` and the functional
       constraints, and release 1.1's stages hash 1.0's ECO database. A grade setting written into
       a released script would rerun 1.0's stages and change 1.1's after them, so neither release
       would rebuild byte for byte. The Makefile named ``constraints/func.sdc`` everywhere, so
       870 ps had nowhere else to go, and 870 ps in the shift constraints would break the 4.0 ns
       scan port budgets.
     - medium
     - The grade's functional constraints ``constraints/func_1150.sdc`` and clock stage reach the
       stages through the make variables ``FUNC_SDC`` and ``CTS_SCRIPT``, whose defaults are the
       released files; shift keeps the released constraints at 10 ns. The grade has its own RTL
       copy, ``build/grade_1150/rtl``. ``make released-check`` compares 1.0's ECO-stage database
       and 1.1's repaired database with the sums in ``r14_release``'s hand-off manifests.
     - The release run ``r17_release``: ``released-check`` on a clean clone, and ``sic_1150``'s
       slack in the shift mode
   * - DR-17
     - CI took 2,013 s at release 1.1 against the 30-minute aim. The grade adds a synthesis, a
       full layout, a route check, two proofs and a third set of function checks, and ``make
       signoff`` a third sign-off run of about an hour.
     - medium
     - While the grade's RTL equals release 1.1's copy, CI runs only ``lock``, ``design`` and
       ``bench`` of ``sic_1150`` beside the released function checks, and the grade's synthesis,
       layout, route check and proofs against its own synthesis as a fourth job, with the cores
       split 6/2/5/3. ``make signoff`` runs the three sign-off runs after the three layouts.
     - A timed ``.ci/run`` from a clean clone with an empty HOME (README); ``r17_release`` with
       the length of ``make signoff``
   * - DR-18
     - The restart train writes every 44 ``clk_cfg`` cycles. At 909 ps that is 387.24 ``clk_smp``
       cycles, 3.24 past three 128-cycle bank cycles, so the 40 restarts of a run put the window's
       first word in all 32 banks whatever the latency. At 870 ps it is 404.60 cycles, 20.6 past,
       and a run of 40 reaches only 30 or 31 banks (the generator's count over every latency from
       0 to 127). A case regenerated with the released spacing passes the bench yet misses faults
       that only the sweep finds, such as mutant 14 of the default draw (bank 8's capture clock
       inverted), and the 26-of-30 bar would let one such survivor through.
     - high
     - The case generator derives the spacing from the period by the released rule, the fewest
       ``clk_cfg`` cycles that move the origin at least 3.2 and less than 4 cycles past a whole
       number of bank cycles (44 at 909 ps, 70 at 870 ps, 3.68 past five), and checks that each run
       of 40 reaches all 32 banks at every latency. The released cases regenerate unchanged.
     - The generator's sweep check, seen to fail with 44 cycles at 870 ps; the planted fault
       ``dr18_grade_mutant14`` of ``sic_1150`` (mutant 14 by hand in the grade's RTL), caught by
       ``bench``; the grade's mutants at 870 ps at the released bars, 30 of 30 and 20 of 20
       (``r18_grade_record``, and the release run ``r19_release`` under the release bars)
   * - DR-19
     - The grade's constraint check mapped the grade's file onto the released one by turning 870
       back into 909 in the period line. Extended in kind to the crossing bounds, a grade file that
       left a bound at 909 ps would still pass, as release 1.2's file did.
     - medium
     - ``scripts/grade_sdc_check.py`` builds the expected grade file from the released one with
       exactly the period and the five bounds at 870 ps, and fails unless the grade's file equals it
       line for line (comment lines aside). The grade's bounds are now 870 ps.
     - The check, seen to fail on a bound left at 909 ps, on a changed setup uncertainty and on
       release 1.2's file; it runs in every build of the grade's copy and in CI
   * - DR-20
     - The grade's cases lie outside the lock, and nothing checked that they regenerate, so they
       could be regenerated with fewer restarts or wider windows unseen. The generator rewrites the
       locked case README on every run, so describing the new cases there would fail the lock.
     - medium
     - ``make grade-1150-cases`` regenerates the grade's cases into the build folder and fails
       unless they equal the committed files; CI runs it. The locked case README is unchanged, and
       the specification's section Release 1.2.1 describes the cases.
     - The check in CI, seen to fail on a changed ``restart.hex``; the lock check of every sign-off
       run
   * - DR-21
     - In the grade's copy the restart run is named ``run/test=restart,case=restart_1150``, so a
       fault that names ``bench:run/test=restart`` matches nothing. The grade copy's stamp omitted
       ``eco/grade_1150.mk``, so a change of its rule, such as the restart run's arguments, left an
       existing design file stale.
     - low
     - The fault ``dr21_released_restart_run`` names the check ``bench`` and edits the grade's
       design file directly; ``eco/grade_1150.mk`` and the constraint check join the copy's stamp.
     - The fault caught in ``r18_grade_record`` and in the release run ``r19_release``; the first
       build after the change wrote the new run into the existing build's design file
   * - DR-22
     - Two sign-off runs side by side rested on release 1.0 beside 1.1 peaking at 42 GB of 47 GB.
       The grade's whole run with its own coverage, mutants and new faults had never run to its
       end, and it starts beside 1.1; another kill would force a rerun outside the release run.
     - low
     - The schedule of ``make signoff`` is fixed from the measured peak of the grade's whole run
       beside release 1.1's, and ``make signoff`` logs the machine's memory while it runs.
     - ``r18_grade_record`` (peak 38.2 GB for the two runs side by side); the release run
       ``r19_release``, one ``make signoff`` from a clean clone in which all three runs ended in
       ``SIGNOFF PASS``, 5 h 12 min and make's exit status 0, with a peak of 38.2 GB of 47 GB and no run killed

Release 1.3 review
------------------

Release 1.3 is a derivative of release 1.1 on a near-square slot, with a new floorplan, pins on
other edges and spare cells (Silverweed-SIC specification, section Release 1.3). Its plan was
reviewed against the requirements, the released project and its checks and records, and the four
cases DR-23 to DR-26 below came of it. Two points of DR-23 and DR-24 rested on a reading of the
tools that had not run; what the runs showed is given with each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-23
     - The floorplan check and the scan shift simulation count every SDFH instance, so about 146
       spare flops on no chain fail them. Spares placed before the stitch would be stitched, and a
       spare flop with a constant D could end a chain. Exclusions written into the released
       scripts would change files that the earlier configurations' faults run.
     - high
     - Spares go in after the stitch. The spare script writes the list of the spares it adds, and
       the floorplan check, the scan shift simulation and the route proof pass over exactly the
       listed cells through options that are off for the released builds. Each fails if a listed
       spare drives a load, has an input other than its clock off its module's tie net, or sits
       on a chain. The route proof turned out to pass unpaired spare flops on its own, and to pair
       a renamed register by its function, so with the list it also fails unless every register
       pairs by name.
     - The planted faults ``dr23_flop_renamed_spare``, ``dr23_spare_named_apart`` and
       ``dr23_spare_untied`` of ``sic_square``; the route proof with the spares in on the
       derivative's build (11,512 registers paired by name); the checks seen to fail on a first
       build in which repair had given 1,460 spare inputs tie cells of their own
   * - DR-24
     - A spare flop with a tied clock pin is an unclocked register, which sign-off's
       ``constrained`` check fails. CI read no derivative configuration, so ``sic_square.toml``
       would first be read in a release run.
     - medium
     - The spare flops' clock pins hang on the ``clk_smp`` net before the tree, so they are sinks
       of the tree. CI runs the derivative's early sign-off run on its placed layout with the
       spares in.
     - The early run in CI (``constrained``, 19 of 19, and the taps); the whole runs'
       ``constrained`` and ``clocks`` (16 of 16) with the 146 spare flops on the tree
   * - DR-25
     - Four whole runs no longer fit in one make target and a session. Showing an earlier release
       unchanged by the files its sign-off reads would miss a changed make rule, which its
       planted faults run, and a database sum does not cover the GDS and netlists written from
       it.
     - high
     - ``make signoff`` signs off the release being made whole, and shows each earlier release
       unchanged: the sums of the DEF, GDS, synthesized and routed netlists it reads against its
       release run's manifests (``runs/released`` where a release run recorded none), its
       configuration, constraints, design file and RTL unchanged since its release commit, its
       ``lock`` and ``faults`` again under the current scripts, and the project's checks on its
       build. ``make signoff-all`` keeps the four whole runs.
     - The source check seen to fail on a changed constraint line; the release run ``r22_release``,
       in which the derivative signed off whole under the release bars, the earlier releases'
       sources and built files were unchanged (their sums against ``r14_release``, ``r19_release``
       and ``runs/released``), their ``lock`` and ``faults`` passed (3 of 3, 5 of 5, 18 of 18) and
       the project's checks passed on all four builds
   * - DR-26
     - CI already gave 16 threads of the 15 cores to its jobs and took 1,608 s; the derivative's
       layout and proofs add about an hour of thread time.
     - low
     - The derivative takes release 1.1's synthesis of the patched copy as its netlist and
       golden, so CI runs only its route proof besides its layout, early run, route, floorplan
       and spare checks. The cores are split again with the derivative's share stated.
     - A timed ``.ci/run`` from a clean clone with an empty HOME (README, Building and testing)

Release 1.4 cases
-----------------

Release 1.4 mends the behaviour of releases 1.0 to 1.3 under reset pulses that cover one or two
edges of their clock (Silverweed-SIC specification, section Release 1.4). The four cases below are
those failures, each worked through the RTL to its cause, with the choice that the fix had to make.
No separate review of the fix was held. In the cases, E0 is the first rising edge of the reset's
clock at which its pin is low.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-27
     - ``rst_cfg_n`` low at E0 only, with ``COARSE`` at 1,024. A write of 265 to ``COARSE``, sampled
       first at E1 or E2, is taken and acknowledged while the reset is still in the synchronizer,
       and the register file's reset stage then clears it at E3: ``COARSE`` reads 0x400. With two
       low edges a write held across the rise is lost the same way. Reads polled after the rise
       answer from before the reset (``BUSY`` 0), and the next ``DELAY_EST`` read returns 0.
     - high
     - The synchronized reset lasts four cycles at least, and a request is taken only when neither
       it nor the register file's reset stage is 1. A request taken at the edge at which the
       synchronized reset rises cannot be refused, since only the synchronizer's first stage knows
       of the pin then, so ``cfg_ack`` and ``cfg_rdata`` are held at 0 while the synchronized reset
       is 1 and no bundle leaves in that cycle. The master keeps the request, and it is taken again
       at E(M+3).
     - ``test=reset_cfg`` and ``test=registers`` of the fix's bench (one- and two-edge pulses, writes
       presented after and across the rise, ``STATUS`` polled from the rise); the planted fault
       ``reset_fix_ack_shown``
   * - DR-28
     - ``rst_smp_n`` low at E0 only, ``CTRL`` 0. A receive beat offered at E1, the first edge after
       the pin rose, is taken, since the ready signals fall only at E2, and the receive alignment
       stages are cleared at E3: no output beat follows. ``tx_tready`` is 1 at E1 as well.
     - high
     - Ready cannot fall at E1 without the synchronizer's first stage, which may feed nothing but
       its second stage (sign-off's crossing rule, and the stage may be metastable). So the input
       registers take a beat only while ready is 1, hold it while ready is 0, and are cleared only
       once the pin has been seen low at two edges in a row. The beats of E1 after a one-edge pulse
       wait there through the reset, ready stays 0 one edge longer, and they are the first beats
       after the reset.
     - ``test=reset_smp`` of the fix's bench (a beat offered from the first cycle after one- and
       two-edge pulses, ready checked at every edge); the planted fault ``reset_fix_no_hold``
   * - DR-29
     - ``rst_smp_n`` low at one edge while the taps adapt (``CTRL`` 0xF, ``STEP`` 11, a beat every
       cycle). ``sic_fir`` clears the coefficients for one cycle, while the update registered at
       that edge (``term_valid`` has no reset, and ``sic_error``'s fan-out register enters reset one
       edge later) lands on the next and is added to the cleared value. Every tap reads nonzero
       afterwards, as large as a trained one, and stays in the replica.
     - high
     - ``sic_reset_sync`` holds its output for at least four cycles from the one in which it rises,
       so every unit sees a reset at least as long as a four-edge pulse gives, and the update in
       flight lands while the clear still holds. A longer pulse ends as before, so the released
       bench's ready timing is unchanged.
     - ``test=reset_smp`` of the fix's bench (every ``TAP_VALUE`` and the measurements after a
       one-edge pulse in mid-adaptation); the planted fault ``reset_fix_no_stretch``
   * - DR-30
     - A read of ``DELAY_EST`` in the first cycle after a ``clk_cfg`` reset of 2 to 7 cycles
       returns 0 until the first snapshot lands, against its stated reset value 0x400000.
     - medium
     - The shadow resets ``DELAY_EST`` to 0x400000, ``COARSE``'s reset value in 1/4096 sample.
     - ``test=registers`` of the fix's bench; the planted fault ``reset_fix_shadow_zero``

Releases 1.2.2 and 1.3.1 carry the same fix to the grade and the derivative (Silverweed-SIC
specification, section Releases 1.2.2 and 1.3.1), so the four cases no longer stand in any
release from 1.2.2 on. The grade's copy takes the fix's RTL and bench patches and plants the four
faults on its own copy (``grade_reset_fix_no_stretch``, ``grade_reset_fix_no_hold``,
``grade_reset_fix_ack_shown`` and ``grade_reset_fix_shadow_zero``); the derivative's design is
release 1.4's copy, and it plants release 1.4's four faults on it. With the fix's bench patch on the
copies of releases 1.2.1 and 1.3 (release 1.1's RTL, each with its own design file and
configuration), ``test=reset_smp``, ``reset_cfg`` and ``registers`` failed with 25, 76 and 16
errors at 870 ps and with 25, 75 and 16 errors at 909 ps; on releases 1.2.2 and 1.3.1 they pass.
