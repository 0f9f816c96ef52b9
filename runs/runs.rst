==========================================
Torgau-TMU run table
==========================================

1 Runs
======

Every run that decided something is listed in the following table, failed ones
too. Slack is at SS for setup and at FF for hold, with 5% OCV and the SDC's
uncertainty, in picoseconds. Hold before a clock tree is with ideal clocks.
Area is the standard-cell area without taps. A dash marks a figure that the
stage does not give. R01 ran on the slice RTL as first written, which was
revised before commit 298116b. R08 and R09 ran on the R05 netlist with the
stages of commit e87c0e0. Global-route figures are before repair, and R11's
hold is the figure after the tree. R13's DRC count is the router's at its
eighth iteration and R14 had not ended its global route when recorded.

===  =====  =======  ============  ======  ======  ========  ======  ========  =====  ==========
Run  Level  Commit   Stage         Record  WNS     TNS       Hold    Overflow  DRC    Area (um2)
===  =====  =======  ============  ======  ======  ========  ======  ========  =====  ==========
R01  slice  298116b  placement     r01     -76.7   -104,227  +1.0    -         -      -
R02  slice  231b505  placement     r01     -0.3    -0.3      +5.4    -         -      3,460
R03  slice  231b505  global route  r03     -       -         -       25,916    -      3,460
R04  both   298116b  synthesis     r04     -       -         -       -         -      -
R05  slice  8bcc8f7  placement     r05     +2.6    0.0       +4.6    -         -      3,461
R06  slice  8bcc8f7  global route  r05     -282.4  -20,840   -       944       -      3,461
R07  top    db07dac  placement     r07     +4.8    0.0       +13.1   -         -      4,161
R08  slice  e87c0e0  clock tree    r08     +0.6    0.0       +7.3    -         -      -
R09  top    e87c0e0  global route  r08     -283.6  -32,040   -       16,350    -      -
R10  slice  93ff6ea  clock tree    r08     -1.3    -1.6      +7.1    -         -      -
R11  slice  e87c0e0  global route  r08     -945.9  -         -13.2   2,404     -      4,137
R12  top    e87c0e0  clock tree    r08     -40.6   -41.3     -110.5  -         -      4,514
R13  slice  ef60504  detail route  r08     -       -         -       2,404     1,299  4,137
R14  top    ef60504  global route  r08     -       -         -       -         -      -
===  =====  =======  ============  ======  ======  ========  ======  ========  =====  ==========
