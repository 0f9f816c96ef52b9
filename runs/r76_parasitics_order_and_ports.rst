======================================================================
R73's sign-off and R76 to R79: parasitics before the SDC, port repairs
======================================================================

1 R73's sign-off
================

``signoff run signoff/tmu_top.toml -j 8 --record``, started on R73 at commit
478dc04, was stopped with its session after 16 of its groups had reported,
so it wrote no report and no figures. Its lines up to the stop, with the
open rows' reasons left out::

    PASS  placement, size, structure, design, grid, equiv, crossings,
          parasitics, corners, lvs, macros, bench, coverage
    OPEN  electrical   16 of 19 items passed
          fail slew/func/SS: 5 pins over; worst place10741/Y 0.3542 ns (at most 0.32)
    OPEN  slack        51 of 54 items passed
          fail hold/func/FF: -0.005462 ns (at least 0), pw_data[37] to
          u_pw_path.in_data[37]_reg/D; 5 of 13000 endpoints miss

The checks that it had not reached ran at commit dca55d7 with
``--only clocks,sdc,constrained,exceptions,routing,antenna,power,ir,drc,levels,goals,gatesim,rtl,frozen``
on 6 threads, in 45 minutes::

    PASS  routing, power, exceptions, constrained, sdc, rtl, gatesim, drc, levels
    OPEN  clocks       22 of 24 items passed
          fail port_skew/func/SS/clk: 0.051492 ns (at most 0.04545),
          u_mc_pipe.valid_2_reg/CLK at 0.6592, mean 0.6077; 1 of 1605 port registers over
    FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row tmu_top:ir: remove the row
    ERROR goals        (bench_migrate_cycles and die_area_um2 come from checks left out)

The IR step read 1.25% of drop on VDD and 1.19% on VSS against 2%, on the
slice abstract with its supply pins in sections, so the row was removed
(commit b9c1b56). The goals need figures of the bench and placement checks,
which this partial run left out. R73's top thus misses sign-off on three
items only: the hold of five ``pw_data`` inputs (-5.5 ps at FF), five slew
pins and one late port register.

2 Parasitics before the SDC
===========================

The SDC's port budgets count from the register nearest the mean clock
arrival, which ``at_mean_arrival`` chooses as the SDC is read. Every stage of
the flow read the SDC before its parasitics, so the choice was made on clock
nets without wires. On R73's final database (its own SPEF), the worst input
hold read as follows.

=====================================================  ==============  =====================================
Session                                                Hold at FF      Reference register
=====================================================  ==============  =====================================
FF alone, SDC before the SPEF                          -16.2 ps        another register, 303.2 ps
FF alone, SPEF before the SDC                          -5.46 ps        ``u_dep_merge.buffer[0][267]``
sign-off (FF alone)                                    -5.462 ps       ``u_dep_merge.buffer[0][267]``
SS and FF, SPEF before the SDC                         -4.25 ps        ``u_arr_path.send_word[94]``
=====================================================  ==============  =====================================

With the SPEF read first, a one-corner session gives sign-off's figure to
the picosecond, and two corners differ by 1.2 ps. On this database the
order, not the number of corners, made most of the difference. The earlier
comparison at R73's global route (``pw_data[31]`` +2.0 ps with both corners,
-8.7 ps at FF alone) was not repeated in the new order. From
commit 16a7f29 the ECO, final and (from a6f4a35) views stages read their
parasitics first. The views do not change: the FF view written in the new
order from R72's final database equals the old one byte for byte.

3 ECO with port repairs (R76, R78)
==================================

R76 took R73's routed database (commit d6443a3) into the ECO, in a build
folder of its own, on R72's slice, 8 threads.

Round 1 ran at commit 16a7f29: parasitics before the SDC, and delay cells
on the branches of input ports whose hold the resizer leaves below its
margin. It read setup -62.3 ps and hold -13.8 ps at FF before repair
(R73's round 1, SDC first: -62.3 ps and -8.6 ps), moved 82 slew drivers to
SLVT, and after the hold repair placed 19 HB1xp67 cells on port branches in
two passes (14, then 5). The router took the 1,026 changed nets among the
wires that stayed and ended without violation in 4,106 s.

Round 2 ran at commit b9c1b56, in which it repairs and routes the changed
nets at the top, and first moves the clock leaves of late port registers to
a faster threshold voltage. ``port_clock.tcl`` found, in func and capture
mode at SS, the worst port register 51.5 ps after the mean and listed
``clkbuf_leaf_124_clk_regs`` alone, which became LVT. Before repair the
round read setup -2.3 ps and hold +7.2 ps at FF; it moved 2 slew drivers to
SLVT, repaired design rules on 37 nets (2 buffers, 5 cells resized) and
swapped 5 cells for setup, and routed 14 nets without violation in 3,809 s.

R76's final stage read setup -0.0 ps and hold +7.2 ps at FF with both
corners loaded, and one slew pin. Timed as sign-off times it, one corner a
session with the SPEF first, the same database read:

==========================  ====================================================================
SS alone                    setup -1.09 ps (TNS -2.49 ps), ``dep_ready`` to ``u_dep_merge.out_word[0][228]``
FF alone                    hold +5.90 ps
slew at SS                  ``place10763/Y`` 326.6 ps against 320 ps
==========================  ====================================================================

Round 2's design-rule repair had resized ``place10763`` from BUFx2 SLVT
(330.5 ps) to BUFx3 RVT (326.6 ps). Commit ba3ed65 repairs setup to a margin
of 3 ps at the top, for the two-corner session's reference register, and
moves drivers still over the slew limit after the repair to SLVT. R78 is
R76's round 1 with round 2 run again at that commit.

R78's round 2 ran at commit ba3ed65 on R76's round 1, in R76's build folder
on 8 threads. ``port_clock.tcl`` listed the same leaf, and the round read
the same figures before repair (setup -2.3 ps, hold +7.2 ps). After the
design-rule repair the second SLVT pass moved 2 drivers and left no slew
pin; the round routed its 14 changed nets without violation in 3,676 s::

    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

=====================================  ===========  ====================
Final database, R78                    final stage  one corner a session
=====================================  ===========  ====================
setup WNS at SS                        +2.7 ps      +1.93 ps
hold WNS at FF                         +7.2 ps      +6.33 ps
pins over the slew limit at SS         1            1
worst port register from the mean, SS  -            39.5 ps
=====================================  ===========  ====================

The new route of round 2's changed nets took ``place10761/Y``, a BUFx2 SLVT
that drives four slice inputs over about 220 um beside the nets of
``place10759`` and ``place10763``, from within the limit to 324.0 ps. Being
SLVT already, it needs a larger cell and a new route of its two nets.

The project's own checks pass on R78 with R72's slice. The cell check first
failed on the 19 port-branch delay cells as cells of no known kind; they
count as hold cells from commit 6bb4e47::

    CELLS PASS  0 failed     (top 30,820 routed cells, 1.3% SLVT; 270,628 in all)
    SCAN PASS  0 failed      (37 chains, 5,863 scan flops, 1,564 shift cycles)
    XPROP PASS  0 failed     (netlists of both levels, 2,400 cycles)

The stage margins, RC table and layout figures, run on R78 with sign-off's
parasitics, pass as well: R73's placement -0.6 ps, tree -1.8 ps and global route
-18.9 ps of optimism against sign-off's +1.9 ps (limit 20 ps); every layer
from M2 to M7 within 3.6% of the table; the channels 11.95 and 11.88 um; and
the port registers at SS spread 70.9 ps (576.0 to 646.9 ps; R63 110.8 ps),
a diagnostic without a limit. Flat timing on R78 with R72's slice passes
every boundary item (setup +31.1 ps at SS, hold +3.8 ps at FF) and fails 13
of 54 items: the skew between the levels (84.5 to 91.7 ps against 30 ps), a
``dep_ready`` path at SS against the flat SDC's reference register
(-35.9 ps), and a scan input inside slice 4 at FF (-8.2 ps).

The picture of the routed top is ``runs/images/tmu_top_r78.png``.

``signoff run signoff/tmu_top.toml -j 8 --record`` ran whole on R78 at
commit 1372cba, in 38 minutes, after the pending rows of slack and clocks
had been removed and the electrical row rewritten for the one pin::

    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
          port_skew/func/SS/clk: 0.039471 ns (at most 0.04545), u_mc_pipe.data_1[367]_reg/CLK
    OPEN  electrical   16 of 19 items passed
          fail slew/func/SS: 1 pins over; worst place10761/Y 0.324 ns (at most 0.32)
    PASS  ir           VDD 1.25%, VSS 1.19%
    SIGNOFF OPEN tmu_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its recorded figures: setup +1.93 ps, hold +6.33 ps, 4,287.38 um2 of cells,
351.1 mW and 635,676 um of wire (R63: -13.1 ps, -16.4 ps, 4,147.28 um2,
351.0 mW, 627,201 um).

A trial (R80, branch ``trial-eco-slew-margin``) gave the top's ECO a 20%
slew margin for its design-rule repair and ran round 2 again on R76's round
1. The repair found the same 40 pins and made the same 5 resizes and 2
buffers as with 10%, and the trial was stopped in its route. Why the
margin changed nothing was not found.

4 The slice in the new order (R77, R79)
=======================================

R77 built the slice from R72's placement with the tree and global-route
stages reading the SDC after the wire estimate (commit 16a7f29) and the
route and ECO at commit b9c1b56, in a build folder of its own. Its tree
stage gave R72's figures, and its global route a worse repair. Its sign-off
at commit b9c1b56 missed setup on 12 lane paths; the run was stopped after
its slack check, with every check before it passing.

=============================================  ===================  ===================
Figure                                          R72                  R77
=============================================  ===================  ===================
clock tree: setup WNS, hold WNS at FF           +3.3 ps, +7.8 ps     +3.3 ps, +7.8 ps
global route: setup WNS, TNS, hold WNS at FF    -8.3, -29.2, +6.7    -24.7, -286.5, -2.3
OpenRCX before the ECO: setup, hold at FF       -48.1 ps, -2.9 ps    -39.1 ps, -7.7 ps
after the ECO's first round: setup, hold        -2.3 ps, +6.3 ps     -12.3 ps, +8.0 ps
final stage: setup, hold at FF                  +2.3 ps, +6.3 ps     -6.5 ps, +8.0 ps
sign-off: setup at SS                           +2.3 ps              -6.55 ps, 12 endpoints
=============================================  ===================  ===================

The tree and global-route stages went back to the earlier order (commit
6925561). R79 took R72's routed slice into the ECO at that commit, in a
build folder of its own, on 6 threads. Round 1 read R72's figures before
repair (-48.1 ps, -2.9 ps), changed 726 cells' nets where R72's changed 602,
and routed every net again without violation in 2,073 s. Round 2 read setup
+1.0 ps and hold +8.6 ps, found no late port register and nothing to
repair. The final stage reads +1.0 ps and +8.6 ps with no slew pin.
``signoff run signoff/tmu_slice.toml -j 4 --record`` at commit 1372cba gave,
in 23 minutes::

    SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +1.0 ps at SS, hold +8.6 ps at FF, 4,241.37 um2 of cells and
40.98 mW. R79 is what the flow at that commit builds from R72's route. The
top of R78 stands on R72's slice, so ``runs/signoff.csv`` keeps R72's slice
figures.
