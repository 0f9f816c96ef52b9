==========================================
Torgau-TMU run table
==========================================

1 Runs
======

Every run that decided something is listed in the following table, failed ones
too. Slack is at SS for setup and at FF for hold, with 5% OCV and the SDC's
uncertainty, in picoseconds. Hold before a clock tree is with ideal clocks.
Area is the standard-cell area without taps. A dash marks a figure that the
stage does not give. Global-route figures are before repair. From R15 on,
global-route slack is after repair where the stage repaired (R20) and before
it otherwise (R16, R19, R21).

A few runs need a note of their own. The notes follow the table.

===  =====  =======  ============  ======  ======  ========  ======  ========  =======  ==========
Run  Level  Commit   Stage         Record  WNS     TNS       Hold    Overflow  DRC      Area (um2)
===  =====  =======  ============  ======  ======  ========  ======  ========  =======  ==========
R01  slice  298116b  placement     r01     -76.7   -104,227  +1.0    -         -        -
R02  slice  231b505  placement     r01     -0.3    -0.3      +5.4    -         -        3,460
R03  slice  231b505  global route  r03     -       -         -       25,916    -        3,460
R04  both   298116b  synthesis     r04     -       -         -       -         -        -
R05  slice  8bcc8f7  placement     r05     +2.6    0.0       +4.6    -         -        3,461
R06  slice  8bcc8f7  global route  r05     -282.4  -20,840   -       944       -        3,461
R07  top    db07dac  placement     r07     +4.8    0.0       +13.1   -         -        4,161
R08  slice  e87c0e0  clock tree    r08     +0.6    0.0       +7.3    -         -        -
R09  top    e87c0e0  global route  r08     -283.6  -32,040   -       16,350    -        -
R10  slice  93ff6ea  clock tree    r08     -1.3    -1.6      +7.1    -         -        -
R11  slice  e87c0e0  global route  r08     -945.9  -         -13.2   2,404     -        4,137
R12  top    e87c0e0  clock tree    r08     -40.6   -41.3     -110.5  -         -        4,514
R13  slice  ef60504  detail route  r08     -       -         -       2,404     1,299    4,137
R14  top    ef60504  global route  r08     -       -         -       -         -        -
R15  slice  4d31686  global route  r15     -       -         -       3,420     -        4,291
R16  slice  6553019  global route  r15     -674.7  -         -26.3   200       -        4,264
R17  top    4d31686  clock tree    r15     -82.1   -3,348    -90.5   -         -        -
R18  top    b9051b2  clock tree    r15     -18.8   -55       -3.4    -         -        -
R19  top    b9051b2  global route  r15     -879.8  -         -       3,820     -        -
R20  slice  c2c183e  global route  r15     -135.4  -33,713   -6.1    8         -        4,412
R21  top    577ef59  global route  r15     -811.9  -94,547   -67.3   5         -        -
R22  slice  c2c183e  detail route  r15     -124.1  -23,307   -6.4    8         20       4,412
R23  top    577ef59  detail route  r15     -       -         -       5         15,331   -
R24  slice  89be772  ECO           r15     +0.1    0.0       +10.0   -         -        -
R25  top    46b216b  detail route  r25     -442.2  -71,840   -123.5  8         0        4,294
R26  slice  89be772  ECO trials    r25     -       -         -       -         494,353  -
R27  slice  67b1d72  ECO           r25     -       -         -       -         20       -
R28  top    dbead18  ECO           r25     -       -         -       -         428      -
R29  top    cfec905  global route  r29     -418.6  -76,046   -165.8  60        -        4,396
R30  slice  cfec905  detail route  r29     -       -         -       219       14       4,331
R31  slice  68df7a5  global route  r32     +0.0    0         -36.8   0         -        -
R32  slice  a8e2a2f  clock tree    r32     +0.1    0.0       -54.6   -         -        -
R33  slice  356ccb5  clock tree    r32     +0.8    0.0       -19.1   -         -        -
R34  top    356ccb5  clock tree    r32     +2.4    0.0       -6.5    -         -        -
R35  slice  ff5b666  global route  r32     -       -         -       263       -        -
R36  top    ff5b666  global route  r32     -       -         -       71        -        -
R37  slice  e5438a4  detail route  r32     -246.7  -42,353   -250.5  0         0        -
R38  top    b42b97f  global route  r32     -92.1   -         -7.0    0         -        -
R39  top    1d04981  global route  r32     -62.9   -5,341    -90.5   0         -        4,408
R40  slice  6c3c1b2  global route  r32     -       -         -       63        -        -
R41  slice  6c3c1b2  detail route  r32     -57.2   -         -15.5   63        14       4,417
R41  slice  6c3c1b2  sign-off      r32     -161.6  -         -6.2    -         10       4,376
R42  slice  efa6379  global route  r42     -       -         -       100       -        -
R43  slice  5820976  detail route  r42     -86.7   -         -5.2    0         1        4,421
R43  slice  77cccbc  sign-off      r42     -83.9   -9,231    +3.9    -         0        4,375
R44  top    e1fb713  global route  r42     -245.6  -         -       0         -        -
R45  top    f77e7d6  global route  r42     -235.7  -         -       0         -        -
R46  slice  db02cfe  clock tree    r42     +1.7    0.0       -12.9   -         -        -
R47  slice  f7def14  global route  r47     -338.1  -50,112   -32.0   0         -        4,418
R47  slice  f7def14  detail route  r47     -254.3  -21,396   -18.6   0         6        -
R48  slice  f7def14  clock tree    r47     -       -         -       -         -        -
R49  top    f7def14  global route  r47     -70.1   -412      -31.3   0         -        4,375
R50  top    f7def14  global route  r47     -17.6   -142      -30.5   0         -        4,352
R51  top    9c15225  global route  r47     -69.4   -12,122   -61.3   0         -        4,332
R52  slice  6cba737  clock tree    r47     +1.7    0.0       -12.9   -         -        -
R53  slice  6cba737  global route  r47     -272.6  -38,747   -14.8   0         -        -
R54  slice  2479c3e  global route  r47     -118.0  -20,240   +1.8    0         -        -
R54  slice  2479c3e  detail route  r47     -83.6   -         -7.0    0         0        -
R54  slice  fd3a464  sign-off      r47     -101.7  -7,744    +7.2    -         0        4,295
R50  top    f7def14  detail route  r47     -115.4  -13,074   -26.1   0         0        -
R55  slice  0ed8839  global route  r47     -15.0   -689      +6.4    0         -        -
R55  slice  0ed8839  detail route  r55     -25.7   -         -8.4    0         0        -
R55  slice  c840459  sign-off      r55     -96.5   -1,177    +7.0    -         0        4,292
R56  slice  c840459  ECO trials    r55     -4.1    -         -7.0    -         -        -
R57  slice  534f5f9  global route  r55     -6.6    -         +6.3    0         -        -
R58  slice  534f5f9  clock tree    r55     +2.2    0.0       -17.6   -         -        -
R59  top    534f5f9  global route  r55     -67.2   -7,752    +6.9    0         -        -
R57  slice  534f5f9  detail route  r57     -19.4   -         -4.9    0         0        -
R60  slice  16b7ac1  ECO trials    r57     -       -         -       -         -        -
R59  top    534f5f9  detail route  r57     -141.0  -13,442   -12.7   0         0        -
R59  top    534f5f9  sign-off      r57     -124.8  -16,720   -7.7    -         0        4,088
R61  slice  8d5b82f  clock tree    r57     +3.3    0.0       +7.8    -         -        -
R62  slice  8d5b82f  clock tree    r57     +1.1    0.0       +6.7    -         -        -
R64  slice  e6bef5a  global route  r63     -       -         -       157       -        -
R65  slice  eab51aa  global route  r63     -12.2   -68       +7.9    0         -        -
R66  slice  9261549  global route  r63     +0.2    0.0       +6.3    0         -        -
R63  top    82ded33  global route  r63     -4.8    -24       +5.5    0         -        -
R66  slice  9261549  detail route  r63     -42.8   -         -3.0    0         0        -
R66  slice  d1143b6  sign-off      r63     -2.2    -4        +6.7    -         0        4,223
R67  slice  de55a87  ECO round 2   r63     -2.2    -4        +6.7    -         27       -
R68  slice  dbbdd9d  ECO trial     r67     -2.2    -4        +6.7    -         -        -
R69  slice  79333aa  global route  r67     -8.3    -29       +6.7    0         -        -
R69  slice  79333aa  detail route  r67     -48.1   -         -2.9    0         0        -
R69  slice  79333aa  ECO round 1   r67     -2.3    -         +6.3    -         0        -
R69  slice  050979b  final         r67     +2.3    0.0       +6.3    -         0        -
R63  top    dbbdd9d  detail route  r67     -80.8   -         -16.4   0         0        -
R69  slice  e2c3b58  sign-off      r67     +2.3    0.0       +6.3    -         0        4,235
R63  top    e057e18  sign-off      r67     -13.1   -13       -16.4   -         10       4,147
R63  top    e5d2313  sign-off      r70     -13.1   -13       -16.4   -         0        4,147
R70  top    fcc80f2  clock tree    r70     -0.9    -1.0      -4.9    -         -        -
R70  top    fcc80f2  global route  r70     -5.4    -39       -2.6    0         -        -
R71  top    c8744e2  clock tree    r70     -0.9    -1.0      -4.9    -         -        -
R71  top    c8744e2  global route  r70     -3.6    -10       +3.8    0         -        -
R71  top    c8744e2  detail route  r70     -146.7  -         -22.0   0         0        -
R72  slice  2cd320b  clock tree    r72     +3.3    0.0       +7.8    -         -        -
R72  slice  2cd320b  global route  r72     -8.3    -29       +6.7    0         -        -
R72  slice  2cd320b  detail route  r72     -48.1   -         -2.9    0         0        -
R72  slice  2cd320b  ECO round 1   r72     -2.3    -         +6.3    -         0        -
R72  slice  2cd320b  final         r72     +2.3    0.0       +6.3    -         0        -
R72  slice  17bd5ce  sign-off      r72     +2.3    0.0       +6.3    -         0        4,235
R73  top    d6443a3  clock tree    r72     +0.1    0.0       -2.9    -         -        -
R73  top    d6443a3  global route  r72     -17.0   -63       +1.4    0         -        -
R73  top    d6443a3  detail route  r72     -62.3   -         -8.6    0         0        -
R73  top    e302973  ECO round 1   r72     -6.7    -         +3.1    -         0        -
R73  top    e302973  final         r72     -6.8    -7        +3.1    -         0        -
R74  top    8c3d38e  clock tree    r72     -0.4    -0.4      -7.7    -         -        -
R75  slice  3216198  ECO round 1   r72     +1.3    -         +9.9    -         0        -
R76  top    16a7f29  detail route  r76     -62.3   -         -13.8   0         0        -
R76  top    16a7f29  ECO round 1   r76     -2.3    -         +7.2    -         0        -
R76  top    b9c1b56  final         r76     -0.0    -0.0      +7.2    -         0        -
R77  slice  16a7f29  clock tree    r76     +3.3    0.0       +7.8    -         -        -
R77  slice  16a7f29  global route  r76     -24.7   -287      -2.3    0         -        -
R77  slice  b9c1b56  detail route  r76     -39.1   -         -7.7    0         0        -
R77  slice  b9c1b56  ECO round 1   r76     -12.3   -         +8.0    -         0        -
R77  slice  b9c1b56  final         r76     -6.5    -57       +8.0    -         0        -
R77  slice  b9c1b56  sign-off      r76     -6.6    -57       -       -         -        -
R78  top    ba3ed65  final         r76     +2.7    0.0       +7.2    -         0        -
R78  top    1372cba  sign-off      r76     +1.9    0.0       +6.3    -         0        4,287
R79  slice  6925561  ECO round 1   r76     +1.0    -         +8.6    -         0        -
R79  slice  6925561  final         r76     +1.0    0.0       +8.6    -         0        -
R79  slice  1372cba  sign-off      r76     +1.0    0.0       +8.6    -         0        4,241
R82  slice  7a7b558  clock tree    r82     +3.3    0.0       +7.8    -         -        -
R82  slice  7a7b558  global route  r82     -8.3    -29       +6.7    0         -        -
R82  slice  7a7b558  detail route  r82     -48.1   -         -2.9    0         0        -
R82  slice  7a7b558  final         r82     +1.0    0.0       +8.6    -         0        -
R82  slice  26bea51  sign-off      r82     +1.0    0.0       +8.6    -         0        4,241
R82  top    7a7b558  clock tree    r82     +1.2    0.0       -5.3    -         -        -
R82  top    2e92e79  global route  r82     -15.1   -116      -3.5    0         -        -
===  =====  =======  ============  ======  ======  ========  ======  ========  =======  ==========

The notes on single runs are listed below.

- R01 ran on the slice RTL as first written, which was revised before commit
  298116b.
- R08 and R09 ran on the R05 netlist with the stages of commit e87c0e0.
- R11's hold is the figure after the tree.
- R13's DRC count is the router's at its eighth iteration. R14 had not ended
  its global route when it was recorded.
- R22's slack is from OpenRCX extraction. R23 was stopped in its second pass.
- R24's figures are those of its repair on the extracted wires, before its
  route, which was stopped.
- R25's global route is the trial without repair (``GRT_REPAIR=0``), because
  the stage's own repair made no progress in 50 minutes. Its slack is
  sign-off's.
- R26 stands for five trials of the ECO's reroute, each stopped in or after
  the router's first pass. Its count is that of the trial that ran OpenRCX in
  the same session.
- R27's count is the router's at its 53rd iteration and R28's at 60% of its
  third pass, where both runs were stopped.
- R29 and R30 are trials with ``GRT_ALLOW_CONGESTION=1``, because their first
  global route overflowed above the stage's limit. R29's slack is after its
  repair on placement estimates and a second global route, and R30's overflow
  is after that repair. R30's stage report gives no slack after detailed
  route. R29 ran on the slice views of R22, and R30 in a build folder of its
  own.
- R31's figures are those of its repair on global-route estimates (setup from
  -134.8 ps to +0.0 ps). Its stage then failed the placement check (DPL-0033),
  because the repair had upsized a departing-stage register that stands fixed
  in its box, and it wrote no database.
- R32 to R34 were stopped after their tree stage, whose taps missed their
  targets, and their slack is the tree stage's.
- R35 and R36 failed their global-route stage on overflow, before its repair.
- R37's slack is from OpenRCX extraction of its routed database, read by its
  ECO stage, which was stopped in its repair.
- R38 is a trial of the top's global-route stage on the tree of R29 with no M6
  reserve, run in a build folder of its own with two threads. Commit 1d04981
  makes that the setting.
- R39 is the top on the slice views of R22, and its figures are the
  global-route stage's report after repair. Its build folder was lost after
  its detailed route.
- R40 failed its global route on overflow, and R41 is the same database taken
  on with ``GRT_ALLOW_CONGESTION=1``. R41's slack is from OpenRCX extraction of
  its routed database, read by its ECO stage before repair. Its second row is
  the whole sign-off run on its final database after the ECO.
- R42 and R43 are the rebuilt slice's tree database with the SRAM keep-out
  redrawn by a trial script, 0.3 um and 8 um wide. Commit 5820976 makes 8 um
  the setting. R42 failed its global route on overflow. R43's slack is from
  OpenRCX extraction of its routed database, read by its ECO stage before
  repair. Its second row is the whole sign-off run on its final database
  after the ECO (commit 4e7c689), recorded at commit 77cccbc.
- R44 and R45 are the top on slice views written from the rebuilt slice's
  tree database. R44 was stopped in its global-route repair, and its slack is
  before that repair. R45's tree is that of commit f77e7d6, and its global
  route failed in the repair on a fault of the router (GRT-0229). Its slack
  is before the repair.
- R46 is the rebuilt slice's placement taken through the tree stage of commit
  db02cfe in a build folder of its own, with two threads.
- R47 is the slice built from synthesis at commit f7def14 on 8 threads. Its
  detail-route row gives OpenRCX slack read by its ECO stage, which then
  stopped (RSZ-3006).
- R48 stands for the tree-stage trials on R47's placement with the clock
  gates held off the tree, none of which was committed.
- R49 is R45's tree database taken through trial global-route stages in build
  folders of their own, with three threads. Its row is the trial that ran
  through (R49c), whose changes commit 9c15225 makes the setting.
- R50 and R51 are the top on the slice views of R43, each in a build folder of
  its own. R50 ran the flow of commit f7def14 with R49c's global route as a
  trial edit, and R51 the flow of commit 9c15225, which also moves the
  multicast valid pins.
- R52 is R47's placement taken through the tree stage of commit 6cba737 in a
  build folder of its own, with two threads. R53 is R47's placement taken on
  through the stages of that commit in the slice's own build folder, and its
  detailed route was stopped.
- R54 is R53's tree database taken on through the stages of commit 2479c3e
  in the slice's own build folder. Its detail-route row gives OpenRCX slack
  read by its ECO stage before repair.
- R54's sign-off row is the whole run on its final database after the ECO,
  recorded at commit fd3a464. R50's detail-route row is its final stage's
  report on the routed database; its ECO was stopped after it had read the
  same figures, and its final database was made from the routed one. R50's
  sign-off run is noted below.
- R55 is R53's tree database taken through the global route of commit
  0ed8839 in a build folder of its own, with two threads. It was then routed
  in the slice's own build folder on 6 threads, and its detail-route row
  gives OpenRCX slack read by its ECO stage before repair. Its sign-off row is
  the whole run on its final database after the ECO of commit c840459,
  recorded at that commit.
- R56 stands for four repair sessions on R54's routed database and SPEF, each
  ended by reading the SPEF again. Its row is the session that commit c840459
  makes the setting (sizing and pin swaps on the extracted wires), and its
  slack is after the SPEF was read again.
- R57 is R58's third tree trial taken on through the stages of commit 534f5f9
  in a build folder of its own, on 6 threads. Its row is the global-route
  stage's second session. Its first detailed route was stopped by the end of
  a session, and it was routed again on 5 threads.
- R58 stands for three tree-stage trials of the row-end rule on R53's
  placement, in a build folder of its own with one thread. The second stopped
  on DPL-0033. Its row is the third, which commit 534f5f9 makes the setting.
- R59 is the top on the slice views of R54, built from synthesis at commit
  534f5f9 in a build folder of its own on 8 threads. Its row is the
  global-route stage's second session.
- R50's sign-off run, not recorded, ended with the previous session before
  its drc and levels checks. It read setup at SS -115.4 ps, hold at FF
  -26.1 ps, port-register skew at SS 108.4 ps (256 of 1,605 port registers
  over), 1,381 pins over the slew limit and 26 over their capacitance limit,
  and it passed IR, routing and LVS.
- R57's detail-route row gives OpenRCX slack read by its ECO stage before
  repair. Its ECO was first run with the guides of commit 16b7ac1 and stopped
  at 94 violations after ten passes, then with those of commit 04a0def, which
  was still routing at the landing that recorded it.
- R59 is the top on the slice views and GDS of R54, in a build folder of its
  own. Its detailed route was stopped by the end of a session and run again.
  Its detail-route row is the final stage's report on the routed database,
  without an ECO. Its sign-off row is the whole run on that database,
  recorded at commit 534f5f9: WNS is the output setup, TNS that of setup in
  the func mode, and hold that at FF, with -43.7 ps in the shift mode.
- R60 stands for two repair sessions on R55's routed database that stop at
  the incremental global route, with and without the global-route stage's
  layer settings, and an ECO with the guides of commit 16b7ac1 on that
  database, stopped in its second pass for memory.
- R61 and R62 are R57's placement taken through the tree stage with ICGx4
  gates, R62 with a sink cluster size of 40 as well, in build folders of
  their own on 2 threads. R61 ran first as a trial edit and again at commit
  8d5b82f, with the same figures.
- R64 to R66 are R61's tree database taken through the global route with
  a setup margin of 15 ps and hold margins of 25, 15 and 10 ps, each in a
  build folder of its own. R64 failed its second global-route session on
  overflow, and R65 was stopped after its global route.
- R63 is the top built from synthesis at commit 82ded33 on the slice views
  and GDS of R54, in a build folder of its own.
- R67 is R66's databases restamped at commit de55a87 for the ECO's second
  round. Its slack is that of the round's input, and its count is the
  router's at its 46th pass, where the run stood at the landing.
- R68 is the ECO's second round on R67's input with a route of the changed
  nets alone, run from a copy of R67's build folder with that change to the
  ECO script, which was not committed. The router stopped in its first pass
  (DRT-1231). Its slack is that of the round's input.
- R69 is R66's tree database taken through the global route with a slew
  margin, in a build folder of its own. Its detail-route row gives OpenRCX
  slack read by its ECO stage before repair, and its ECO row the extraction
  after round 1. Round 2, the final stage, the views and sign-off ran at
  commit 050979b, which leaves round 1's steps at the slice unchanged. Two
  earlier starts of round 2, at commits 79333aa and b42b278, were stopped
  or discarded (record r67, section 2).
- R63's detail-route row gives OpenRCX slack read by its ECO stage before
  repair. The route ran again from R63's global route at commit dbbdd9d,
  whose route inputs equal those of commit 82ded33, and its ECO at commit
  e057e18.
- R70 is the top built from synthesis at commit fcc80f2 on R69's slice, in a
  build folder of its own, and was stopped after its global route. R71 is
  R70's placement taken on from the tree stage at commit c8744e2.
- R71's detail-route row gives OpenRCX slack read by its ECO stage before
  repair. Its build folder was lost before the ECO's result was read.
- R72 is the slice built again from a clean checkout on 10 threads, and R73
  and R74 are tops on R72's slice, each in a build folder of its own. R74 was
  stopped after its tree stage. R73's detail-route row gives OpenRCX slack
  read by its ECO stage before repair, at commit e302973, whose flow files
  differ from commit d6443a3 only in the ECO. R75 is a round 1 of the slice's ECO on R72's
  route that routes only the changed nets, run outside the flow's build
  folder with the ECO script of commit b5dc120.
- R76 is R73's routed database taken into the ECO on R72's slice, in a
  build folder of its own. Its detail-route row gives OpenRCX slack read by
  its ECO stage before repair, with the SPEF read before the SDC. Its round 1
  ran at commit 16a7f29 and its round 2 and final stage at commit b9c1b56.
  R78 is R76's round 1 with round 2 and the final stage run again at commit
  ba3ed65, in the same folder.
- R77 is R72's placement taken on from the tree stage at commit 16a7f29, in
  a build folder of its own, with its route, ECO and sign-off at commit
  b9c1b56 after a stop. Its sign-off was stopped after the slack check, so
  its row gives no hold or area. R79 is R72's routed slice taken into the
  ECO at commit 6925561, in a build folder of its own.
- R82 is ``make`` on 6 threads from an empty build folder. Its slice ran at
  commit 7a7b558 (the stage scripts of the slice equal those of commit
  2e92e79), its detail-route row gives OpenRCX slack read by its ECO stage
  before repair, and its sign-off ran at commit 26bea51 without
  ``--record``. Its top's global route at commit 7a7b558 stopped on a fault
  of OpenROAD's legalizer and ran again at commit 2e92e79.
- R66's detail-route row gives OpenRCX slack read by its ECO stage before
  repair. Its route ran at commit 9261549 and its ECO, final and sign-off at
  commit d1143b6, whose flow files differ only in the ECO.

2 Sign-off runs
===============

``signoff run signoff/tmu_slice.toml`` ran whole on R22 at commit 89be772,
with ``--record`` (``runs/signoff.csv``). Its verdict is SIGNOFF FAIL, with 21
checks passed and slack, routing, lvs, clocks, electrical and structure
failed. The slice's ``test_mode`` has since been listed as an unread input
with its reason (commit e3cc31c), and ``--only structure`` then passes.

``signoff run signoff/tmu_top.toml`` ran whole on R25 at commit c0444bb, with
``--record``, in 33 minutes on 12 threads. Its verdict is SIGNOFF FAIL. Lock,
size, design, bench, coverage, mutants and goals pass, and so do placement,
macros, grid, routing, antenna, lvs, equiv, rtl, gatesim, power, corners,
parasitics, sdc, constrained and exceptions, which failed only on pending rows
left from the earlier run without a final database. The run's own misses are
slack, electrical, clocks (port-register skew), ir, drc (the slice's M4
markers), levels (the slice's verdict), structure (57 inputs that the
specification leaves unread) and crossings (the register port's crossings,
not yet listed). The last two were listed with their reasons afterwards, and
the pending rows now hold only the run's real misses, each with its figure.

``signoff run signoff/tmu_slice.toml`` ran whole on R41 at commit 6c3c1b2,
without ``--record``, because R41's global route was taken on with
``GRT_ALLOW_CONGESTION=1``. Its verdict is SIGNOFF FAIL, with 22 checks
passed, ir and record failed, and routing, lvs, slack, clocks and electrical
open on their pending rows. Setup at SS read -161.6 ps and hold at FF -6.2 ps,
the VSS drop 1.36% against 1%, and clock pin slew at TT 88.0 ps, with 5 pins
over 60 ps (R22: 46). The project's RC table check passes on R41's final
database, with every layer from M2 to M5 within 5% of OpenRCX.

``signoff run signoff/tmu_slice.toml`` ran whole on R43 at commit 77cccbc,
with ``--record``, in about 16 minutes on 12 threads. Its verdict is SIGNOFF
FAIL, with 22 checks passed. Routing, lvs and record failed only because
their pending rows no longer failed, and those rows were removed. Slack
(setup at SS -83.9 ps, hold passes), clocks (107.6 ps of clock slew at TT and
57.2 ps of port-register skew, both at ``u_io.term_in_taken_reg``),
electrical (6 pins over the slew limit, worst 0.352 ns) and ir (VSS 1.39%)
stay open on their rows. DRC passes::

    SIGNOFF FAIL tmu_slice (not signed off): 22 passed; failed: routing, lvs, record; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/tmu_slice.toml`` ran whole on R55 at commit c840459,
with ``--record``, in about 22 minutes on 6 threads. Its verdict is SIGNOFF
OPEN, with 25 checks passed, clocks, routing, lvs and drc among them. Slack
(setup at SS -96.5 ps, hold passes), electrical (8 pins over the slew limit,
worst 0.4027 ns) and ir (VSS 1.44%) stay open on their rows::

    SIGNOFF OPEN tmu_slice (not signed off): 25 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/tmu_top.toml`` ran whole on R59 at commit 534f5f9,
with ``--record``, in about 65 minutes on 8 threads, of which drc took most.
Its verdict is SIGNOFF FAIL with 23 checks passed, routing, lvs, crossings
and bench among them. IR and drc fail only on the pending rows that commit
still held, and every item that they judge passes. Slack (setup at SS
-94.9 ps, output setup -124.8 ps, hold at FF -7.7 ps and -43.7 ps in the
shift mode), clocks (port-register skew 66.9 ps), electrical (2,283 slew pins
and 36 capacitance pins) and levels (no slice run judged R54's GDS) stay
open::

    SIGNOFF FAIL tmu_top (not signed off): 23 passed; failed: ir, drc; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/tmu_slice.toml`` ran whole on R66 at commit d1143b6,
with ``--record``, in 31 minutes on 7 threads. Its verdict is SIGNOFF FAIL
with 25 checks passed, clocks, routing, lvs, drc and crossings among them.
IR fails only on the pending row that the commit still held, whose drop now
passes. Slack (setup at SS -2.2 ps on 3 endpoints, hold passes) and
electrical (6 slew pins, worst 0.386 ns) stay open::

    SIGNOFF FAIL tmu_slice (not signed off): 25 passed; failed: ir; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/tmu_slice.toml`` ran whole on R69 at commit e2c3b58,
with ``--record``, in 33 minutes on 5 threads. Its verdict is SIGNOFF PASS,
with 28 checks passed. Setup at SS reads +2.3 ps and hold at FF +6.3 ps, and
no pin is over a slew or capacitance limit. An earlier run on the same
databases at commit 050979b, stopped before its end, had passed every check
that it reached except for the two pending rows that the commit still
held, which were then removed::

    SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/tmu_top.toml`` ran whole on R63 at commit e057e18,
with ``--record``, in about 70 minutes on 10 threads, with R69's slice
views, GDS and passing sign-off run. Its verdict is SIGNOFF FAIL with 21
checks passed. Routing, lvs and parasitics fail on 4 nets that the ECO's
pin swaps opened, with 2 shorts on M1, which commit 1c077d4 corrects. The
IR drop fails at VDD 2.43% and VSS 2.68% against 2%, in the first top run
that counts each slice with its own run's power (351.0 mW in all, against
23.3 mW in R59). Levels fails only on its pending row, since every item it
judges passes. Slack (setup at SS -13.1 ps on one endpoint, hold at FF
-16.4 ps on 17), clocks (port-register skew 78.4 ps) and electrical (273
slew pins, worst 0.423 ns) stay open. Its DRC count is the routing check's
10 rule violations on M1 (6 shorts and 4 of minimum area), all on those
nets, and the drc check passes::

    SIGNOFF FAIL tmu_top (not signed off): 21 passed; failed: routing, ir, lvs, parasitics, levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/tmu_top.toml`` ran whole again on R63 at commit
e5d2313, with ``--record``, in 81 minutes on 8 threads, on the database
whose ECO commit 1c077d4 had run again without pin swaps. Its verdict is
SIGNOFF OPEN with 25 checks passed, routing, lvs, parasitics, drc and levels
among them. Slack, clocks and electrical read as at commit e057e18, and the
IR drop (VDD 2.43%, VSS 2.68%) stays open on its row. The recorded figures
equal those of commit e057e18::

    SIGNOFF OPEN tmu_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/tmu_slice.toml`` ran whole on R72, the slice built
again from a clean checkout, at commit 17bd5ce, with ``--record``, in 24
minutes on 3 threads. Its verdict and its 16 recorded figures equal R69's,
so ``runs/signoff.csv`` did not change::

    SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/tmu_top.toml -j 8 --record`` on R73, started at commit
478dc04, was stopped with its session after 16 groups; the groups that it
had not reached ran at commit dca55d7 with ``--only`` (record r76, section
1). Together they leave three items: hold -5.5 ps at FF on five ``pw_data``
inputs, five slew pins and one port register 51.5 ps after the mean. The IR
drop passed (VDD 1.25%, VSS 1.19%), so its pending row was removed.

``signoff run signoff/tmu_top.toml -j 8 --record`` ran whole on R78, the
top on R72's slice, at commit 1372cba in 38 minutes. Its verdict is SIGNOFF
OPEN with 28 checks passed and electrical open on one slew pin
(``place10761/Y``, 0.324 ns against 0.32 ns at SS). Setup is +1.9 ps at SS,
hold +6.3 ps at FF, the port-register skew 39.5 ps and the IR drop 1.25% and
1.19%::

    SIGNOFF OPEN tmu_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/tmu_slice.toml -j 4 --record`` ran whole on R79 at
commit 1372cba in 23 minutes and gave SIGNOFF PASS with 28 checks passed
(setup +1.0 ps, hold +8.6 ps). Its figures were not copied into
``runs/signoff.csv``, which keeps those of R72, the slice under R78.

3 RTL freeze
============

RTL is frozen at commit b9051b2, the multicast gate groups that R17 called
for. At 52% starting utilization the slice floorplan gives an outline of
103.68 x 159.84 um (R16), and the top floorplan a block of 497.34 x 331.56 um
(R18). A later RTL change names the report, review or failing test behind it.
