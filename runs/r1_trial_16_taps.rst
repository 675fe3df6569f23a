r1_trial_16_taps: first layout at 16 taps
=========================================

We built the block first with the planned 16 taps, from the RTL as it stands at commit 3ec4d80 and
the layout flow of commits ead1740 (clock tree and routing) and 869a435. Synthesis gave 78,313 cells,
12,367 of them registers, and 33,356.8 um² including 22,471.7 um² of macros. The routed block held
91,208 placed cells on a core of 355.1 x 157.7 um (die 359.4 x 162.0 um) at 64.8% utilisation.

The block came out about 9,200 placed cells above the planned 82,000. A trial synthesis with 14 taps
gave 72,821 cells, so one tap costs 2,746 synthesized cells, or about 3,200 placed cells at the
measured 1.165 placed cells for each synthesized one. Thirteen taps were estimated at 81,600 placed
cells, the nearest to 82,000, so commit cde89cd set ``N_TAPS`` to 13. The specification derives this
in its section Size. The 13-tap figures below were measured in r2_13_taps.

==========================  =================  ====================  ==================
figure                      16 taps (r1)       13 taps, estimated    13 taps (r2)
==========================  =================  ====================  ==================
synthesized cells           78,313             70,075                70,358
registers                   12,367                                   11,362
placed cells                91,208             81,600                80,870
core                        355.1 x 157.7 um                         341.7 x 157.7 um
==========================  =================  ====================  ==================

The first sign-off timing run, on the layout of ead1740, failed three checks. The clock tree left
101 of 12,367 clock pins above the 60 ps slew limit at TT. In the shift mode 89 captures of the
clk_cfg to clk_smp bundle missed hold by up to 95.8 ps, because that mode timed the crossing as a
synchronous path although the scan enable shuts the capture's data input and the two trees'
latencies differ. One scan output met logic without a port buffer. Commit e9c15d2 gave the shift
mode the functional mode's crossing bounds without a hold check and put a buffer at every scan port.
Commit 869a435 bounded the tree's sink slew at 45 ps at SS and gave each macro a clock buffer of its
own beside the nearest register leaf. The report of the first run had::

    FAIL  clocks       14 of 16 items passed, 1410 s
            fail slew/func/TT: 90.837 ps (at most 60), u_farrow.g_part[0].p2[22]$_DFF_P_/CLK; 101 of 12367 pins over
            fail hold/shift/SS: -0.09575 ns (at least 0), u_cfg_sync.bundle_cfg[61]$_DFF_P_/QN to u_cfg_sync.bundle_smp[61]$_DFF_P_/D; 89 of 27214 endpoints miss, by 6.74 ns in all
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[11]

and the run on the layout of 869a435 had::

    PASS  slack        36 of 36 items passed, 314 s
    PASS  clocks       16 of 16 items passed, 956 s
    figures: die_area_um2=58227 core_area_um2=55993 cell_area_um2=13576 period_ns=0.909 setup_slack_ns=0.004913 hold_slack_ns=0.008129 timed_endpoints=54968 exceptions=20 excepted_endpoints=1100 max_delays_ns=10.909

===========================  =====================  =====================
sign-off figure              layout of ead1740      layout of 869a435
===========================  =====================  =====================
setup, func SS               +7.1 ps                +4.9 ps
setup, func TT               +183 ps                +169 ps
worst hold                   -95.8 ps (shift SS)    +8.1 ps (func FF)
clock slew at TT             90.8 ps                27.4 ps
clk_smp skew                 56.4 ps                32.9 ps
slack items passed           33 of 36               36 of 36
placed cells                 90,710                 91,208
cell area                    13,506 um²             13,576 um²
===========================  =====================  =====================

On the layout of 869a435 we also ran our own checks and the rest of sign-off in parts:

- The scan shift simulation passed on 16 chains of 797 or 798 flops (15 on clk_smp) and one of 409
  on clk_cfg, with all 12,367 scan flops on a chain.
- The routed netlist was proved equivalent to the RTL in 434 s, with the scan enable and test mode
  held at 0.
- The Vt report counted 53,545 RVT (58.7%), 37,663 LVT (41.3%) and no SLVT cell, and the GDS holds
  no SLVT cell.
- The clock report gave a clk_smp skew of 56.8 ps over 11,958 registers (231.5 to 288.3 ps) and an
  insertion delay of 255.9 ps at SS with the 5% late derate.
- The grid, macro, routing, DRC and LVS checks passed. The DRC deck ran on 123 of the die's 612
  windows, and 50,896 markers in 14 rules that stock blocks break too were not judged.
- Power came to 200.9 mW, and the static drop on VDD was 3.0047%, above the specification's 3%. The
  fix is recorded in r2_13_taps.

What failed or went unchecked:

- The router's estimate after routing was -14.28 ps of setup (TNS -0.32 ns) where sign-off
  measured +4.9 ps, so on this layout the flow's figure and sign-off's differ by about 19 ps.
- The four-state run of the routed netlist left ``scan_out[3:1]`` unknown after reset, because
  chains 1 to 3 ended on SRAM read-capture registers without a reset. The chain-end rule of commit
  a1be229 addresses this and came after the layout of r3_first_signoff was made.
- The IR drop missed its limit, as above.
- The testbench, coverage, mutants, gate-level simulation, crossings and sign-off's own equivalence
  checks were not run on this layout.
