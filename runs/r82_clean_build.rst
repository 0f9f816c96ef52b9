====================================================
R82: clean build of both levels, kept gates' inputs
====================================================

1 The stop at commit 2473646
============================

``make signoff`` from a clean checkout of commit 2473646 built the slice to
its views and then stopped in the top's global-route repair. The stage had
kept the 16 multicast clock gates and their enable nets from the repair, and
repair_design then had to buffer a net of the scan enable on which one of
those gates sits. The stop was repeated on R82's tree database with the
stage script of that commit, on 4 threads::

    grt: 21 clock gates and enable nets kept from the repair
    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_mc_pipe.g_group\[5\].u_gate_2.u_cell/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net11860

R73's top, built from the same top scripts at commit d6443a3, had passed the
stage on R72's slice views. R82's views come from the slice as the current
flow builds it (R79's ECO order), which changed the top's placement and tree
(tree stage hold at FF -5.3 ps against R73's -2.9 ps), and with it the
scan-enable nets that the repair buffers.

2 Buffers on the gates' other inputs
====================================

The resizer cannot insert a buffer before a dont_touch load, so every net
with a kept load is a possible stop. Each kept gate now gets a BUFx2 of its
own on every input other than its clock and enable (``gate_input_*``), placed
on the gate and legalized, and the short net behind it is kept with the gate.
The scan-enable nets then end on these buffers, which the repair may move and
size. The global route adds the buffers before its first route (commit
2e92e79). Added after the route, in the repair's session, the first
insertion stopped on a floating-point fault in OpenROAD's legalizer::

    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
     3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

The same insertion on R82's ``4_cts.odb`` in a session without a route added
the 16 buffers without fault. The ECO keeps the gates in the same way and
stops on a kept gate without its buffers.

``make test-keep-gates``, now part of ``make ci``, repairs the placed slice
with a fanout limit of 16 and its 44 gates kept, in three sessions. The
results are listed in the following table.

==========  ====================================  ===================================================
Case        Keep                                  Result
==========  ====================================  ===================================================
isolated    gates, enables and buffered inputs    repair finished, 44 gate input buffers
bare        gates and enable nets alone           RSZ-3006 on a net with ``u_dep_buffer.u_hold_gate.u_cell/SE``
unisolated  gates without their buffers           refused, no buffer on ``g_lane[0]``'s hold gate input
==========  ====================================  ===================================================

3 Clean build
=============

R82 is ``make`` from an empty build folder on 6 threads, the default of the
Makefile, at commit 7a7b558 for the slice and 2e92e79 for the top's global
route. The slice repeats R79 figure for figure, and its sign-off passes.

==================================  =============  =============
Slice figure                        R79            R82
==================================  =============  =============
tree stage setup at SS, hold at FF  -              +3.3, +7.8 ps
global route after repair           -              -8.3, +6.7 ps
ECO round 1, before repair          -48.1, -2.9    -48.1, -2.9 ps
final stage                         +1.0, +8.6     +1.0, +8.6 ps
sign-off                            SIGNOFF PASS   SIGNOFF PASS
==================================  =============  =============

``signoff run signoff/tmu_slice.toml -j 4`` on R82's slice at commit 26bea51
ended with SIGNOFF PASS, 29 passed (setup +1.0 ps at SS, hold +8.6 ps at FF),
with frozen, antenna, rebuilt, levels and faults not applicable. Its bench and
mutants checks ran with the arbiter run's tie-order scans. The slice's stages took 3,913 s for the detailed route and
5,039 s for the ECO's round 1 on 6 threads.

R82's top took 49 minutes from its floorplan to the end of the tree stage on 6
threads (tree stage setup +1.2 ps at SS, hold -5.3 ps at FF). Its global-route
stage at commit 2e92e79 added the 16 buffers, kept 37 objects (16 gates, 5
enable nets and the 16 buffered nets) and finished its repair in 1,347 s::

    keep: 16 gate input buffers added
    grt: overflow 0
    grt: setup WNS -13.0 ps before repair
    keep: 37 clock gates and nets kept
    grt: setup WNS -5.4 ps on the incremental route

R73 read -17.0 ps before the same repair. The stage's new route in a session
of its own (1,063 s) left no overflow and read -15.1 ps of setup at SS (TNS
-115.8 ps) and -3.5 ps of hold at FF, against R73's -17.0 ps, -63 ps and
+1.4 ps. R82's top has not yet been taken through its detailed route, ECO and
sign-off, which continue from the saved databases.
