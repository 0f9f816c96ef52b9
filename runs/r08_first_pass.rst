===================================================
R08 to R14: clock trees, global and detailed routes
===================================================

1 Clock tree of the slice
=========================

R08 built the first clock tree of the slice, on the R05 netlist. The tree
builder put the eight SRAMs on a macro tree of their own. With their clock pins
taken off the net and hung on the nearest register leaf, they sat up to 38 um
from a leaf that already drove 34 flops, and were clocked 77 ps after their
data's launching flops at FF. Hold repair then put two HB4 delay cells
(195 ps each) on the term banks' write-data paths, and setup after the tree
read -491.3 ps:

::

    hold8173/Y (HB4xp67_ASAP7_75t_R)   194.55   1395.00
    hold8174/Y (HB4xp67_ASAP7_75t_R)   198.92   1680.66
    g_lane[0].u_lane.u_term_bank.u_macro/wd_in[47]   1755.90   data arrival time
                                                     -491.29   slack (VIOLATED)

Each SRAM now gets a buffer of its own beside its clock pin, driven from the
net above the nearest register leaf, so it sits one buffer below that level as
the flops do. Setup is repaired once more after hold repair. In flow mode the
scan enable and test mode get no setup check, because no signed-off mode times
them at 909 ps. Before that, repair chased the scan enable to every clock gate
(-235.7 ps at ``u_hold_gate.u_cell/SE``).

===================================  ==========  ==========
Figure after the tree, SS and FF     SRAM leaf   SRAM buffer
===================================  ==========  ==========
Setup WNS (ps)                       -491.3      +0.6
Hold WNS at FF (ps)                  -37.3       +7.3
Hold buffers                         375         1,067
===================================  ==========  ==========

The tree's insertion delay is about 400 ps at SS. The tree builder adds 16 to
17 delay buffers at the root to balance the ungated registers against the
branches behind the clock gates.

2 Departing stage
=================

R10 is the slice with the departing stage (commit 93ff6ea). The placer put the
stage's 94 word registers beside the departing buffer in channel B
(x = 70 to 74 um), so the two lanes' words still crossed the inner columns.
An inclusive region was ignored by both placers, and an exclusive fence made
global placement diverge (GPL-0305, a negative target density in the fence).
The stage's registers are therefore fixed before global placement, packed on
every other row of the corridor in channel A (R11). The selection logic
ahead of them follows them.

===============================  ======  ======  ======
Slice figure                     R05     R10     R11
===============================  ======  ======  ======
Placed setup WNS (ps)            +2.6    +1.7    +1.0
Setup WNS after the tree (ps)    -       -1.3    -8.3
Hold WNS at FF after the tree    -       +7.1    -13.2
Cells after the tree             -       31,028  31,754
Hold buffers                     -       -       1,264
===============================  ======  ======  ======

3 Global route of the slice
===========================

R11's global route, with 30 iterations and the tree's double-spacing rules
dropped, ends with 2,404 overflow. Setup reads -945.9 ps on the routed
estimates, before repair.

::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        183531    97816     53.30%        1 /  0 /    4
    M3        252528   176196     69.77%        0 /  2 /  103
    M4        189497    76650     40.45%        2 /  1 / 2136
    M5        266377   101499     38.10%        1 /  2 /  161
    Total     891933   452161     50.69%        4 /  5 / 2404

The overflow lies over the inner column pair at 110 to 150 um, above the
corridor. The nets with most overflow are the arrival word's buffered bits,
each with loads in channel A (x = 20 to 30 um) and at lane 2's write-data
selection in channel B (x = 69 um), at y = 108 to 127 um. Over the SRAMs no
horizontal layer is open, so each such bit must turn down to the corridor.
Cells also grow by 17% from placement to the tree (3,525 to 4,137 um2), mostly
from 1,264 hold buffers.

The next changes are a copy of the arrival word storage for lane 2 in
channel B, filled from the 64-bit beats in the strip, and chains stitched in
the tree's leaf order to cut the hold buffers on the shift paths. The repair
on routed estimates (repair_design) ran for 25 minutes without finishing its
first pass, so this pass goes on to the detailed router without it
(``GRT_REPAIR=0``, ``GRT_ALLOW_CONGESTION=1``).

4 Top
=====

R09 placed the top on views written from the R08 slice after its tree. A trial
global route read 16,350 overflow, 15,134 of it on M6:

::

    M6        1503123   447504     29.77%        5 /  0 / 15134
    M7        3115379    59724      1.92%        1 /  3 /   29

Most overflowed cells on M6 had no capacity at all. Over the slices M6 is the
top's only west-east layer, and pdngen's stacks from the slices' M5 pins to the
2 um M8 straps covered 31 M6 tracks at every pin. The stacks are now held to
two rows of cuts. R12 rebuilt the top on views of R11 after the tree: setup
+4.2 ps placed and -40.6 ps after the tree. Hold at FF reads -110.5 ps after
the tree, at the multicast's input registers and at scan paths into them,
whose clock arrives up to 100 ps after the ports' mean, and hold repair
inserted only 4 buffers (RSZ-0064).

5 First detailed route of the slice
===================================

R13 routes R11 in detail, from its global route with overflow and without
repair on routed estimates. The detailed router first refused the guides
(DRT-0155): 33 guides at the slice's own pins lay on the M6 guard layer, and
they now move to M5 in the same box. The filler command stopped on LVT rows
(DPL-0050) until every Vt twin of the fillers was offered. The violation count
by iteration at the time of this record is given in the following table. The
run had not ended, so it has no routed database, GDS or sign-off run yet.

=========  ==========
Iteration  Violations
=========  ==========
0          20,802
1          4,715
2          4,274
3          1,608
4          1,440
5          1,404
6          1,378
7          1,354
8          1,299
=========  ==========

Each iteration after the third takes about 1.5 minutes on 10 threads, with a
peak of 12.7 GB. The count falls by 2 to 4% an iteration, so the route is not
expected to end clean. The top's first global route (R14, with the via stacks
held to two rows of cuts) was at iteration 17 of 30 at the same time.

6 Own checks on these runs
==========================

The project's own checks were run on the databases and netlists of R11 and
R12. The scan shift simulation passes through the four chains of the slice
(5,201 flops) and the 37 chains of the top (5,863 flops of its own), with no
synchronizer flop on a chain and each slice's reset from its own register. The
four-state run of the top's and slice's synthesized netlists leaves no control
output unknown after reset, in 2,400 cycles, once both resets are held together
as the interface specification now requires. Cell counts after the trees are
29,329 a slice and 30,212 in the top, with 0.8% and 1.5% SLVT. Flat timing, the
RC table, the stage margins and the layout figures need routed databases and
sign-off runs, and were not run on the flow's results.
