====================================================
R57 to R62: ECO guides, clock gate size, top routed
====================================================

1 ECO guides for changed nets
=============================

R55's ECO had lost 71 ps on one path, and every one of its 8 slew pins at
sign-off sat on a net that the ECO had changed. The ECO ends the incremental
global route, and every net on a new, resized or moved cell gets a new route
from it. A session that read R55's routed database and repeated the ECO's
repair up to that point (R60, two runs with and without the global-route
stage's layer settings) printed::

    [WARNING GRT-0115] Global routing finished with congestion.

and routed 129 and 139 of the 348 changed nets over three times the span of
their pins. The resized hold cell ``hold7422`` had moved by three rows, and
the new guides of its input net ``_13075_`` ran round a 40-um loop on M2 to
M5 between pins 10 um apart:

=========================  ===========  =====================
Net ``_13075_``            Route stage  ECO
=========================  ===========  =====================
guide boxes                20           63
SPEF total capacitance     3.4 fF       15.1 fF
=========================  ===========  =====================

The incremental route sees the full usage of every other net, so where the
first route left a region full it takes a changed net round it, although the
detailed router would find tracks there.

Commit 16b7ac1 replaced the new guides of each changed signal net with guides
over its pins' bounding box (each pin's gcells on M1, and the box on M2 to
M4, or up to M5 where the box is over 20 um across). On R57 that route
stalled:

=========  ==========  ==========  ==========  ==========
Iteration  0           3           6           10
=========  ==========  ==========  ==========  ==========
R55 ECO    13,658      154         8           0 (at 8)
R57, box   15,091      437         103         94
=========  ==========  ==========  ==========  ==========

Its eleventh pass had done 30% in 12 minutes after another 25 and was
stopped. Commit 04a0def keeps the new global route and adds the box to it, so
the detailed router can take the short path where there are tracks and the
detour where there are none. R60's trial ECO on R55's route with the box alone
was stopped in its second pass, because with the top's route and R57's ECO
the machine had 1 GB of its 47 GB left.

2 R57 slice
===========

R57 is R55's placement taken through the tree stage with the clock buffers
off the row ends (commit 534f5f9) and on through the global route and the
route of that commit, in a build folder of its own. The route ran on 5
threads and ended without violation in 4,636 s. The tree-stage record gives
the clock buffers.

=======================  ============  ============
Figure                   R55           R57
=======================  ============  ============
Global route, setup      -15.0 ps      -6.6 ps
Global route, hold FF    +6.4 ps       +6.3 ps
Route, violations        0             0
OpenRCX, setup           -25.7 ps      -19.4 ps
OpenRCX, hold FF         -8.4 ps       -4.9 ps
ECO, changed nets        348           526
=======================  ============  ============

Its ECO changed 526 nets against R55's 348, and its route converges more
slowly with either kind of guide:

=========  ==========  ==========  ==========  ==========
Iteration  0           3           6           8
=========  ==========  ==========  ==========  ==========
R55 ECO    13,658      154         8           0
R57, box   15,091      437         103         102
R57, both  14,603      421         123         85
=========  ==========  ==========  ==========  ==========

The ECO with both kinds of guide (commit 04a0def) was at 17 violations after
its twelfth pass and still routing at this landing, and a chain in its build folder goes on to the final stage, the
views and ``signoff run --record``. Its sign-off is therefore not part of
this record.

3 Clock gate size (R61, R62)
============================

The slice's insertion delay (about 420 ps against the plan's 250 ps) is set
by the gated subtrees. Each of the 44 ``ICGx1`` gates drives a tree of two or
three buffer levels, and its registers arrive 114 to 184 ps after the gate's
clock pin (R57, ``cts_taps.txt``). The tree builder puts delay buffers at the
root of the ungated tree to match them. R61 and R62 are R57's placement
taken through the tree stage in build folders of their own, on 2 threads:

==========================  ==========  ==========  ==========
Tree stage figure           R57         R61         R62
==========================  ==========  ==========  ==========
Gate cell                   ICGx1       ICGx4       ICGx4
Sink cluster size           default     default     40
Mean ungated arrival        419.7 ps    398.8 ps    401.6 ps
Latest register             440.6 ps    421.5 ps    405.7 ps
Gates tapped                36          21          28
Setup                       +2.2 ps     +3.3 ps     +1.1 ps
Hold at FF                  -17.6 ps    +7.8 ps     +6.7 ps
Cells                       32,508      31,828      31,721
==========================  ==========  ==========  ==========

Commit 8d5b82f makes ICGx4 the slice's gate cell, and its tree stage gave
R61's figures again. It gains 21 ps, not the 170 ps that the plan asks for.
The gated subtrees keep their depth, and the gates are tapped from the
ungated tree at 210 to 310 ps. This is the second attempt at the insertion
delay after R48 (gates held off the tree, which no tap then reached in time),
and the cluster size of R62 is the third. None has been routed.

4 R59 top
=========

R59 is the top on R54's slice views and R54's slice GDS, built with the flow
of commit 534f5f9 (``test_mode`` free in the flow mode, clock buffers off the
row ends) in a build folder of its own on 8 threads. Its detailed route was
stopped by the end of a session once and run again from its global route. It
ended without violation in 13,408 s. The final stage read the routed
database without an ECO, because the ECO routes every net again and that
takes as long as the route. Its sign-off run, recorded at commit 534f5f9,
gives::

    SIGNOFF FAIL tmu_top (not signed off): 23 passed; failed: ir, drc; open: slack, clocks, electrical, levels

The ir and drc checks fail only on their pending rows, which that commit
still held: every judged item passes. IR passed in R50 too, and the drc
check no longer finds the slice's M4 markers of R25 (340 of 1,700 windows,
as the command draws them). Routing, LVS, crossings and the bench pass.

=====================================  ==================  ====================
Figure at sign-off                     R50 (not recorded)  R59
=====================================  ==================  ====================
Setup at SS                            -115.4 ps           -94.9 ps (486 ends)
Output setup at SS                     -90.2 ps            -124.8 ps
Hold at FF                             -26.1 ps            -7.7 ps (13 ends)
Hold in shift mode at SS               -                   -43.7 ps
Port-register skew at SS               108.4 ps            66.9 ps
Slew pins at SS                        1,381               2,283
Capacitance pins at SS                 26                  36
=====================================  ==================  ====================

The worst paths are these:

- Setup, ``dep_ready`` to ``u_dep_merge.out_word[0][351]_reg``: the path of
  section 5, whose RTL change is not yet in a top run.
- Output setup, ``u_dep_merge.out_word[0][84]_reg`` to ``dep_data[84]``: the
  register's ``SDFHx1`` drives 26.8 fF at 429 ps of slew, and an ``INVx1``
  the wire to the pin. Placement estimates and the global route left it
  unrepaired, and the top has no ECO.
- Slew, ``u_mc_pipe.data_2[286]_reg/D`` at 0.786 ns: the multicast's wire
  between its two stages is driven by one ``BUFx2`` from placement repair,
  with 78.6 fF. The global-route repair had found 378 slew violations and
  inserted 373 buffers, so the route of the second global-route session
  reads far worse than the repair's estimate on these nets. The
  core reset's bypass, which gave R50's worst slew pins, is buffered.
- Hold in shift mode, ``rst_n`` to ``u_core_reset.stage1_reg/D``.

Levels stays open because no slice run of its own judged R54's GDS.

5 Departure merge
=================

R59's global route read -67.2 ps from ``dep_ready`` to
``u_dep_merge.out_word[0][351]_reg``, six cell levels after the port with a
128-load buffer and an ``OAI22xp5`` at the end. In the RTL, ``dep_ready``
chose the shifted words and then whether each entry took the chosen word.
Commit 0d8b71f forms both next states of the output queue from registers and
lets ``dep_ready`` drive only the last select. Yosys (``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct -seq 2``) proves all 3,458 compared
signals of the queue equal to the previous RTL, and the top bench passes
(16 of 16 items under ``signoff run --only lock,design,bench``), and so does
the mutants check, with the survivors already listed. No top has
been built from it yet.

6 Not run
=========

- R57's sign-off, views and layout picture, and a top on R57's views (R63,
  whose chain waits for them).
- An ECO with either kind of guide on R55's route to the end (R60 was
  stopped), so the guides have no same-database comparison.
- A route of the tree with ICGx4 gates.
- The project's own checks and a local ``make ci``.
