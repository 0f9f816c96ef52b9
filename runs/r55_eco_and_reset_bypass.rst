==========================================================
R55 to R59: ECO on extracted wires, row ends, reset bypass
==========================================================

1 Slice R55, routed from the two-session global route
=====================================================

R55 is R53's tree database taken through the global route of commit 0ed8839
(R55's first row), then through the route of the same flow and the ECO of
commit c840459 in the slice's own build folder, on 6 threads. Its detailed
route ended without violation in 3,087 s. OpenRCX read the routed database
much better than R54's:

=======================  ============  ============
Figure                   R54           R55
=======================  ============  ============
Global route, setup      -118.0 ps     -15.0 ps
Global route, hold FF    +1.8 ps       +6.4 ps
Route, violations        0             0
OpenRCX, setup           -83.6 ps      -25.7 ps
OpenRCX, hold FF         -7.0 ps       -8.4 ps
Final, setup             -101.7 ps     -96.5 ps
Final, setup TNS         -7,744 ps     -1,177 ps
Final, hold FF           +7.2 ps       +7.0 ps
=======================  ============  ============

The ECO then took R55 from -25.7 ps to -96.5 ps, on the same path as R54
(section 3). Its sign-off run, recorded at commit c840459, gives::

    SIGNOFF OPEN tmu_slice (not signed off): 25 passed; open: ir, slack, electrical

Routing, LVS, DRC and clocks pass. Slack is open at -96.5 ps (78 of 11,768
endpoints), electrical at 8 pins over the 0.32 ns slew limit (worst
``u_arrival_buffer.g_word[0].g_copy[0].high_q[21]_reg/SI``, 0.4027 ns), and IR
at a VSS drop of 1.44% (10.1 mV at ``clkbuf_2_2_0_clk_regs``, the buffer of
section 4).

2 ECO repair on extracted wires (R56)
=====================================

R54's ECO stage had claimed setup +0.7 ps and ended at -101.7 ps. Its log
shows why the claim was empty::

    eco: before repair, setup WNS -83.6 ps, hold WNS -7.0 ps
    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The session reads OpenRCX's SPEF and sets no estimate, so a net that the
resizer builds or rebuilds has no wire. R56 stands for four repair sessions on
R54's routed database and SPEF, each ended by reading the SPEF again, so that
every net that still exists gets its extracted wires back.

========================================  ===========  ===========  =============
Session                                   Start        Claimed      SPEF read again
========================================  ===========  ===========  =============
placement estimates for rebuilt nets      -83.6 ps     +0.5 ps      -62.5 ps
global-route estimates from the guides    -83.6 ps     stopped      -
SPEF only, sizing and pin swaps           -83.6 ps     +0.1 ps      -4.1 ps
========================================  ===========  ===========  =============

Placement estimates alone read +14.2 ps on that database, 98 ps more
optimistic than OpenRCX, and the guides read back from the database gave
-117.4 ps and stopped the repair (RSZ-0074, a net with routes to 61 of its
65 pins). Commit c840459 therefore repairs setup at the ECO by sizing and pin
swaps only, keeps 20 ps of setup slack for the hold buffers, and keeps the
wires of a cell whose only change is its threshold voltage, since the three
ASAP7 libraries share every outline and pin.

3 What the ECO still loses
==========================

The repair itself is now honest (R55 claimed +1.2 ps), but the final database
loses 71 ps on one path, the same in R54 and R55:
``g_lane[0].u_lane.head_index_q[0]`` to
``u_dep_buffer.u_stage.word_q[85]``, through ``_29886_`` (AOI22xp5). Before
the ECO that path had +18.2 ps (R54). The ECO resizes the hold cell
``hold7422`` on ``_29886_``'s output net from HB4xp67 to BUFx4 and moves it by
one row, so the net is routed again from a new global route, which detours in
the departing stage's box:

========================  ===========  ===========
Net ``_13075_``           Route        Final
========================  ===========  ===========
load, R54                 4.6 fF       16.8 fF
``_29886_`` delay, R54    57.3 ps      183.3 ps
load, R55                 -            16.2 fF
``_29886_`` delay, R55    -            177.0 ps
========================  ===========  ===========

R55's routed database was not read on this net.

Not yet fixed. The next ECO should keep a touched net's old guides where its
pins stay in their gcells, and keep hold cells out of the design repair's
sizing.

4 Clock buffers at row ends (R58)
=================================

The rule of commit 6cba737 moved one clock buffer in R53 and left
``clkbuf_2_2_0_clk_regs`` 0.108 um from the west end of its row, where R54
and R55 read the worst VSS drop. R58 stands for three tree-stage trials on
R53's placement in a build folder of their own, on one thread:

=====  ======================================  =======  ===================================
Trial  Rule                                    Moved    Result
=====  ======================================  =======  ===================================
a      as committed (6cba737), site-snapped    1        buffer still at 0.108 um
b      after a first legalization, locked      278      DPL-0033, locked buffers overlap
c      b, lined up from the row end inwards    278      8 of 891 left, buffer at 2.052 um
=====  ======================================  =======  ===================================

The tree builder leaves buffers off the rows, and the legalizer put this one
at its row end after the rule had run. Trial c is commit 534f5f9. Its tree
reads setup +2.2 ps and hold at FF -17.6 ps before the later stages' repair
(R53: +1.7 ps and -12.9 ps). R57, the slice taken on from trial c's tree,
read -6.6 ps and hold at FF +6.3 ps after its global route in two sessions,
with no overflow (R55: -15.0 ps and +6.4 ps). Its detailed route was running
at this landing.

5 Top: the core reset's bypass (R50, R59)
=========================================

R50's sign-off run, not recorded, read 1,381 pins over the slew limit at SS,
worst ``_24075_/A1`` at 3.61 ns. Every one of the worst pins is a load of net
``_11982_``, the output of a NAND2xp5 at (239, 91) um that combines
``test_mode`` with ``rst_n``: the core reset's test-mode bypass. It drives 64
loads over 53.6 fF of wire. The flow's SDC held ``test_mode`` at 0 by case
analysis, so the net was a constant and no repair buffered it, while
sign-off reads its slew in every mode.

Commit 5b07f19 leaves ``test_mode`` free in the flow mode, with its setup left
to shift mode as for ``scan_en``. On R59's placement database that exposed the
bypass paths to the handshake outputs (-896.6 ps to ``done``). The outputs see
``rst_n`` at the functional clock only through the bypass, because the reset
synchronizer also synchronizes assertion, so the flow mode now leaves reset
paths to outputs to shift mode. Paths into registers keep their 909 ps bound,
which makes repair buffer the bypass.

R59 is the top on R54's slice views, built from synthesis at commit 534f5f9
in a build folder of its own on 8 threads. At its placement the bypass net
drives two loads, one of them a BUFx5 with 38 loads. Its global route ran
through its repair:

==============================================  ===========
R59 stage                                       Setup at SS
==============================================  ===========
placement                                       +5.9 ps
tree                                            +1.6 ps
global route, before repair                     -140.9 ps
after repair, end of the incremental route      -34.2 ps
routed again in a session of its own            -67.2 ps
==============================================  ===========

Hold at FF reads +6.9 ps after the global route. Unlike the slice (R55), the
top reads worse in the session of its own than at the end of the
incremental route. Its detailed route was still iterating on 8 violations
after about three hours at this landing.

6 Not run
=========

The project's own checks did not run on R55. R57 and R59 had not finished at
this landing, and R50's sign-off run ended with the previous session, before
its drc and levels checks.
