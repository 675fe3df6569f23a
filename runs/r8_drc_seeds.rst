r8_drc_seeds: four more draws of the DRC windows
=================================================

The ASAP7 deck runs on a sample of the die's 595 windows of about 10 um (a grid of 35 by 17), 119
of them in a run. We ran ``signoff run signoff/sic.toml --only drc --seed N`` for N = 1 to 4, each
with its own ``--out``, on one GDS: the ECO stage of the build of commit 592c680, whose layout has
the flow of ``r4_signoff`` (GDS sha256 7545e394...). Seeds 1 and 2 ran side by side on all cores and
took 2,970 s and 2,930 s; seeds 3 and 4 ran with ``-j 6`` each and took 2,368 s and 2,437 s.

Every draw passed: no missing wire, via or pin, no cell that differs from the database, and no
marker in a rule that the stock blocks keep. Each draw found markers only in the 14 or 15 rules that
the command counts as stock and does not judge, and no other rule::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 119 of the die's 595 windows; --seed draws others
            note: 86581 markers lie in 15 rules that stock blocks break too, and are not judged

====  =======  ===========  ===========  ======================  ==================
seed  windows  new windows  violations   stock-rule markers      stock rules hit
====  =======  ===========  ===========  ======================  ==================
1     119      119          0            87,252                  15
2     119      65           0            87,422                  14 (no GATE.S.1)
3     119      48           0            86,581                  15
4     119      31           0            86,896                  15
====  =======  ===========  ===========  ======================  ==================

The stock rules hit are GATE.ACTIVE.S.4, GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4,
M4.S.5, M5.S.5, V0.S.1 and the via enclosure rules V2.M3.AUX.2 and V4.M5.AUX.2 to V7.M8.AUX.2. The
largest counts are the via rules of the power grid (V7.M8.AUX.2 about 28,000 a draw), which repeat
at every strap crossing.

The draws overlap, so the four together cover 262 of the 595 windows. The map below counts the
draws that took each window (``.`` for none), with row 0 at the south edge and column 0 at the west
edge. It was written by ``scripts/drc_windows.py`` from the four runs' window files. The draw leans
towards the logic region east of the macro field (columns 24 to 34) and the two channels (rows 5
and 11), and takes few windows over the macros, whose inside is an abstract::

     16 ...........3...1..1.....1....232...
     15 ......1....1.....1.........2.1333..
     14 ..1.......1.1.............2232122..
     13 ....1.1........1.1......1433.22311.
     12 ..1.....1123..11......1232.112234..
     11 2....1.112231223233.313131321.4221.
     10 ..1...3..1231113.....23.32221.31122
      9 ...........2...2...1...32331211.211
      8 .......11..2...3......1311322.3111.
      7 ..1.1.....1....3.......32111222113.
      6 ..1...2..23212.4.1.1.1.21.231312311
      5 ..1..333333414312411322.111433211.1
      4 ....1.132.131112...2..2.2.12112.2.1
      3 ..1...11..21...1...1..1.2.3111311..
      2 ..1...1....1......1.1...21124231...
      1 ........1..3.......1.....211222....
      0 ..2.......1..2.....1.......22......
        01234567890123456789012345678901234

No rule other than the stock ones was found, so nothing was fixed. Unchecked: 333 windows were
drawn by none of the four seeds nor checked otherwise, and the draws of the default seed in the
whole runs come on top. The GDS of these draws is not the released one, which has the input
buffers at their pins and the ECO stage's hold buffers. The macros are abstracts, so no rule inside
them was checked.
