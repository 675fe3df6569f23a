Silverweed-SIC interface specification
======================================

This is what is seen at the ports and registers of ``sic``. The arithmetic behind the figures is in
the Silverweed-SIC specification. Multi-bit fields are two's complement where marked signed, else
unsigned.

Ports
-----

====================  =====  ======  =========  ==================================================
port                  dir    edge    clock      meaning
====================  =====  ======  =========  ==================================================
``clk_smp``           in     south              sample clock, 1.10 GHz
``rst_smp_n``         in     south              ``clk_smp`` reset, active low, asynchronous
``clk_cfg``           in     south              register clock, 125 MHz
``rst_cfg_n``         in     south              ``clk_cfg`` reset, active low, asynchronous
``rx_tdata[23:0]``    in     west    clk_smp    receive sample ``{Q, I}``, 12 bits each, signed
``rx_tvalid``         in     west    clk_smp    receive beat
``rx_tready``         out    west    clk_smp    1 except in ``clk_smp`` reset
``tx_tdata[15:0]``    in     west    clk_smp    transmit sample ``{Q, I}``, 8 bits each, signed
``tx_tvalid``         in     west    clk_smp    transmit beat
``tx_tready``         out    west    clk_smp    1 except in ``clk_smp`` reset
``out_tdata[23:0]``   out    east    clk_smp    cancelled sample ``{Q, I}``, 12 bits each, signed
``out_tvalid``        out    east    clk_smp    output beat
``out_tready``        in     east    clk_smp    output beat taken
``pass_in[191:0]``    in     west    clk_smp    pass-through bus in
``pass_out[191:0]``   out    east    clk_smp    pass-through bus out, two cycles later
``cfg_req``           in     south   clk_cfg    register access request
``cfg_we``            in     south   clk_cfg    1 for a write
``cfg_addr[7:0]``     in     south   clk_cfg    byte address
``cfg_wdata[31:0]``   in     south   clk_cfg    write data
``cfg_ack``           out    south   clk_cfg    access done, one cycle
``cfg_rdata[31:0]``   out    south   clk_cfg    read data, valid with ``cfg_ack``
``scan_en``           in     south   shift      scan shift enable
``test_mode``         in     south   shift      clock-gate test enable
``scan_in[15:0]``     in     south   shift      scan chain inputs
``scan_out[15:0]``    out    south   shift      scan chain outputs
====================  =====  ======  =========  ==================================================

In the functional mode ``scan_en`` and ``test_mode`` must be 0. Chain 15 is clocked by ``clk_cfg``,
chains 0 to 14 by ``clk_smp``.

Streams
-------

The streams follow AXI4-Stream. A beat is transferred in a cycle in which both ``TVALID`` and
``TREADY`` are 1.

- The block never stalls the receive or transmit stream. Both ready signals are 1 except around a
  ``clk_smp`` reset, at the edges that section Resets gives. A beat offered while the ready signal
  is 0 is not taken.
- A cycle without a transmit beat stores a zero sample. A cycle without a receive beat gives no
  output beat.
- Every receive beat gives exactly one output beat, in order, after a fixed latency, unless the
  output FIFO is full (below). The latency is 21 ``clk_smp`` cycles at every tap count, from the
  edge that takes the receive beat to the first edge at which ``out_tvalid`` shows it, when no
  earlier beat is waiting in the output FIFO.
- ``out_tdata`` and ``out_tvalid`` hold until ``out_tready`` takes the beat. The output FIFO holds 8
  beats. A beat that finds it full is dropped, counted in ``OUT_DROPS`` and flagged in
  ``STATUS.DROP``. The FIFO empties only in receive gaps, so the block tolerates 8 cycles of
  ``out_tready`` low in total between receive gaps. A receiver that waits for ``out_tvalid`` before
  raising ``out_tready`` is served.
- The output is the cancelled sample when ``CTRL.CANCEL_EN`` is 1, else the receive sample.

Register port
-------------

Accesses run on ``clk_cfg``. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` and holds them until it samples ``cfg_ack`` high. The block takes a request that it
samples high while it is out of reset and ``cfg_ack`` is low, and raises ``cfg_ack`` for exactly one
cycle in the next cycle, with ``cfg_rdata`` for a read (``cfg_rdata`` is 0 otherwise). A request
sampled while ``cfg_ack`` is high is not taken, so after ``cfg_ack`` the master may either drop
``cfg_req`` or present its next access at once. An access therefore takes two cycles.

- Addresses are byte addresses of 32-bit registers. An address that is not a multiple of 4 or not in
  the map reads 0, and a write to it is acknowledged and ignored. It sends no bundle and leaves
  ``BUSY`` as it is, and so does a write to a read-only register. Every write to ``STATUS`` sends
  one.
- Bits not listed read 0 and ignore writes.
- A reset takes effect within three cycles of its own clock after its pin falls, because it passes
  a two-flop synchronizer and one register stage per unit. A reset pin must be low across at least
  one rising edge of its own clock. A shorter pulse may be missed.
- During a ``clk_cfg`` reset no request is taken and ``cfg_ack`` is 0. Section Resets gives the
  edges.
- Accesses complete during a ``clk_smp`` reset. Writes are held and sent when it ends. Reads of
  measurements return the last snapshot taken before the reset, and ``STATUS.SMP_RESET`` reads 1.

Resets
------

Each reset pin passes a two-flop synchronizer in its own clock. Inside the block the reset then
lasts at least four cycles of that clock, however short the pulse, so a pin low at one edge resets
as much as a long pulse does. Below, E0 is the first rising edge of the reset's clock at which the
pin is low, Ek the first at which it is high again (k is 1 or more), and M is the larger of k
and 4.

==============  ==================================================================================
edges           at the ports
==============  ==================================================================================
E0              beats and requests are taken as usual
E1              beats are taken, and a request sampled here gets no ``cfg_ack``
E2 to E(M+1)    ``rx_tready`` and ``tx_tready`` 0 in a ``clk_smp`` reset, ``cfg_ack`` and
                ``cfg_rdata`` 0 in a ``clk_cfg`` reset
E(M+2)          both ready signals 1 again, except after a held beat (below)
E(M+3)          the first request after a ``clk_cfg`` reset is taken, with ``cfg_ack`` in the
                next cycle
==============  ==================================================================================

- Beats taken at E0 and E1 are in flight when the reset reaches the units and are lost with the
  rest of the pipeline. After a pin low at E0 only (k = 1), the beats taken at E1 came after the
  pin rose. They are held in the input registers through the reset, both ready signals are 0 at
  E(M+2) as well, and they are the first beats after the reset. The receive beat gives an output
  beat, and the transmit beat is sample 0 of the delay line.
- ``out_tvalid`` is 0 from E2 of a ``clk_smp`` reset until a beat taken after it comes out.
- A request sampled at E0 or earlier is acknowledged by E1, and the reset may undo its write. A
  request first sampled at E1 or later and held is taken at E(M+3), so that its write acts after
  the reset.

Register map
------------

=======  ==============  ======  ===========  =============================================
address  name            access  reset        fields
=======  ==============  ======  ===========  =============================================
0x00     ``CTRL``        rw      0x0          [0] CANCEL_EN, [1] ADAPT_EN, [2] DLL_EN,
                                              [3] FLL_EN, [4] TAP_CLEAR (action, reads 0)
0x04     ``STEP``        rw      0x4          [3:0] STEP, values above 11 act as 11
0x08     ``DLL_GAIN``    rw      0x0          [3:0] ERR, [11:8] TAP, [31:16] TAP_MIN
0x0C     ``FLL_GAIN``    rw      0x0          [3:0] PROP, [11:8] INT
0x10     ``COARSE``      rw      0x400        [14:0] coarse delay in samples; a write is the
                                              reload action
0x14     ``FREQ_INIT``   rw      0x0          [23:0] initial frequency word, signed
0x18     ``TAP_SEL``     rw      0x0          [4:0] tap shown in ``TAP_VALUE``
0x20     ``STATUS``      r, w1c  see below    [0] SMP_RESET, [1] BUSY, [2] CLAMP (sticky),
                                              [3] DROP (sticky), [12:8] N_TAPS
0x24     ``DELAY_EST``   r       0x400000     [26:0] ``D``, in 1/4096 sample
0x28     ``FREQ_EST``    r       0x0          [23:0] ``FREQ_INIT + (I >>> 16)``, signed
0x2C     ``ERR_POWER``   r       0x0          [31:0] error power, 256 times the mean
0x30     ``RX_POWER``    r       0x0          [31:0] receive power, 256 times the mean
0x34     ``OUT_DROPS``   r       0x0          [31:0] dropped output beats, saturating
0x38     ``TAP_VALUE``   r       0x0          [15:0] ``a_I``, [31:16] ``a_Q`` of tap ``TAP_SEL``
=======  ==============  ======  ===========  =============================================

Field effects
~~~~~~~~~~~~~

- ``CTRL.CANCEL_EN`` selects the cancelled output. ``ADAPT_EN``, ``DLL_EN`` and ``FLL_EN`` enable
  the tap update and the two loops. With a loop disabled its state holds. During traffic the
  sample at which a written field first acts is free within the receive latency. The restart and
  the actions act as stated below.
- ``CTRL.TAP_CLEAR`` written as 1 clears every tap once, when the bundle that carries it is taken.
  Writing 0 does nothing. Taps may be cleared during adaptation. The update in flight in that cycle
  is lost and later updates start from 0.
- ``COARSE``: every write, of any value, arms a restart (specification, section Restart). The delay
  is clamped to 64 to 32,704 samples when it is loaded, and a clamp sets ``STATUS.CLAMP``.
- ``TAP_SEL`` above ``N_TAPS - 1`` shows 0.
- ``STATUS``: writing 1 to bit 2 or 3 clears both sticky flags and ``OUT_DROPS`` in ``clk_smp``
  (the flag-clear action). After a ``clk_cfg`` reset ``STATUS`` reads ``SMP_RESET`` = 1 until the
  first snapshot arrives, ``BUSY`` = 1 until the reset values are taken, and ``N_TAPS``.
- ``BUSY`` is 1 from a write that sends a bundle until the bundle has been taken by ``clk_smp`` and
  a fresh snapshot has reached ``clk_cfg``. At the rated clocks (``clk_smp`` 909 ps, ``clk_cfg``
  8 ns) a read taken 28 ``clk_cfg`` cycles or more after the edge that takes the write returns
  ``BUSY`` = 0, also when the write waited behind a bundle in flight, unless a later write or a
  reset has set it again. A read after ``BUSY`` has fallen returns values that include the write.
  A ``COARSE`` write shows in ``DELAY_EST`` and ``FREQ_EST`` once its restart has fired on a
  receive beat. Once a snapshot has arrived after the last reset, the snapshot that a read returns
  was captured at most 13 ``clk_cfg`` cycles before the edge that takes the read. ``BUSY`` is also
  1 during the resend after a ``clk_smp`` reset.
- ``DELAY_EST`` resets to the reset value of ``COARSE`` (1,024 samples) and reads so from the first
  access after a ``clk_cfg`` reset until the first snapshot arrives. A snapshot shows the delay that
  ``clk_smp`` holds, which is the reset value again once the resend's restart has fired on a
  receive beat.

Where requests meet
-------------------

=============================================  =================================================
case                                           outcome
=============================================  =================================================
write and read on one delay-line bank in one   the write takes the bank, the read goes in the
cycle                                          next cycle; invisible at the ports
register write while a bundle is in flight     acknowledged at once; the value goes with the next
                                               bundle, and ``BUSY`` stays 1 until that one lands
two writes to one register while a bundle is   the later value is sent; actions are kept, so two
in flight                                      ``COARSE`` writes give one restart
``COARSE`` written while ``mu`` wraps          the restart loads ``D`` at its origin; the wrap in
                                               flight affects only indices before the origin
tap clear during adaptation                    taps go to 0 in the cycle the bundle is taken; the
                                               update of that cycle is lost
read of status while ``clk_smp`` is in reset   answered at once from the shadow, with
                                               ``SMP_RESET`` = 1
first access after a ``clk_cfg`` reset         taken at E(M+3) (section Resets), answered
                                               normally
beat offered in the first cycle after a        taken, held through the reset and the first beat
``clk_smp`` pin low at one edge only           after it
first access after a ``clk_smp`` reset         answered normally; its write goes with the resend
                                               or the bundle after it
``out_tready`` low with the FIFO full          a new beat is dropped and counted; the head beat
                                               holds
both resets together                           registers return to reset values; the resend
                                               happens when both have ended
=============================================  =================================================
