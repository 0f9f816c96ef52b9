==================================================================
R47 to R55: clean slice rebuild and the top's repair past GRT-0229
==================================================================

1 Clean slice rebuild
=====================

R43's databases before global route had been built with the 2-um keep-out
and redrawn by a trial script, so the slice was built again from synthesis at
commit f7def14 on 8 threads (R47), with the 8-um keep-out drawn in the grid
stage. Its tree stage read about as R43's did, but its global route ended
far worse after the repair. The following table compares the two runs by stage.

==============================  ===========  ===========
Figure                          R43          R47
==============================  ===========  ===========
tree stage setup, hold at FF    +0.7, -6.4   +1.7, -12.9
global route, before repair     -233.9       -152.5
global route stage              -88.1, -6.5  -338.1, -32.0
detailed route violations       1            6
OpenRCX before the ECO          -86.7, -5.2  -254.3, -18.6
==============================  ===========  ===========

R47's repair on routed estimates reached +0.2 ps, and its hold repair +10.0
ps. The legalization after it moved cells by up to 15.2 um and raised the
wire length by 4%, and the incremental route then ended with congestion::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage's worst path and the extracted one are the same: lane 1's current
term register to its own request register, through two repair buffers whose
nets carry 257 and 194 ps of wire delay at SS::

     14   46.59   15.60   24.71 1038.78 v place4586/Y (BUFx12f_ASAP7_75t_SL)
      1    1.56   36.98  257.28 1296.06 v _32310_/Y (OR3x1_ASAP7_75t_SL)

The global route now routes the worst tenth of the nets first and on the
layers of least resistance (commit 9c15225, section 3), and R53 takes the
slice from the tree stage with it.

R47's ECO stopped at once. It kept every clock gate and enable net from the
repair, as the top now does (section 3), and the slice's gates share the
scan enable with every flop::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_lane\[1\].u_lane.g_hold\[0\].u_hold_gate.u_cell/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net6657

Only a level that sets ``keep_clock_gates`` keeps its gates now, and only the
top sets it (commit 6cba737).

2 Tree stage with the clock gates held off
==========================================

The slice's insertion delay is about 420 ps, of which about 200 ps are seven
delay buffers that the tree builder puts ahead of the register tree to match
the subtrees behind the 44 clock gates. The taps then move the gates anyway.
R48 tried the tree stage on R47's placement with the gates held off the tree
and each gated net given its own tree (``-clk_nets``), in a build folder of
its own with two threads. The following table gives the mean arrival of the
ungated registers and what the taps reached.

==============================  ============  =================================
Gates                           Mean arrival  Gate taps
==============================  ============  =================================
on the tree (R47)               419.7 ps      worst error 22.4 ps
off, each on a tree net         222.8 ps      164 to 260 ps for targets of 25
                                              to 102 ps
off, own net, one tree run      429.9 ps      worst error 30.9 ps
off, own net, second tree run   -             stopped, CTS-0065
==============================  ============  =================================

Without the gates, the register tree is 197 ps shorter. A gate's registers
lie 120 to 198 ps behind its clock pin, so its pin must be reached 25 to 100
ps after the clock port, anywhere in the slice. A tap on the root net stands
at the port and drives up to 160 um of wire to its gate, so no tap reached
its target. A tree for the gates built with the registers in one run brought
the tree builder's delay buffers back, and a second tree run in the same
session stopped in its characterization::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

The gates need a distribution of their own, built after the register tree
and balanced against it. It is not yet written, and the trial's changes were
not committed.

3 Global-route repair on the top
================================

R45's repair stopped in the incremental router on 9 and 6 threads. R49 ran
the global-route stage on R45's tree database in build folders of its own.
The following table gives the variants.

=====  ========  ===========================  ===========  =====================
Trial  Threads   Change                       Before       After repair
                                                           repair
=====  ========  ===========================  ===========  =====================
R45    9, 6      none                         -235.7       GRT-0229 at once
R49a   3         none                         -235.7       GRT-0229 after 1,380
                                                           moves, at -77.9 ps
R49c   3         critical nets first, gates   -200.6       -70.1 setup, -31.3
                 and enable nets kept                      hold, 2 endpoints
=====  ========  ===========================  ===========  =====================

R49a failed at the same gcell as R45, beside the first multicast gate, when
the repair's worst endpoint had become that gate's enable::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (190, 38) usage=65535 limit=3400

The thread count only moves the point of failure. A usage of 65,535 is an edge
usage taken below zero. OpenROAD's issue tracker holds the same underflow in
repair_timing's incremental route ("grt: routing congestion with 3D edge usage
underflow", issue 10254). In R49c the repair ran through. The two endpoints
left are gate enables that it was kept from, and the hold miss is on
``u_mc_pipe.valid_1_reg/D``, which shares the kept enable net::

    final |  3 |  561 |  22 |  13 |  38 | +0.0% | -77.873 | -72051.1 | -114.3 |  2 | u_mc_pipe.g_group\[0\].u_gate_1.u_cell/ENA

``mc_in_valid`` stood at the north end of the west edge, and its port buffer
drove one unbuffered net 307 um down the channel to the farthest gate. The
valid pins now stand in the middle of their edges (commit 9c15225).

4 Top on R43's slice views
==========================

R50 and R51 took the top from its floorplan on the slice views written from
R43's final database, each in a build folder of its own with three or four
threads through the global route. Both repairs ran through. The following
table gives the tree and global-route stages.

=====================================  ===========  ===========
Figure                                 R50          R51
=====================================  ===========  ===========
multicast valid pins                   north end    middle
tree stage setup, hold at FF           +0.3, +5.2   +2.9, +9.3
global route, before repair            -208.5       -219.6
repair's last setup slack              +0.05        -0.05
global route stage, setup              -17.6        -69.4
global route stage, hold at FF         -30.5        -61.3
=====================================  ===========  ===========

Neither run's worst path is a multicast gate enable. In both, the stage's
slack after the incremental route's end is worse than the repair's last
figure, as in the slice (section 5). R50's hold miss is on
``mc_in_data[57]`` into its stage register, and R51's on the reset register
of slice 4 into the slice's pin.

5 Slice global route after the repair
=====================================

R53 took R47's placement through the stages of commit 6cba737. Its tree stage
moved one clock buffer off a row end and read as R47's (setup +1.7 ps, hold
-12.9 ps), which R52 had shown in a build folder of its own. With the worst
tenth of the nets routed first on the layers of least resistance, the global
route before repair read -47.8 ps against R47's -152.5 ps. The repair reached
+0.1 ps and its hold repair +10.0 ps, and the stage then read -272.6 ps on
the same path as R47::

     17   48.72   48.06   47.75 1098.23 v place4586/Y (BUFx5_ASAP7_75t_L)
      1    1.19   30.10  265.12 1363.35 v _32310_/Y (OR3x1_ASAP7_75t_L)

``place4586`` stands in lane channel B and drives 17 loads, nine of them in
lane channel A, 40 um west across the inner macro columns. Its cell and place
were those of the tree stage. After the repair its guides lay on M2 (196 um)
and M3 (178 um), with 5 um on M4 and M5. The end of the incremental route had
routed the net again without the preference for low resistance. Trials on
R53's global-route database, with three or four threads, gave the following
figures.

===============================================  ========  ========
Route of the repaired netlist                    Setup     Hold
===============================================  ========  ========
the stage's incremental route                    -272.6    -14.8
fresh, critical nets from routed estimates       -118.0    -
fresh, critical nets from placement estimates    -15.0     +6.4
===============================================  ========  ========

The global-route stage now routes the level again from scratch after its
repair, with the critical nets chosen on placement estimates (commit
2479c3e). R53's detailed route was stopped, and R54 takes its tree database
through that stage.

R54 took R53's tree database through the global-route stage of commit 2479c3e.
Its repair again reached +0.1 ps, the incremental route read -272.6 ps, and
the fresh route -118.0 ps with hold +1.8 ps. That is the trial's figure for
critical nets chosen on routed estimates, not on placement estimates, although
the stage estimates placement parasitics before the route. In the trial the
router held no route when it started, which is the likely difference.

R54's detailed route ended with no violation after 2,663 s on 8 threads. On
OpenRCX its slack was -83.6 ps and hold -7.0 ps, far better than its
global-route stage had read, and about R43's figure before its ECO (-86.7
ps). The ECO's repair reached +0.7 ps and hold +10.0 ps before its route.

R55 took R53's tree database through the global route of commit 0ed8839, which
splits the stage in two sessions: the first routes and repairs as before and
writes ``5_grt_repair.odb``, the second routes that database again from
scratch. It ran in a build folder of its own with two threads. The following
table gives the global-route figures of the three variants on the same tree
database.

=====  ==============================  ========  ========
Run    Route after the repair          Setup     Hold
=====  ==============================  ========  ========
R53    end of the incremental route    -272.6    -14.8
R54    again, in the same session      -118.0    +1.8
R55    again, in a session of its own  -15.0     +6.4
=====  ==============================  ========  ========

R55 has not been routed.

6 Sign-off of R54 and the routed top R50
========================================

R54's ECO repaired to +0.7 ps and then routed every signal net again, and the
final stage read -101.7 ps and hold +7.2 ps. ``signoff run`` on its final
database, recorded at commit fd3a464, gave SIGNOFF FAIL with 24 checks
passed. The following table compares it with R43.

===========================  =====================  =====================
Check                        R43                    R54
===========================  =====================  =====================
setup at SS                  -83.9 ps               -101.7 ps
hold                         +3.9 ps                passes
clocks                       fail (one register)    pass
slew at SS                   6 pins, 0.352 ns       4 pins, 0.4095 ns
VSS drop                     1.39%                  1.42%
routing, LVS, DRC            pass                   pass
===========================  =====================  =====================

The register that the tree builder had left on a level-2 net is now on a
leaf, and the clocks check passes. The VSS drop stands at the same clock
buffer, 0.7 um from the row end, which the new row-end rule of the tree stage
did not move. Why it was left is not yet traced. The ECO's full reroute again
lost the repair's gain, as in R43.

R50's detailed route ended with no violation. Its ECO read setup -115.4 ps
and hold -26.1 ps on OpenRCX and was stopped for time, and its final database
was made from the routed one. Its sign-off run had not ended at this landing.
The checks that had reported gave setup -115.4 ps (R25: -442.2 ps), hold at
FF -26.1 ps (R25: -123.5 ps), 1,381 pins over the slew limit at SS, and
routing and LVS passing.
