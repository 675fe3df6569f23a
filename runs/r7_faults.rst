r7_faults: planted faults of the project's checks and the design review
=========================================================================

Until this run the sign-off configuration listed no fault, so the faults check did not apply. We
added one or more faults for every check of the project's own and for every high-severity case of
the design review, and planted them with ``signoff run signoff/sic.toml --only faults`` on the
layout built at commit 592c680 and its netlist, with the configuration of commit 29b1f75. The Vt
report already read the netlist as well, as it does from commit 164f99c on.

- An own check gets a damaged copy of the file that it reads, made by ``tests/faults/damage.py`` in
  the fault's copy of the build: one cell made SLVT in the DEF, the GDS or the netlist, a scan flop
  with its scan enable or scan input tied to 0, the first chain's output fed from a delay-line
  capture register without reset, a macro turned from FN to N, the hand-written bad reports of
  ``tests/cases/route_check`` in place of the ECO stage's, and the placed DEF in place of the routed
  one. The check's make target must fail and print its message. Each command passes ``-o`` for the
  built files, because a copy holds only the large files that the fault's ``needs`` lists.
- A design-review case gets a patch in ``tests/faults`` that undoes its fix, and the bench run that
  the review names must go from pass to fail.
- The two scan shift faults are planted only at a release, since one scan shift simulation takes
  about 12 minutes, most of it compiling the routed netlist.

The run took 860 s with ``-j 4`` and ended with::

    FAIL  faults       15 of 18 items passed, 860 s
            pass vt_slvt_def: the command exited with 2 and printed 'vt_report: FAIL'
            error floorplan_macro_turned: the command fails without the fault: make: *** [Makefile:110: check-floorplan] Error 1
            pass dr7_write_waits: caught by bench:run/test=reset_smp: BENCH FAIL: 2 errors in test reset_smp, after: ERROR at 211.217 ns: cfg_ack came 15 cycles after the request to 0x20
            fail dr5_fill_counter: no item of bench:run/test=workload went from pass to fail
            fail r2_3_reset_level: no item of bench:run/test=registers went from pass to fail
            note: 2 faults are planted only at a release

The ``says`` text of ``vt_slvt_def`` was ``vt_report: FAIL`` in this run. It is now
``1 SLVT instances in the DEF``, which the same run printed on that line. A release run cannot be limited with ``--only``, so the two
release faults were planted by a run of a scratch copy of the configuration that lists them alone
without ``release = true``. That run took 1,572 s with ``-j 2`` and ended with::

    PASS  faults       2 of 2 items passed, 1572 s
            pass scan_link_cut: the command exited with 2 and printed 'is not stitched'
            pass scan_enable_tied: the command exited with 2 and printed 'chains do not shift as traced'

==========================  ===================================  ====================  =======
fault                       check                                caught                seconds
==========================  ===================================  ====================  =======
vt_slvt_def                 ``make vt-report``                   yes                   17
vt_slvt_gds                 ``make vt-report``                   yes                   30
vt_slvt_netlist             ``make vt-report``                   yes                   14
scan_enable_tied            ``make scan-shift`` (release)        yes                   817
scan_link_cut               ``make scan-shift`` (release)        yes                   11
four_state_chain_end        ``make four-state``                  yes                   17
floorplan_macro_turned      ``make check-floorplan``             not judged            9
route_drc                   ``make route-check``                 yes                   6
route_setup                 ``make route-check``                 yes                   5
route_unrouted              ``make route-check``                 yes                   1
clock_no_tree               ``make clock-report``                yes                   125
dr1_tap_term                bench ``test=recentre``              yes                   243
dr2_update_offset           bench ``test=single_echo``           yes                   251
dr5_macro_model             bench ``test=workload``              yes                   249
dr5_fill_counter            bench ``test=workload``              no                    229
dr7_write_waits             bench ``test=reset_smp``             yes                   242
dr8_delay_range             bench ``test=clamp``                 yes                   240
r2_1_beat_count             bench ``test=gaps``                  yes                   234
r2_3_reset_level            bench ``test=registers``             no, yes at adb7db0    142
r2_5_tap_peak               bench ``test=fade``                  yes                   125
==========================  ===================================  ====================  =======

Seconds run from a fault's copy to its verdict, with up to four faults side by side. The clean
runs that each command and the bench need once came on top: 747 s for the scan shift, 191 s for
the clock report, 201 s for the whole bench and under 20 s for each other command.

What failed or stays open:

- ``make check-floorplan`` fails on the clean build, because the floorplan script no longer sets
  the utilization since the outline was frozen (commit 592c680), and the check still looks for
  that setting. The floorplan fault can be judged only once the check passes. Commit bb94401 holds
  the check to the frozen outline instead.
- The fill-counter fault of DR-5 survives every bench run, also in a probe whose macro model
  started its array from random words (not committed). We take this to mean that no bench run
  reads a word that was not written since the last ``clk_smp`` reset while the taps adapt, so the
  bench needs a case that does.
- The R2-3 fault survived every bench run of this build. After its six-cycle ``clk_smp`` reset,
  ``test=registers`` read only ``DELAY_EST`` and ``RX_POWER``, which the lost resend does not
  change, and the next write sent a full bundle anyway. Commit adb7db0 added three short
  ``clk_smp`` resets to that run, each followed by reads of ``DELAY_EST`` and ``FREQ_EST``. A
  second run of the two missed faults alone, through a scratch copy of the configuration, on that
  bench gave::

      FAIL  faults       1 of 2 items passed, 283 s
              fail dr5_fill_counter: no item of bench:run/test=workload went from pass to fail
              pass r2_3_reset_level: caught by bench:run/test=registers: BENCH FAIL: 4 errors in test registers, after: ERROR at 17891.217 ns: DELAY_EST after a short clk_smp reset: register 0x24 read 00400000, expected 000c8000

  So R2-3 is now caught, and the fill-counter fault of DR-5 is the one miss left.
- Not planted: a negative hold report for the route check (the hand-written reports hold
  +1.10 ps), the per-step clamp of DR-8, and the symmetric tap set of R2-5, which at 13 taps holds
  every tap.

The faults check runs last in a whole run, so the normal set adds about 14 minutes to it. A
release run plants the scan shift faults as well, which took 26 minutes on their own, so its faults
take between 26 and 40 minutes, depending on how many of them run side by side.

The fill-counter fault of DR-5 is now caught by ``test=reset_smp``, from commit b948998 on. Commit
282dd5e added the case ``reset_fill`` to that run. The testbench streams 33,768 cycles of random
transmit samples, so that every word of the macros holds an old sample, resets ``clk_smp`` in
mid-traffic, and then streams the case with ``D`` at 4,000 samples, 238 cycles after the reset.
The window then reads words from before the reset up to about index 3,650, while the taps adapt from
index 20 on. With the fill mask removed the first wrong beat is index 29, the first one whose
update reaches the taps. ``signoff run signoff/sic.toml -j 4 --only faults`` on commit b948998 took
697 s and ended with::

    PASS  faults       18 of 18 items passed, 697 s
            pass dr5_fill_counter: caught by bench:run/test=reset_smp: BENCH FAIL: 5905 errors in test reset_smp, after: ERROR at 49372.335 ns: beat 29 (index n = 29) at cycle 54315: expected 011001 (I 1, Q 17), got 010001 (I 1, Q 16), receive sample 011001 (I 1, Q 17), kind 0

The bench passed on the files of commit 282dd5e, the ``reset_smp`` run taking 0.81 s in the
simulator against 0.37 s before. Coverage on commit b948998 stayed at 98.7% of lines and 97.4% of
branches, as at commit 6ad07ba.
