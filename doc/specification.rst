Silverweed-SIC specification
============================

Silverweed-SIC cancels the echo of the modem's own transmit carrier from the receive samples of a
paired-carrier satellite link. It stores the transmit samples in a 32,768-sample delay line, reads
them back at the echo delay with a cubic Farrow interpolator, rotates them by the residual Doppler,
filters them through an adaptive complex FIR to build a replica of the echo, and subtracts the
replica from the receive samples. One error signal drives the tap update, the delay-lock loop (DLL)
and the frequency-lock loop (FLL).

The block is one flat level, top module ``sic``, hardened on ASAP7 with RVT and LVT cells only, at
1.10 GHz. Ports and registers are in the interface specification (Silverweed-SIC interface
specification). This document fixes the arithmetic, the pipeline, the clocking and the floorplan.
The Python reference model in ``model/`` follows it bit for bit.

Clocks and time base
--------------------

The data path runs on ``clk_smp`` (909 ps), whose rate equals the front end's complex sample rate.
The register file runs on ``clk_cfg`` (8 ns), asynchronous to ``clk_smp``.

Every register of the ``clk_smp`` data path advances in every cycle. Delay is counted in cycles,
because a cycle is one sample time of both carriers whether or not a sample arrives in it.

- A cycle without ``tx_tvalid`` writes a zero transmit sample, so the delay line never slips.
- A cycle without ``rx_tvalid`` produces no output beat and no update of the taps or loops, but the
  read side, the NCO and the FIR advance as usual.

Sample indices
~~~~~~~~~~~~~~

A *restart* is armed by the end of a ``clk_smp`` reset and by every ``COARSE`` write, and fires on
the next cycle in which a receive beat is accepted. That cycle is the origin, ``n = 0``. Every later
cycle has the index ``n`` equal to the number of cycles since the origin, valid beat or not.

- ``rx[n]`` and ``v[n]`` are the receive sample and ``rx_tvalid`` accepted in cycle ``n``.
- ``x[j]`` is the transmit sample accepted in cycle ``j`` of the same count (``j`` may be negative).
  It is 0 where ``tx_tvalid`` was low, and for every cycle before the last end of a ``clk_smp``
  reset.
- Beats accepted in one cycle on both streams have the same index.

Data path
---------

The arithmetic below is integer. ``>>>`` is an arithmetic right shift (floor division by a power of
two). ``sat_b(v)`` clamps ``v`` to the ``b``-bit two's complement range. Complex values are
handled as separate I and Q components. Transmit samples are 8-bit, receive and output samples
12-bit, all two's complement.

Read position
~~~~~~~~~~~~~

The delay ``D`` is an unsigned 27-bit number in units of 1/4096 sample (15 integer bits and a
12-bit fraction). For index ``n`` the interpolator reads the transmit signal at

``p[n] = n + c - D[n] / 4096``, with ``k = floor(p)`` and ``mu = 4096 * (p - k)``,

where ``c`` is the centre tap (next section) and ``mu`` is unsigned 12-bit. The window is
``x[k-1], x[k], x[k+1], x[k+2]``. A larger delay lowers ``mu``. With the echo on the centre tap,
``D`` equals the echo delay between the transmit and receive ports in samples. ``DELAY_EST`` reads
``D`` from the same register that the read side uses.

The DLL keeps ``D`` with eight more fraction bits, as the 35-bit ``D_fine`` in units of 2^-20
sample, and ``D = D_fine >>> 8``. The extra bits let small loop steps add up instead of being
floored away, which would bias the loop.

``D`` is held within ``D_MIN = 64`` and ``D_MAX = 32,704`` samples (``262,144`` to
``133,955,584`` in register units). Within that range a read never reaches a word that is not yet
written or already overwritten, with packing, prefetch and pipeline included (section Delay line).
A ``COARSE`` value or a loop step that would leave the range is clamped to the nearest end, and the
sticky flag ``STATUS.CLAMP`` is set.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

Cubic Lagrange interpolation in Farrow form, applied to I and Q alike, with the output scaled by 6
so that no division is needed. The gain of 6 is absorbed by the taps.

===========  ======================================================
term         value
===========  ======================================================
``d3``       ``-x[k-1] + 3*x[k] - 3*x[k+1] + x[k+2]``
``d2``       ``3*x[k-1] - 6*x[k] + 3*x[k+1]``
``d1``       ``-2*x[k-1] - 3*x[k] + 6*x[k+1] - x[k+2]``
``d0``       ``6*x[k]``
``h3``       ``(d3 * mu) >>> 12``
``h2``       ``((h3 + d2) * mu) >>> 12``
``h1``       ``((h2 + d1) * mu) >>> 12``
``y[n]``     ``sat_12(h1 + d0)``
===========  ======================================================

NCO and rotator
~~~~~~~~~~~~~~~

The phase ``theta`` is unsigned 24-bit. It is 0 at the origin and
``theta[n+1] = (theta[n] + f[n]) mod 2^24``, where ``f[n]`` is the frequency word (section FLL).
The table index is ``i = theta[23:14]``, and

- ``C(i) = floor(2047 * cos(2*pi*(i + 0.5) / 1024) + 0.5)``
- ``S(i) = floor(2047 * sin(2*pi*(i + 0.5) / 1024) + 0.5)``

computed in IEEE double precision. The half-step offset makes the table symmetric in every
quadrant, so the RTL stores one quarter. The rotator gives

- ``z_I[n] = sat_12((y_I*C - y_Q*S + 1024) >>> 11)``
- ``z_Q[n] = sat_12((y_I*S + y_Q*C + 1024) >>> 11)``

FIR and replica
~~~~~~~~~~~~~~~

There are ``N = N_TAPS`` taps (legal 8 to 20). The block is built with 13, which spans 11.8 ns of
echo (section Size). The centre tap is ``c = floor(N/2)``.
Each coefficient ``w_k`` is complex with 24-bit components. Its multiplier operand is the top 16
bits, ``a_k = w_k >>> 8``, and ``a_k = 4096`` is a gain of 1.

- ``P_k = a_k * z[n-k]`` (complex product), with ``z[m] = 0`` for ``m < 0``.
- ``r[n] = sat_12((sum_k P_k + 2048) >>> 12)`` per component.

``w_k`` here is the value that includes the updates from every error ``e[m]`` with
``m <= n - L_A`` (section Adaptation delay).

Error, output and quantizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``e[n] = sat_12(rx[n] - r[n])`` per component.
- The output beat for a valid ``n`` is ``e[n]`` when ``CTRL.CANCEL_EN`` is 1, else ``rx[n]``.
- Each component ``v`` of ``e[n]`` is quantized to a sign ``s`` (-1, 0 or +1) and an exponent
  ``E = floor(log2 |v|)`` (0 to 11, ``|-2048|`` counts as 2048). ``v = 0`` gives ``s = 0``.
- The tap update uses ``F = E + min(STEP, 11)``. The loops use ``E``.

An error *updates* when ``v[n]`` is 1 and ``n >= H``, with ``H = N + d`` (20 for 13 taps), so that
no update uses history from before the origin. The tap update also needs ``CTRL.ADAPT_EN``, the
DLL ``CTRL.DLL_EN`` and the FLL ``CTRL.FLL_EN``.

Tap update
~~~~~~~~~~

With ``T(s, F, v) = (s * v * 2^F) >>> 12`` and ``z = z[n-k]``, an updating error adds to tap ``k``

- ``t_I = T(s_I, F_I, z_I) + T(s_Q, F_Q, z_Q)``
- ``t_Q = T(s_Q, F_Q, z_I) + T(-s_I, F_I, z_Q)``

and ``w_k <- sat_24(w_k + t)`` per component. This is ``Q(e) * conj(z)`` scaled by the step.
A tap clear (``CTRL.TAP_CLEAR``) sets every ``w_k`` to 0 in the cycle in which it is taken.

Delay-lock loop
~~~~~~~~~~~~~~~

The loop has two terms, each with its own gain. Both move ``D``.

The error term follows a drifting delay. For an updating error (``CTRL.DLL_EN``):

- ``g = z[n-c+1] - z[n-c-1]``, the central difference, which is the rotated derivative of the
  interpolator output with respect to ``mu``.
- ``u = (a_c * g) >>> 12`` per component of the complex product, with ``a_c`` as used for ``r[n]``.
- ``xi = s_I * u_I * 2^E_I + s_Q * u_Q * 2^E_Q``, which is ``Re{Q(e) * conj(w_c * g)}``.
- ``delta_e = -clamp((xi * 2^DLL_GAIN.ERR) >>> 16, -65535, 65535)``, in units of ``D_fine``.

The tap term centres the echo after acquisition or a tap clear, when the error term is zero because
the error is uncorrelated with every sample in the span. It visits one tap a cycle, ``k = n mod N``,
and reads ``m_k = |a_k,I| + |a_k,Q|`` of the coefficient as used for ``r[n]``. Only the taps of the
symmetric set ``S = {k : |k - c| <= min(c, N-1-c)}`` count, so that equal magnitudes give no pull
(tap 0 is left out for even ``N``). At the end of each sweep (``k = N - 1``):

- ``cent = sum over S of (k - c) * m_k`` and ``peak = max over S of m_k``.
- If ``CTRL.DLL_EN`` is 1, ``n >= H``, ``v[n]`` is 1 and ``peak >= DLL_GAIN.TAP_MIN``:
  ``delta_t = clamp((cent * 2^DLL_GAIN.TAP) >>> 12, -65535, 65535)``, else 0.

The tap term needs a receive beat at the end of its sweep, so ``D`` stands still while the receive
stream is idle.

The peak test freezes the tap term while the taps hold no echo, so that noise alone never walks the
delay away. ``D_fine <- clamp(D_fine + delta_e + delta_t, D_MIN, D_MAX)``, with the limits
scaled to ``D_fine``, so one update moves ``D`` by less than 1/8 sample. The new ``D`` applies to
every index ``m >= n + L_D``.

Frequency-lock loop
~~~~~~~~~~~~~~~~~~~

For an updating error (``CTRL.FLL_EN``), with ``r = r[n]``:

- ``phi = s_Q * r_I * 2^E_Q - s_I * r_Q * 2^E_I``, which is ``Im{Q(e) * conj(r)}``.
- ``I <- sat_40(I + ((phi * 2^FLL_GAIN.INT) >>> 14))``
- ``P = sat_40((phi * 2^FLL_GAIN.PROP) >>> 6)``, and ``P = 0`` for an index that does not update.

``I`` and ``P`` carry 16 fraction bits below the frequency word, so that small steps add up
instead of being floored away. The frequency word for index ``m`` is
``f[m] = (FREQ_INIT + ((I + P) >>> 16)) mod 2^24``, with ``I`` and ``P`` as they stood after index
``m - L_F``. For ``m < L_F`` after a restart, ``I`` and ``P`` count as 0, so ``f[m] = FREQ_INIT``.
``FREQ_EST`` reads ``(FREQ_INIT + (I >>> 16)) mod 2^24``. One step of
``f`` is 1.1 GHz / 2^24, about 65.6 Hz.

Adaptation delay
~~~~~~~~~~~~~~~~

From a sample leaving the Farrow interpolator to the tap update that uses its error is 12 cycles,
within the requirement's bound of 12.

==================================================  =======
step                                                cycles
==================================================  =======
rotator (multiply, add, round)                      3
tap products (two-stage multipliers)                2
adder tree and round                                3
subtract and saturate                               1
quantize (with ``STEP``), first fan-out register    1
update terms registered at the taps                 1
coefficient accumulate                              1
total                                               12
==================================================  =======

The update pairs ``Q(e[n])`` with ``z[n-k]``. At the cycle in which ``Q(e[n])`` stands in the
fan-out register, the z delay line has moved on by the registers from the multiplier input to that
register: 2 (products) + 3 (tree) + 1 (subtract) + 1 (quantize) = 7. So tap ``k`` takes its update
operand from position ``k + d`` of the z delay line, with ``d = 7``, and the line is ``N + d + 1``
positions long. A multiplier reads its coefficient register directly, and the accumulate writes it
two cycles after the fan-out register, so ``L_A = d + 2 = 9``.

The loop latencies are fixed numbers that the RTL pads to:

=========  =====  ===========================================================
latency    value  meaning
=========  =====  ===========================================================
``L_A``    9      an error ``e[n]`` is in the coefficients used for ``r[n+9]``
``L_D``    24     a DLL step from index ``n`` moves the read position of ``n+24``
``L_F``    20     an FLL step from index ``n`` changes ``f[n+20]``
=========  =====  ===========================================================

Restart
~~~~~~~

At the origin of a restart:

- ``D_fine`` is loaded with ``COARSE * 2^20``, clamped to ``D_MIN`` and ``D_MAX``.
- ``theta``, the FLL integrator ``I`` and the tap-term sweep start from 0.
- ``z[m]`` for ``m < 0`` counts as 0 in the replica, and no error before ``n = H`` updates.

The taps keep their values, so software clears them together with a ``COARSE`` write when the echo
is to be acquired afresh. A ``clk_smp`` reset clears them.

Measurements
~~~~~~~~~~~~

For every valid index, ``ERR_POWER <- ERR_POWER - (ERR_POWER >> 8) + e_I^2 + e_Q^2`` in 32 unsigned
bits, and ``RX_POWER`` alike with ``rx``. The steady value is 256 times the mean power. Both are
cleared by a ``clk_smp`` reset.

Output stream
~~~~~~~~~~~~~

Output beats enter an 8-entry FIFO, whose head drives ``out_tdata`` and ``out_tvalid`` and is held
until ``out_tready``, as AXI4-Stream requires. A beat that finds the FIFO full is dropped, counted in
``OUT_DROPS`` and flagged in ``STATUS.DROP``. Because beats arrive at up to one a cycle and leave at
up to one a cycle, the FIFO drains only in receive gaps. The block therefore tolerates eight
``out_tready`` low cycles in total between receive gaps, and the integration must otherwise keep
``out_tready`` high.

Performance
-----------

The figures below come from the reference model on the generated cases (``python3
model/make_cases.py``, commit 6028513), with a wanted carrier 20 dB below the echo and noise 35 dB
below it. Suppression is the echo power over the power of the echo minus the replica, in the last
1,000 indices. The wanted carrier limits the depth that ``ERR_POWER`` and ``RX_POWER`` show.

=============  ===========  =========  =========================  =========================
case           suppression  15 dB at   ``DELAY_EST`` error        ``FREQ_EST`` error
=============  ===========  =========  =========================  =========================
workload       31.0 dB      n = 1408   -0.11 sample               -3 steps
converge       25.9 dB      n = 1664   -0.04 sample               -8 steps
single_echo    28.3 dB      n = 640    0 (DLL off)
recentre       28.3 dB      n = 3712   -0.23 sample
gaps           22.6 dB      n = 1024   +0.04 sample
=============  ===========  =========  =========================  =========================

The ratio of ``RX_POWER`` to ``ERR_POWER`` cannot show the suppression, because the wanted carrier
stays in the error. The bench therefore holds the RTL to the model bit for bit, and the generator
fails a case whose suppression falls below its bar (15 dB for most cases, 25 dB for single_echo).

Delay line
----------

Thirty-two single-port ``fakeram_256x64`` macros, behind the ``sram_256x64`` wrapper, hold 8,192
words of four samples, 32,768 samples in all.

- The write packer collects four transmit samples into a 64-bit word (sample ``j`` in bits
  ``16*(j mod 4) +: 16``, as ``{Q, I}``) and writes it to word address ``w = j / 4`` (13 bits). The
  bank is ``w[4:0]`` and the row ``w[12:5]``, so one macro is enabled per access.
- The read side fetches whole words one word ahead of the window. The capture register in each
  bank's wrapper holds that bank's last word read, so the 32 bank registers serve as the prefetch
  buffer. The window ``x[k-1..k+2]`` is copied from two of them. The read side needs one word
  every four cycles, and at most two in four cycles after ``mu`` wraps upwards.
- A write and a read can meet on one bank in one cycle. The write takes the bank and the read
  goes in the next cycle. The prefetch depth covers this loss, so the window never waits.
- Reads are correct for any delay from ``c + 8`` samples (14 with 13 taps) to above ``D_MAX``, so
  ``D_MIN`` leaves a margin of 50 samples at the bottom and at least 63 at the top. These bounds
  were found by a unit simulation of the read side over the whole range, not by proof.
- Words not written since the end of the last ``clk_smp`` reset read as zero. A fill counter of
  written samples marks them, so neither the replica nor the taps ever see unknown data.
- The macro's model is the project's own (plain overwrite, old word on a read during a write,
  unknown output in the cycle after a cycle without ``ce_in``), because the kit's model ORs each
  write into the old word. The wrapper captures ``rd_out`` only in the cycle after a read.

Bank access
~~~~~~~~~~~

Cycles are counted from the end of a ``clk_smp`` reset, the first cycle out of reset being cycle 0,
and word ``m`` is written in cycle ``4m + 4``, the cycle after its last sample arrives. The read side
works from the slot at stage 3, whose first window sample ``x[k-1]`` lies in word ``p``. When the
origin of a restart is at stage 3 it fetches the words ``p``, ``p + 1`` and ``p + 2``. After that it
fetches the next word ``w`` in the first cycle in which ``p + 2`` equals ``w``, so it stays one word
ahead of the window. In each cycle a bank's macro is enabled for one of these accesses, or not at
all:

=============  ==================================================================================
access         bank ``b`` is enabled in a cycle in which
=============  ==================================================================================
write          a word ``m`` with ``m mod 32 = b`` is written
fetch          the read side fetches a word of bank ``b``, and no write or delayed read takes the
               bank
delayed read   a fetch of bank ``b`` lost the bank in the cycle before, and the origin of a restart
               is not at stage 3
=============  ==================================================================================

Because a write never takes one bank in two cycles in a row, a fetch that loses the bank is read in
the next cycle, unless a restart drops it and fetches its own words. No bank is read during a
``clk_smp`` reset or before the first restart after it.

Between two restarts every word that the read position passes is therefore read once, in ascending
order, and at a steady delay each bank is read once in 128 cycles. From the end of one ``clk_smp``
reset to the end of the next, the read counts of the 32 banks differ by at most the number of
restarts in that time. The total lies between 7/32 and 9/32 of the cycles from the first restart on,
give or take four reads per restart, because ``D`` moves by less than 1/8 sample per update. The
testbench counts the reads of every macro and holds each such stretch to these bounds, so an enable
outside the rule fails the bench even where it only rereads a word that no output uses.

Register file and control transfer
----------------------------------

The registers live in ``clk_cfg`` and every access is answered there, so the port never waits on
``clk_smp``. A write is acknowledged once it is held in ``clk_cfg``.

Control bundle
~~~~~~~~~~~~~~

The control fields cross to ``clk_smp`` as one bundle by a four-phase level handshake (request,
two-flop synchronizer, held data, acknowledge). A bundle is sent after every write to a writable
register or to ``STATUS``, and whenever ``clk_smp`` asks for one. The actions (reload, tap clear,
flag clear) are pending flags in ``clk_cfg``. A flag is set by its write, or by a resend after a
``clk_smp`` reset for the reload, travels with the next bundle, and is cleared when that bundle is
taken. ``clk_smp`` acts only on the flags, never on a changed value, so a repeated ``COARSE`` write
restarts acquisition and a later write of another register does not. A write that arrives while a
bundle is in flight is held in the registers and goes with the next bundle.

At the rated clocks a bundle handshake takes at most 8 ``clk_cfg`` cycles from one launch to the
next. We count one late destination cycle for each synchronizer, for a change that just misses an
edge. ``clk_smp`` raises the acknowledge at most 4 of its cycles (3.6 ns) after the request rises,
so within the ``clk_cfg`` cycle of the launch. ``clk_cfg`` sees it at most 3 edges later and drops
the request at the next edge, 4 cycles after the launch. The falling half takes the same 4 cycles,
after which the next bundle can be launched.

``clk_smp`` reset alone
~~~~~~~~~~~~~~~~~~~~~~~

A ``clk_smp`` reset clears pointers, taps, loops, valid flags, the output FIFO, counters and sticky
flags. The ready signals and ``out_tvalid`` are low at the edges that the interface
specification gives (section Resets). Register accesses complete during it. The reset also sets a request level in ``clk_smp`` that stays set until
a bundle that carries the reload flag is taken. It reaches ``clk_cfg`` through a synchronizer and
starts the resend, so ``clk_cfg`` never misses a reset that ``clk_smp`` has taken, however short. A
bundle that was launched before ``clk_cfg`` saw the level carries no reload and leaves the level
set, so the restart never runs on the reset value of ``COARSE`` by mistake. The same level,
synchronized, is ``STATUS.SMP_RESET``. Until the bundle arrives, ``clk_smp`` works with the reset
values of the registers, which pass ``rx`` through.

The stream input registers have no reset. They take a beat while ready is 1, hold it while ready
is 0, and are cleared once the synchronizer has seen the pin low at two edges in a row. After a pin
low at one edge only, the beats taken at the next edge, which came after the pin rose, wait in them
through the reset. Ready then stays low until the units have left the reset, and those beats enter
the units as the first after it.

``clk_cfg`` reset alone
~~~~~~~~~~~~~~~~~~~~~~~

A ``clk_cfg`` reset returns the registers to their reset values and sends them to ``clk_smp`` with
the reload flag, so the block passes ``rx`` through until it is configured again. ``cfg_ack`` and
``cfg_rdata`` are held at 0 while the synchronized reset is 1, and a request is taken only after
the register file's reset stage. A request taken at the edge at which the synchronized reset rises
came after the pin rose if the pin was low at one edge only, and the reset undoes it. It gets no
acknowledge, so the master keeps it and it is taken again after the reset. No bundle is launched in
that cycle, so nothing of the undone request reaches ``clk_smp``.

The acknowledge of a handshake is not reset. If ``clk_cfg`` resets while a bundle is in flight, the
old request must fall and the acknowledge follow before the new request rises. This holds because
``clk_smp`` runs more than four times as fast as ``clk_cfg`` in the functional mode. In the shift
mode both run at 10 ns and the handshakes carry no function.

Status snapshot
~~~~~~~~~~~~~~~

Status crosses the other way into a ``clk_cfg`` shadow by a second four-phase handshake, repeated
continuously. ``clk_smp`` captures the snapshot eight cycles after the request arrives, which
covers the tap-select path. A read returns the last complete snapshot. ``STATUS.BUSY`` is 1 from a
write that sends a bundle until that bundle has been taken and a snapshot whose request was sent
after that has reached the shadow, so a read after ``BUSY`` falls shows the new setting (for example
``TAP_VALUE`` for a new ``TAP_SEL``, or ``DELAY_EST`` after a ``COARSE`` write). A ``COARSE`` write
shows in ``DELAY_EST`` and ``FREQ_EST`` once its restart has fired on a receive beat. A ``clk_cfg``
reset sets the shadow's ``DELAY_EST`` to 0x400000, the reset value of ``COARSE`` in 1/4096 sample,
and every other field to 0.

Counted as for the bundle, a snapshot handshake takes at most 9 ``clk_cfg`` cycles. The request
reaches ``clk_smp`` within 3 of its cycles and the capture follows 8 cycles later, 9 to 11
``clk_smp`` cycles (8.2 to 10.0 ns) after the launch, so always within the second ``clk_cfg``
cycle. The shadow takes the snapshot at most 3 edges and one register later, 5 cycles after the
launch, and the falling half takes 4 more. With a write taken at ``clk_cfg`` edge 0, this gives the
bounds that the interface specification states:

- The write's bundle is launched at edge 2. Behind a bundle launched at edge 1, the last launch
  that leaves it waiting, it is launched at edge 9 and seen taken 4 cycles later, at edge 13.
- A snapshot request launched at that same edge does not count. The next one is launched by edge
  22 and lands by edge 27, so a read taken at edge 28 returns ``BUSY`` = 0 (edge 21 when no bundle
  was in flight).
- A snapshot is captured more than 8.2 ns after its launch, and the next one lands at most 9 + 5 =
  14 cycles after that launch. A read taken at that edge still returns the older one, which is then
  less than 13 cycles old.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized in its own domain by
``sic_reset_sync`` and acts synchronously after that, because the ASAP7 scan flops have no
asynchronous reset. The synchronizer holds its output for at least four cycles from the one in
which it rises, and a longer pulse ends as before. A pin low at one edge would otherwise reset each
unit for one cycle, and an update registered in that cycle would land after the clear (a tap
update on a cleared coefficient, for one). The synchronized reset is distributed through one register stage per unit.
Datapath registers have no reset and are overwritten before they reach an output or a tap. The
synchronized reset is ORed into every clock-gate enable, so a closed gate cannot keep a register out
of reset.

Clock gating and scan
---------------------

Every register group with an enable is clock-gated through ``sic_clock_gate``, an ICG whose test
enable is ``test_mode``. Synthesis gates further enables with the same cell. Full scan has 16
chains stitched by location: chains 0 to 14 on ``clk_smp`` and chain 15 on ``clk_cfg``. No chain
ends on a synchronizer's first stage. In the ``shift`` mode both clocks run at 10 ns, and
``scan_en`` and ``test_mode`` are 1.

Hierarchy
---------

The block is one flat level, so there is no hierarchy to time flat. ``clk_cfg`` serves the
register file, about 500 flops, in the south-east next to its pins.

=====================  =============================================================
module                 job
=====================  =============================================================
``sic``                top, input registers, receive alignment, restart control
``sic_delay_line``     write packer, 32 banks, read side, prefetch, window, fill counter
``sic_farrow``         cubic interpolator
``sic_nco``            phase accumulator, sine and cosine table
``sic_rotator``        complex rotation
``sic_fir``            z delay line, ``N_TAPS`` taps, adder tree, replica
``sic_fir_tap``        coefficient, product, update term, accumulate
``sic_error``          subtract, output FIFO, quantizer, fan-out, measurements
``sic_dll``            delay register, both terms, clamp
``sic_fll``            discriminator, loop filter, frequency word
``sic_regs``           register port and registers in ``clk_cfg``
``sic_cfg_sync``       control bundle and status snapshot handshakes
``sic_pass``           pass-through bus, two flop stages
``sram_256x64``        macro wrapper
``sic_clock_gate``     ICG wrapper
``sic_sync``           two-flop synchronizer
``sic_reset_sync``     reset synchronizer, four cycles at least
=====================  =============================================================

Size
----

The requirements plan about 82,000 placed instances and accept 8 to 20 taps, with 16 planned. The
first full synthesis and layout measured each tap. With 16 taps, synthesis gave 78,313 cells and
the placed and routed block 91,208 instances (sign-off's ``placed_cells``), 1.165 placed
instances for each synthesized cell. With 14 taps synthesis gave 72,821 cells, so a tap costs
2,746 synthesized cells, or about 3,200 placed instances.

============  ===================  =========================
taps          synthesized cells    placed instances (est.)
============  ===================  =========================
16            78,313               91,208 (measured)
14            72,821               84,800
13            70,075               81,600
12            67,329               78,400
============  ===================  =========================

Thirteen taps come nearest to 82,000, so ``N_TAPS`` is 13. Every tap serves the echo span, so the
choice removes function rather than adding filler. An odd count also makes every tap part of the
DLL's symmetric set.

The routed 13-tap block has 80,383 placed instances (run ``r4_signoff``).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit cde89cd, with 13 taps. Bench, coverage (98.7% of lines, 97.0% of
branches) and mutants passed on it, and the outline in section Floorplan and clocking is derived
from its synthesized area. A later RTL change needs a reason from a report, a review or a failing
test, and then goes through the same runs.

Pass-through bus
----------------

The demodulator's 192-bit soft-decision bus crosses the block on ``clk_smp`` through exactly two
flop stages, ``pass_out`` being ``pass_in`` two cycles late. It has no reset and no enable.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline follows from the specification's utilization of 62%, counted as standard cells plus
macros over the core, taps and fill aside. Synthesis gives the cell area, with every flop counted
at the size of the scan flop that replaces it. The core height is set by the macro field (three rows
of 42 um macros and two horizontal channels of about 16 um), rounded to 2.16 um, the least common
step of the 0.27 um rows and the 0.048 um M4 tracks. The width, a multiple of 0.432 um, then gives
62%. The figures were derived once, from the netlist of the RTL freeze, and are frozen with it: the
floorplan script sets the core to 791 x 0.432 um by 73 x 2.16 um and only reports the utilization
that a later netlist gives, so a netlist change cannot move the outline. The die area of
56,057 um2 is a goal of the sign-off limits (55,980 to 56,130 um2).

==============================  ==================
figure                          value
==============================  ==================
standard cells (scan sizes)     10,932.1 um2
macros (32 x 16.72 x 42.00 um)  22,471.7 um2
core, at 62%                    341.71 x 157.68 um
horizontal channels             2 x 15.84 um
margin to the die edge          2.16 um
die                             346.03 x 162.00 um
aspect ratio                    2.14
==============================  ==================

Repair, the clock tree and hold buffers raise the cell area to about 12,000 um2, so the routed
block stands at 64.0% (the flow's clock report on the ECO stage). The whole sign-off run
``r4_signoff``, which counts taps too, measured 64.4%.

Macro field
~~~~~~~~~~~

The macros fill the west of the core in three rows of eleven columns, flush with the south and
north core edges, with one slot empty. The ``fakeram_256x64`` pins all lie on its west edge on M4.
Columns 0 to 9 form five pairs whose west column is mirrored (``MY``), so that each pair's pins face
a shared pin channel of 10 um and the backs of neighbouring pairs abut. Column 10 is mirrored too,
so its pins face east into the logic region. The field is 5 x 43.44 + 16.72 = 233.92 um wide, and
the logic region east of it 107.8 um. Cells keep a halo of 1 um from every macro, and the pin
channels' short rows get a tap at each end from the flow's own tap pass.

Reads and writes step through the banks in order of the word address, so the map follows the read
mux tree. Banks 2k and 2k+1 face each other across one pin channel, each pair of columns holds six
consecutive banks from south to north, and the pairs run west to east towards the logic region.
The empty slot in the middle of column 10 leaves room for the last stage of the read mux beside the
logic region.

=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
row      0    1    2    3    4    5    6    7    8    9    10
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
north    4    5    10   11   16   17   22   23   28   29   31
middle   2    3    8    9    14   15   20   21   26   27
south    0    1    6    7    12   13   18   19   24   25   30
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Pins
~~~~

Pins sit on the die edges on M4 to M6, none on the north edge. The pass-through bus enters and
leaves on M6 in two halves of 96 bits, each level with one horizontal channel, so it runs above the
macros' M4 obstruction. The streams use M4 into the channels where their input registers stand. The
south edge under the macro field is closed by the south macro row, so the clocks, resets, scan
ports and register port spread over the logic region on M5, with the register port furthest east
beside the register file.

=======  ===============================================  =====  =========
edge     pins                                             layer  pitch
=======  ===============================================  =====  =========
west     ``pass_in``, both halves                         M6     0.128 um
west     ``rx_*`` (lower channel), ``tx_*`` (upper)       M4     0.192 um
east     ``pass_out``, both halves                        M6     0.128 um
east     ``out_*``                                        M4     0.192 um
south    clocks, resets, scan, register port              M5     0.912 um
=======  ===============================================  =====  =========

Pass-through flops
~~~~~~~~~~~~~~~~~~

Before global placement a script fixes the bus's 384 flops in the horizontal channels. Bits 0 to 95
stand in the lower channel and bits 96 to 191 in the upper one, each stage as two columns of 48
flops with the bit order rising northwards like the pins. The first stage stands at a third of the
core width and the second at two thirds, which splits the 346 um crossing into three hops of about
115 um.

============  =============  ========================
stage         x              channels (centre y)
============  =============  ========================
first         116.1 um       52.1 um and 109.9 um
second        230.0 um       52.1 um and 109.9 um
============  =============  ========================

Power grid
~~~~~~~~~~

Signals route on M2 to M7 and M8 and M9 carry only power. The M9 straps are the block's supply pins.
The lower straps are dense enough to hold the static drop under the limit on the thin M1 and M2
rails; twice their pitch gave 3.0%. The via arrays from M6 to M7 and from M8 to M9 use cut pitches of
0.078 and 0.114 um, because the deck's V6 and V8 spacing is wider than the default arrays.

=======  ===========  ==========  =========================================
layer    width        pitch       role
=======  ===========  ==========  =========================================
M1, M2   0.018 um     row         rails
M5       0.12 um      5.4 um      straps, joined to the rails
M6       0.288 um     5.4 um      straps
M7       0.544 um     10.8 um     joins M6 and M8, which run alike
M8       1.6 um       10.8 um     mesh
M9       1.6 um       10.8 um     mesh and supply pins
M5       0.12 um      2.16 um     over each macro, joining its M4 supply
                                  bars to the core's M6 straps
=======  ===========  ==========  =========================================

The whole sign-off run ``r4_signoff`` measured a static drop of 1.16% on the worst rail with ideal supplies at the
M9 pins, an estimate that rests on 1.5 mW for each SRAM macro.

Clock tree
~~~~~~~~~~

Each clock gets a tree of BUFx4, BUFx8 and BUFx12f buffers with a BUFx12f at the root, built for
30 ps of skew and 45 ps of slew at the slow corner, which leaves room for the routed wires under
sign-off's limit of 60 ps at typical. The tree is estimated with M5's resistance, where it runs,
and clock nets route on M4 to M7.

The tree builder would put the macros on a tree of their own, clocked well before the registers
that feed them. Their clock pins therefore leave the net before the tree is built. After it, each
macro gets a BUFx4 of its own beside its clock pin, fed from the nearest leaf net of the register
tree that reaches ``clk_smp`` through buffers alone. The macro is then clocked with the bank
registers around it, and no clock gate can stop it. The current build hangs the 32 macros on 392
register leaves.

===========================  ==========  ==========
figure (sign-off, SS)        clk_smp     clk_cfg
===========================  ==========  ==========
mean arrival at flops        343.7 ps    218.3 ps
===========================  ==========  ==========

Across both clocks the whole sign-off run ``r4_signoff`` measured 40.4 ps of skew at the flops,
19.0 ps at the port registers and 26.8 ps of clock pin slew at typical.

Scan chains
~~~~~~~~~~~

After global placement the flow stitches 16 chains by location. The ``clk_smp`` flops are cut from
west to east into 15 strips of equal count, and chain 15 takes the ``clk_cfg`` flops. A chain runs
through its strip south to north and back in turn, and meets its ports through a buffer placed at
the pin.

A chain must end on a flop that reset sets, or its ``scan_out`` stays unknown after reset. The
SRAM read capture registers, for example, have no reset. With both reset
pins and the scan controls held low, the stitch steps the timer's constant propagation through the
flops one clock cycle at a time for eight cycles. A flop counts as set by reset once its D input is
constant and every clock gate before it has a constant 1 on its enable. Each chain then ends on the
last such flop of its strip, which never is a synchronizer's first stage. The floorplan check
repeats this in its own three-valued simulation of the placed netlist.

=====================  ===================================
figure (13-tap build)  value
=====================  ===================================
chains 0 to 14         730 or 731 flops, ``clk_smp``
chain 15               409 flops, ``clk_cfg``
flops set by reset     3,194 within eight cycles
=====================  ===================================

Release 1.1
-----------

Release 1.1 gates the clock of every delay-line macro with its bank's chip enable. The macro draws
its clock pin's energy at every edge, whether ``ce_in`` is high or not, while a bank is enabled in
about two cycles of every 128 at a steady delay (one write and one read).

In ``sram_256x64`` the macro's clock comes from a second ``sic_clock_gate`` (``u_macro_gate``).
Its enable is the wrapper's chip enable and its test enable is ``test_mode``, so the macro is
clocked in the cycles in which the bank access rule enables it, and in every cycle while
``test_mode`` is 1. The read capture register and its gate stay on ``clk``.

Nothing changes at the ports, in the registers or in the bank access rule. The one change inside
the wrapper is the macro output in a cycle without an access. In release 1.0 the macro was clocked
and its output was unknown after such a cycle, whereas now the macro gets no edge and its output
holds the word of its last access. The capture register takes the macro output only in the cycle
after a read, so the difference never reaches a register or a port.

The layout of release 1.1 is the layout of release 1.0 changed by an ECO, which puts a clock gate
in the place of each macro's clock buffer (section Clock tree). The gate placed there is an ICGx4,
because the wrapper's ICGx1 is too weak to drive the macro's clock pin within its slew limit.

Release 1.2: a 1.15 GHz grade
-----------------------------

Release 1.2 is a speed grade of release 1.1 for front ends that sample at 1.15 GS/s. Its function
is release 1.1's, unchanged: the RTL is the released RTL with release 1.1's macro gating patch, and
the released bench runs on it unchanged, with the grade's own restart cases in place of the
released ones from release 1.2.1 on (section Release 1.2.1). From release 1.2.2 on the grade
carries release 1.4's reset fix and its tests (section Releases 1.2.2 and 1.3.1). At 1.15 GS/s the 32,768-sample delay
line spans 28.5 us.

=====================  ===================================================================
item                   release 1.2
=====================  ===================================================================
``clk_smp``            870 ps (1.149 GHz); ``clk_cfg`` 8 ns as released
port budgets           as released, in picoseconds, each from the clock's mean arrival
scan shift             10 ns on both clocks, with the released shift constraints
outline, pins          release 1.1's: outline, pin places and pin order unchanged
floorplan              release 1.0's: macro field, power grid, channel taps, pass-through
=====================  ===================================================================

The grade has its own functional constraints, the released ones with the ``clk_smp`` period and
the five bounds on the clock-domain crossings at 870 ps. The released constraints bound each
crossing at one ``clk_smp`` period, 909 ps, and say so in their comments; the grade's bound them at
one grade period, so that its file says what its comments say. Release 1.2 had kept the bounds at
909 ps; release 1.2.1 sets them at 870 ps. Nothing else in the file differs from the released one,
and the project checks that line for line.

The grade is laid out anew from its own synthesis at 870 ps with the released stages. Its clock
stage keeps each macro on its clock gate: the gate leaves the clock net before the tree, is fed
after it from the net of the nearest ungated leaf buffer, and stands beside the macro's clock pin
as an ICGx4 (section Clock tree), as the ECO of release 1.1 placed it.

Release 1.2.1
~~~~~~~~~~~~~

Release 1.2.1 is release 1.2 with its own restart cases and its crossing bounds at its own period.
The design, its RTL, its ports and its floorplan are release 1.2's.

In ``test=restart`` the bench streams a case ``NAME`` and then ``NAME_far``, and finds each
restart's origin in a window of candidate lines after its ``COARSE`` write. The released cases
``restart`` and ``restart_far`` place those windows by the released clock ratio. ``restart_far`` is a
train of 80 restarts whose writes lie 44 ``clk_cfg`` cycles apart; at 909 ps that is 387.24
``clk_smp`` cycles, 3.24 past three 128-cycle bank cycles, so each run of 40 restarts moves the
origin across a whole bank cycle in steps of less than one word, and puts the window's first word in
every one of the 32 banks, whatever the latency of the restart. At 870 ps the same 44 cycles are
404.60 ``clk_smp`` cycles; the bench's writes then leave the case's windows, and the step of 20.6
cycles past three bank cycles would reach only 30 or 31 banks in a run.

The grade's cases, ``tests/cases/restart_1150`` and ``tests/cases/restart_1150_far``, are made by
the case generator at a ``clk_smp`` period of 870 ps from the scenario, seeds, restart count and
window rule of ``restart`` and ``restart_far``. The train's spacing follows from the period by the
released rule: the fewest ``clk_cfg`` cycles that move the origin at least 128/40 = 3.2 and less
than 4 ``clk_smp`` cycles past a whole number of bank cycles.

======================  ==========================  ==========================
train                   ``restart_far`` (909 ps)    ``restart_1150_far`` (870 ps)
======================  ==========================  ==========================
spacing                 44 ``clk_cfg`` cycles       70 ``clk_cfg`` cycles
step                    387.24 cycles (3 x 128      643.68 cycles (5 x 128
                        + 3.24)                     + 3.68)
restarts                80, in two runs of 40       80, in two runs of 40
window                  40 candidate lines from     40 candidate lines from
                        line 8 after each write,    line 8 after each write,
                        16 lines to settle          16 lines to settle
banks reached           32 of 32 in each run at     32 of 32 in each run at
                        every latency               every latency
lines                   34,579                      55,094
======================  ==========================  ==========================

The generator checks that each run of 40 reaches all 32 banks at every restart latency from 0 to
127 cycles, and fails otherwise (with 44 cycles at 870 ps it reaches 30 to 31). ``restart`` has one
restart whose window of 64 candidates does not depend on the clock ratio, so ``restart_1150`` holds
the same files as ``restart``. The released cases regenerate unchanged, and the grade's cases must
regenerate byte for byte (``make grade-1150-cases``). The grade's design file runs
``+test=restart +case=restart_1150`` in place of ``+test=restart``; every other run is as released.

Release 1.3: a derivative on a near-square slot
-----------------------------------------------

Release 1.3 is release 1.1's function in the slot of a second modem chip, beside its front end. It
runs at 1.10 GHz with release 1.1's patched RTL, its functional and shift constraints, its port
budgets and its bench, and gets a new outline, a new floorplan, pins on other edges and spare cells
for a later fix in the metal layers. Its netlist is release 1.1's synthesis of the patched copy,
which is also the golden of its layout, and its clock stage is the grade's, which keeps every macro
on its ICGx4 gate (section Release 1.2). From release 1.3.1 on the derivative takes release 1.4's
RTL, bench and synthesis in place of release 1.1's (section Releases 1.2.2 and 1.3.1).

The derivative's floorplan, macro, pin, placement and spare scripts are its own (``flow/square``).
The released stages take them through make variables whose defaults are the released scripts, so
releases 1.0, 1.1 and the grade rebuild byte for byte. The figures below come from the layout
``r20_square_place`` unless a run is named.

Slot
~~~~

The chip gives the block a die of 235.44 x 237.60 um. Inside the 2.16 um margin the core is
535 x 0.432 um by 108 x 2.16 um, so rows and tracks start on the core edges as in release 1.0.

==============================  ==================
figure                          value
==============================  ==================
standard cells (scan sizes)     11,003.4 um2
macros (32 x 16.72 x 42.00 um)  22,471.7 um2
core                            231.12 x 233.28 um
utilization                     62.09%, spares aside
die                             235.44 x 237.60 um
die area                        55,940.5 um2
==============================  ==================

The cell area is that of release 1.1's netlist with every flop at its scan size; the RTL freeze's
10,932.1 um2 gives 61.96%. The die area is a goal of the derivative's limits (55,865 to
56,015 um2), and the floorplan check holds the width and the height to the slot.

Macro fields
~~~~~~~~~~~~

Four rows of eight macros fit the core either as one field beside the logic region or as two fields
of four columns with the logic region between them. We take two fields, because the read mux then
meets in the middle. A field is two pairs of columns whose pins face a shared pin channel of 10 um,
the west column of each pair mirrored, and the pairs abut back to back. No macro is rotated. The
rows are flush with the south and north core edges, with three horizontal channels between them.

==============================  ==================
figure                          value
==============================  ==================
field width                     2 x (2 x 16.72 + 10) = 86.88 um
logic region                    231.12 - 2 x 86.88 = 57.36 um
horizontal channels             3 x (233.28 - 4 x 42) / 3 = 21.76 um
pin channels                    4 x 10 um, over the core height
==============================  ==================

Each level of the read mux joins neighbours. Bit 0 of the bank index picks the even or the odd mux,
bits 2 and 1 the row, bit 3 the pin channel within a field and bit 4 the field. Banks 2k and 2k+1
face each other across a pin channel, and each pin channel holds eight consecutive banks from south
to north, so the mux's last level stands in the logic region.

=======  ===  ===  ===  ===  ==============  ===  ===  ===  ===
row      0    1    2    3    logic region    4    5    6    7
=======  ===  ===  ===  ===  ==============  ===  ===  ===  ===
north    6    7    14   15                   22   23   30   31
         4    5    12   13                   20   21   28   29
         2    3    10   11                   18   19   26   27
south    0    1    8    9                    16   17   24   25
=======  ===  ===  ===  ===  ==============  ===  ===  ===  ===

From the middle of a pin channel at a macro row to the centre of the logic region is at most
93.8 + 95.6 = 189.5 um (the outer channels' outer rows) and 146.0 um for the inner channels, against
about 324 um for release 1.0's farthest bank.

Pins
~~~~

The neighbours fix the edges. North and south pins are on M5, which runs north to south, and west
and east pins on M4, which runs east to west.

=======  ===================================================  =====  =========  ==================
edge     pins                                                 layer  pitch      place
=======  ===================================================  =====  =========  ==================
north    ``pass_in``                                          M5     0.384 um   over the west field
north    ``out_*``                                            M5     0.384 um   over the logic region
south    ``pass_out``                                         M5     0.384 um   over the west field
south    ``rx_*``                                             M5     0.384 um   over the logic region
west     ``tx_*``                                             M4     0.192 um   middle channel
east     ``cfg_*``, with the clocks and resets in the middle  M4     0.192 um   middle channel
east     ``scan_in``, ``scan_en``, ``test_mode``              M4     0.192 um   south channel
east     ``scan_out``                                         M4     0.192 um   north channel
=======  ===================================================  =====  =========  ==================

Bit b of ``pass_in`` and of ``pass_out`` stand at the same x, so the bus crosses the west field in a
straight line on M5 above the macros' M4 obstruction. The west and east pins stand level with the
horizontal channels, the only way past the macro rows on M4. Every input keeps its buffer beside
its pin, as in release 1.0. Timing-driven placement took three of them out in a first build, so the
placement script puts back any that is missing and holds the port nets from the stitch on.

Pass-through stages
~~~~~~~~~~~~~~~~~~~

The bus keeps its two flop stages and crosses the block from north to south. The first stage stands
in the west field's north channel and the second in its south channel, each as four rows of 48
flops under the pins, with bits 4c to 4c+3 in column c. The port hops share their cycle with the
neighbours' budgets of 455 ps, so they are the short ones, and the hop between the stages has a
whole cycle.

============  ============================  ==========
hop           from, to                      length
============  ============================  ==========
in            ``pass_in`` to first stage    55.0 um
middle        first to second stage         127.5 um
out           second stage to ``pass_out``  55.1 um
============  ============================  ==========

Power grid and clocks
~~~~~~~~~~~~~~~~~~~~~

The power grid is release 1.0's (section Power grid): the same layers, widths and pitches over the
new core, and the same M5 straps over each macro. ``clk_smp`` and ``clk_cfg`` enter on the east
edge in the middle channel. The tree builder places the root buffers, the clock stage hangs each
macro's ICGx4 gate on the nearest leaf of the register tree, and the spare flops are sinks of the
``clk_smp`` tree.

Scan chains
~~~~~~~~~~~

The released stitch cuts the ``clk_smp`` flops into 15 strips of equal count from west to east, so
on this floorplan the strips run through the west field, the logic region and the east field in
turn. Chains 0 to 14 hold 730 or 731 flops and chain 15 the 409 ``clk_cfg`` flops, with 3,517 flops
set by reset. The stitch runs before the spares are added, so no spare is on a chain.

Spare cells
~~~~~~~~~~~

Spares are placed after the scan stitch in modules of 14 cells, named ``spare_NNN_KIND``:

=====================  ======  =========================================
cell                   count   inputs
=====================  ======  =========================================
INVx2                  2       one on the low tie, one on the high tie
NAND2x1                2       high tie
NOR2x1                 2       low tie
AOI21x1                1       high tie
OAI21x1                1       low tie
XOR2x1                 1       low tie
BUFx2                  1       low tie
SDFHx1                 2       D, SI and SE on the low tie; CLK on ``clk_smp``
TIELOx1, TIEHIx1       1 each  the module's tie nets
=====================  ======  =========================================

No spare output drives anything. The flops' clock pins hang on the ``clk_smp`` tree, so they are
sinks of the tree and count in its skew. A flop with a tied clock pin would be an unclocked
register, and a dont-touch flop would stop the tree builder. The tie nets are kept out of repair,
which would otherwise give each input a tie cell of its own.

The modules stand on a staggered grid of 44 by 22 um, whose diamonds of 22 um radius tile the core.
A grid point on a macro moves to the nearest free point, points closer than 11 um merge, and any
free point still beyond 22 um gets a module of its own. So every point of the logic region and the
channels lies within 22 um of a module's anchor before legalization, and within 25 um of a whole
module after it (the spare check). The derivative has 73 modules, 1,022 cells or 1.2% of the
placed cells.

The spare script writes the list of the spares it adds (``7_place.spares`` beside the placed
database). The floorplan check, the scan shift simulation and the route proof pass over exactly the
listed spares, and fail if a listed spare drives a load, has an input other than its clock off its
module's tie net, or sits on a chain. An instance named ``spare_*`` that is not listed is checked
as any other cell. Spares are counted apart from the design's cells in every figure.

Release 1.4: short resets
-------------------------

Release 1.4 is release 1.1's function with resets that act in full however few edges of their
clock the pin is low for. Its RTL is the released RTL with release 1.1's macro gating patch and the
fix's patch, and its bench is the released bench with the fix's tests added in the runs
``test=reset_smp``, ``reset_cfg`` and ``registers``. Ports, registers, clocks, port budgets and
constraints are release 1.1's, and normal operation is unchanged. Around a reset the ports behave
as the interface specification states in its section Resets.

=====================  ===================================================================
unit                   change
=====================  ===================================================================
``sic_reset_sync``     output held for at least four cycles from the one in which it rises
                       (section Resets), and a flag for a pin seen low at two edges in a row
``sic``                stream input registers that take a beat only while ready is 1 and
                       hold it through a reset that follows a one-edge pulse, with ready
                       held one edge longer (section ``clk_smp`` reset alone)
``sic_regs``           ``cfg_ack`` and ``cfg_rdata`` held at 0 while the synchronized reset
                       is 1, and no request taken then (section ``clk_cfg`` reset alone)
``sic_cfg_sync``       no bundle launched in the first cycle of a ``clk_cfg`` reset, and
                       the shadow's ``DELAY_EST`` reset to 0x400000 (section Status snapshot)
=====================  ===================================================================

Releases 1.0 to 1.3 lack these changes; releases 1.2.2 and 1.3.1 carry them (section Releases
1.2.2 and 1.3.1). In releases 1.0 to 1.3 a pin low at one edge resets each unit for one
cycle, a beat or a request taken in the first cycle after such a pulse is lost or undone, a
request held across a two-edge pulse is undone, and ``DELAY_EST`` reads 0 after a ``clk_cfg``
reset until the first snapshot.

Ready could not fall at the first edge after a one-edge pulse. Only the synchronizer's first stage
knows of the pin then, and it may feed nothing but the second stage, so the beats of that edge are
taken and kept instead. A request taken at that edge is likewise repeated rather than refused,
because the master holds it until it sees ``cfg_ack``.

Release 1.4 is laid out anew from its own synthesis at 909 ps with the released stages on release
1.1's outline, pins and floorplan, and with the grade's clock stage, which keeps each macro on its
ICGx4 gate (section Release 1.2). After the ECO stage the router's report held two shorts on M4
among the first pass-through stage's flops in the lower channel (x 117.6 um, y 52 to 55 um). A route repair stage (``flow/drc_repair.tcl``) takes the nets of every short,
destroys their wires and routes them again with all other wires held, and extracts and reports as
the ECO stage does. It is the last stage of release 1.4's build only.

Releases 1.2.2 and 1.3.1: the fix in the grade and the derivative
-----------------------------------------------------------------

Release 1.2.2 is the 1.15 GHz grade with release 1.4's reset fix, and release 1.3.1 the derivative
with it. Each keeps its own clocks, constraints, outline, pins and floorplan, and each is laid out
anew with the released stages, so no metal-only fix or spare cell is used. Around a reset both
behave at their ports as the interface specification states in its section Resets, counted in
cycles of their own clocks, and in normal operation as before.

=====================  ==========================================  ==========================================
item                   release 1.2.2 (the grade)                   release 1.3.1 (the derivative)
=====================  ==========================================  ==========================================
RTL                    the released RTL with release 1.1's macro   release 1.4's copy, as it is
                       gating patch and release 1.4's fix patch,
                       in the grade's own copy
bench                  the released bench with release 1.4's       release 1.4's copy, as it is
                       bench patch, with the grade's restart run
netlist and golden     the grade's own synthesis at 870 ps         release 1.4's synthesis at 909 ps
constraints            the grade's (section Release 1.2.1)         the released ones
layout                 the grade's floorplan, release 1.1's        the derivative's floorplan, pins and
                       outline and pins, the grade's clock stage   spare cells (section Release 1.3)
planted faults         release 1.4's four, on the grade's copy,    release 1.4's four, on release 1.4's
                       with the grade's five                       copy, with the derivative's six
=====================  ==========================================  ==========================================

The four-cycle minimum of every synchronized reset (section Resets) is counted in the cycles of
the reset's own clock, so at 870 ps the grade's ``clk_smp`` reset lasts at least 3.48 ns.
Releases 1.2.1 and 1.3 keep release 1.1's reset behaviour and rebuild only at their release
commits, d9b1705 and 4e700b5.
