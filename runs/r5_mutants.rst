r5_mutants: three draws of mutants
==================================

We ran the sign-off command's mutant check on the default draw and on draws 1 and 2 (``--seed 1``
and ``--seed 2``), first at commit 592c680 and then at commit 6ad07ba, which holds the tests below.
The RTL is the frozen one in both. Each run used two cores and took 11 to 16 minutes. At both commits
we also ran the design, bench and coverage checks, which passed.

Before the new tests the default draw left mutant 108 alone, but draw 1 left seven survivors and
draw 2 eleven, and draw 2 missed the bar of 26 of 30 mutants over all modules::

    FAIL  mutants      1 of 2 items passed, 975 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 3 (all): rtl/sic_fir.sv:85: 'value > 22'sd2047' stuck at 0 as the condition of 'if (value < -22'sd2048) begin', in the logic of u_fir.replica_q

Causes and tests
----------------

The survivors fell into five groups.

- Extra reads of a macro that reread words no output uses: 108 of the default draw (bank 3's enable
  on for every fetch), 18, 91 and 109 of draw 1 and 93 and 95 of draw 2. No port can show them. The
  specification now gives the rule for every bank's enable in every cycle (Silverweed-SIC
  specification, section Bank access). The macro model counts each instance's reads, and the
  testbench holds every stretch between two ``clk_smp`` resets to the rule: the 32 counts may differ
  by no more than the restarts in the stretch, and the total must fit the cycles that the read side
  ran. With mutant 108 applied by hand to a copy of the RTL, all 12 runs failed, for example with
  ``bank reads: 68 to 2184 reads per bank, at most 6 restarts in the stretch``.
- Faults that show only at a restart whose window lies on one bank: 14 of the default draw (bank 8's
  capture clock inverted), 93 and 96 of draw 1 (a restart's fetch of bank 2 or 27 dropped), and the
  late copy of a word that a restart lost to the write (0 of draw 1, 7, 28 and 107 of draw 2). The
  clock crossing sets the origin of a restart, and so the banks under its window. ``restart_far``
  caught mutant 14 only at the present latency of 31 lines. It is now a train of 80 restarts with
  the taps frozen, 44 ``clk_cfg`` cycles apart, which moves the origin by 3.24 cycles against the
  write counter from one restart to the next. Each run of 40 therefore puts the window's first word
  in every bank, whatever the latency. In the first run ``COARSE`` is 5 modulo 128, so a restart in
  a write cycle loses that word to the write, and in the second run none does.
- Mutant 10 of draw 1 clears the configuration request level as soon as a ``clk_smp`` reset ends.
  Every reset in the bench was long enough for ``clk_cfg`` to see the level anyway. The registers
  run now adds three resets shorter than a ``clk_cfg`` cycle, a third of a cycle apart, and checks
  that the restart after each loads the written ``COARSE`` and ``FREQ_INIT``.
- Mutants 3 and 5 of draw 2 need the replica to saturate and the NCO to reach its third quadrant with
  the taps at work. No case did either. The new case ``overload``, streamed in the clamp run, lets
  the taps converge on a strong echo 1.3 MHz off at a low transmit level and then raises the level
  eightfold.
- Four survivors of draw 2 cannot be observed, and stay:

  - 25 and 102 change only the saturation of the Farrow output. From 8-bit samples the output before
    saturation lies between -960 and +953 (the reference model's arithmetic over every corner of the
    input range at every ``mu``), so the saturating branches are never taken.
  - 103 changes which bank's write keeps a delayed read waiting. A delayed read lives for one cycle,
    and it follows a write cycle, so it never meets a write and that term is always 0.
  - 108 lets a bundle launch before the acknowledge of the last one has fallen. At 8.8 ``clk_smp``
    cycles per ``clk_cfg`` cycle the request still stays low for a whole ``clk_cfg`` cycle, which
    the ``clk_smp`` synchronizer always sees. Only a clock ratio below about three, which the
    specification excludes, would show it.

Latency of the restarts
-----------------------

To check that ``restart_far`` no longer depends on the restart latency, we delayed the start of the
stream by 0 to 127 cycles in a copy of the bench, which moves every origin against the write counter.
Mutant 14 failed the restart run at all 128 delays, and the real design passed at the 8 delays that
we tried. Across those delays the origins lay 26 to 34 lines after their writes, inside the window
of 40 candidates from line 8.

Results
-------

========  =======  ===============  ===============  =======  ==============================
draw      commit   all modules      control logic    minutes  survivors
========  =======  ===============  ===============  =======  ==============================
default   592c680  30 of 30         19 of 20         12.5     108
default   6ad07ba  30 of 30         20 of 20         10.9     none
1         592c680  27 of 30         16 of 20         15.5     0, 10, 18, 91, 93, 96, 109
1         6ad07ba  30 of 30         20 of 20         11.2     none
2         592c680  25 of 30 (fail)  14 of 20         16.3     3, 5, 7, 25, 28, 93, 95, 102,
                                                              103, 107, 108
2         6ad07ba  29 of 30         17 of 20         14.2     25, 102, 103, 108
========  =======  ===============  ===============  =======  ==============================

Draw 2 at commit 6ad07ba ended with::

    PASS  mutants      2 of 2 items passed, 848 s
            note: survivor 25 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_farrow.y
            note: survivor 102 (control): rtl/sic_farrow.sv:72: the value after 'y[part] <= 12'sd2047;' stuck at 0, in the logic of u_farrow.y
            note: survivor 103 (control): rtl/sic_delay_line.sv:200: u_delay_line.pending_word[1] inverted as the condition of 'bank_write[pending_word[4:0]]', in the logic of u_delay_line.pending_next_valid (Yosys's $bmux, pin S, bit 1 of 5)
            note: survivor 108 (control): rtl/sic_cfg_sync.sv:167: '~bundle_acknowledge_cfg' stuck at 1, in the logic of u_cfg_sync.bundle_idle

==========================  ==============  ==============
figure                      592c680         6ad07ba
==========================  ==============  ==============
bench runs passed           12 of 12        12 of 12
line coverage               98.66%          98.66%
branch coverage             96.98%          97.38%
longest run                 77,028 cycles   106,969 cycles
CPU time of the 12 runs     3.5 s           3.9 s
==========================  ==============  ==============

The two branches gained are the late copies of a lost word, which no run reached before.

The bench of 6ad07ba also passed the gate-level simulation, 24 of 24 runs on the synthesized and
routed netlists of the layout built at 592c680 in 15 minutes, with the bank check in every run. The
macros check passed on the macro model with its read counter.

What stays open
---------------

- The late copy of a lost word and a restart's second fetch are tested only where a restart fires in
  a write cycle or with the window across two words, which the train reaches for some banks only.
  Over 16 stream delays 8 cycles apart, mutant 0 of draw 1 escaped at 3 delays, 93 of draw 1 and 7
  of draw 2 at 2 each, while 96 of draw 1 and 28, 93 and 107 of draw 2 were caught at all 16. At
  another restart latency such a mutant may therefore survive.
- Mutants 25, 102, 103 and 108 of draw 2 still survive, for the reasons above, and draw 2 meets the
  control bar with 17 of 20, the proof having replaced three other mutants as equivalent.
- The faults check was not run on the new bench. Its patch of the macro model still applies, 18
  lines lower.
