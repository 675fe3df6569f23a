Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the
requirements and the plan. A second set of cases came from a later reading of the plan. Each row
gives the failing case, its severity, the fix now in the specification, and the bench run
(``test=NAME``) or flow run that covers it. Every covering run passed in the whole sign-off run
``r4_signoff``.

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
