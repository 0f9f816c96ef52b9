==================================================
R31 to R38: clock taps, scan order and global route
==================================================

1 Changes before the runs
=========================

The runs from R31 on share four changes that were made for causes read from
R29 and R30.

- The final stage reads the ECO's database (commit b42b97f), so GDS, views and
  sign-off include the ECO's repair.
- Each level estimates its wires with its own layer RC table, fitted to
  OpenRCX on R22 (slice) and R25 (top), in place of the kit's (commit 9fa50fa).
- The multicast pin wires are kept from the resizer (commit d6b39c6). In R29 the
  hold repair had put two HB4 cells on each of several ``mc_in`` pin wires, away
  from the channel, and the worst setup path then ran through them.
- Cells that the flow fixes are legalized with the rest after each repair and
  fixed again (commit 79c7a0d). R31's global-route stage had failed its placement
  check after the repair upsized a departing-stage register in its box::

      [WARNING DPL-0005] Overlap check failed (1).
       u_dep_buffer.u_stage.word_q\[0\]_reg (SDFHx1_ASAP7_75t_R) overlaps u_dep_buffer.u_stage.valid_q_reg (SDFHx4_ASAP7_75t_R)
      [ERROR DPL-0033] detailed placement checks failed.

2 Clock pin slew in the slice
=============================

R30's routed slice was extracted with OpenRCX and its clock pins timed at TT
with the func constraints. 41 pins lie over the 60 ps limit. They fall into
three groups::

    g_lane[2].u_lane.u_decide.position_last_q_reg/CLK   166.6  clkbuf_3_7__f_g_lane[2].u_lane.u_decide.position_clk/Y
    g_lane[2].u_lane.g_hold[3].u_hold_gate.u_cell/CLK   141.9  clktap_23/Y
    u_io.u_term_in_gate.u_cell/CLK                      132.2  clktap_38/Y
    g_lane[0].u_lane.u_decide.box_set_q_reg/CLK          95.0  clkbuf_2_2_0_clk_regs/Y

Ten clock gates are fed by a tap buffer that stands at its tree net's driver,
up to 150 um from the gate (``clktap_38`` at (77.3, 116.0) um drives the gate at
(40.6, 3.7) um). 30 registers sit on leaves of lane 2's position clock whose
wires run far around the SRAM columns. One register hangs directly on an inner
tree net 70 um from its driver.

Two tap placements were tried against the first group. With each tap beside
its sink and only tree nets without clock pins as sources (R32), the taps
missed their targets by up to 167 ps and the tree's hold at FF fell to
-54.6 ps. With every tree net as a source (R33) the slice's taps still missed
by up to 75 ps, and at the top (R34) a slice clock pin came 178 ps late. A tap
beside its sink hangs a long unbuffered branch on the tree net, which the
tap's delay model does not follow. The taps were returned to the driver
(commit ff5b666), and the clock pin slew stays open.

3 Scan order by clock gate
==========================

In R22 about 3,200 of the slice's hold cells stood on scan inputs. The chains
were stitched by location alone, and 3,700 of the 5,453 shift paths crossed
from one clock gate's registers to another's, so the skew between gated
branches fell on each of them. Stitching each gate's flops together (commit
31a7af1) cut the crossings to 82 and the tree stage's buffers from 7,603
(R31) to 4,895 (R35). The chains grew from 7.1 to 18.7 mm of wire, and R35's
global route overflowed by 263 (203 on M4) at the SRAM corners of lane channel
A, against none in R31. The stitch by location was restored (commit e5438a4),
and R37 again routed with no overflow. The hold cells on scan inputs stay
open.

4 Global route of the top
=========================

The top's first global route overflowed by 85 in R29 and took 68 minutes. The
overflow lay in the row channel between the spine and the slice columns (M4
and M6, at about 93% of the channel's horizontal tracks) and, in a few gcells,
at the multicast pins. FastRoute treats M6 as a transition layer and halves
its capacity over every gcell that a slice obstructs on M5, from 9 tracks to
4, and the 10% reserve rounded that to 3. The slice buses were then pushed
into the row channel. With no M6 reserve (commit 1d04981), the first global
route on R29's tree ended with no overflow after 11 iterations (trial R38).
A reserve kept only in the channels, or only over the slices, still
overflowed.

The following table compares R38 with R29. Slack is the stage's own estimate.

===================================  ===========  ===========
Figure                               R29          R38
===================================  ===========  ===========
first global route overflow          85           0
overflow after repair                60           0
setup before repair                  -322.6 ps    -105.4 ps
setup after repair                   -418.6 ps    -92.1 ps
hold at FF after repair              -165.8 ps    -7.0 ps
wire length                          898,273 um   709,266 um
stage run time                       4,107 s      561 s
===================================  ===========  ===========

The repair in R38 ran as the committed flow's incremental repair. The earlier
note that M8 via stacks leave M6 a third of its tracks (run R19) was wrong
about the cause. They cut M6 to one or two tracks in single gcells only.

5 The top's tree at two corners
===============================

On R29's placement the tree stage was rerun in a folder of its own with taps
balanced against sign-off's mean at SS and FF together, every gate and slice
pin tapped through repeater chains at most 80 um apart, and six delay buffers
at the clock port. The slice pins came within 20 ps of their target at both
corners, against up to 81 ps late before, and the stage's hold at FF rose from
-33.1 to -5.2 ps. The port registers spread further at SS, though, from
-22.7 to +53.4 ps around the mean (128 over 45.5 ps, against one in R29),
because the chains that cross slices 2 and 6 were moved around the SRAMs by
legalization. The mean arrival rose by 98 ps at SS. The change was not taken,
and the committed tree is R29's with the taps at their drivers. The
port-register skew stays open.

6 Clock tree under the SRAM keep-out
===================================

R37 was the first slice to route with the M5 keep-out over the whole of each
SRAM. Its detailed route ended with no violation after eight iterations in
about 20 minutes, against 20 violations at the SRAM pins in R22. Its timing on
OpenRCX extraction was far off, though::

    eco: before repair, setup WNS -246.7 ps, hold WNS -250.5 ps

The worst hold path shows the cause in the capture clock at FF::

     48.49    9.49   19.29  158.59 ^ clkbuf_1_0__f_clk/Y (BUFx12f_ASAP7_75t_R)
     28.70   27.78  198.77  357.35 ^ delaybuf_18_clk/Y (BUFx12f_ASAP7_75t_R)

A macro obstructs M4, and with M5 closed over it as well, a clock net has no
way over a macro column. The global route of the net behind
``clkbuf_1_0__f_clk`` used 112 M2 guides and 61 M3 guides, against 5 and 5
in R22, and ran round the columns. The keep-out now covers only a strip of
2 um along each SRAM's pin edge (commit 6c3c1b2), which is where R22's
violations lay, and leaves the rest of each SRAM open on M5 for nets that run
north or south over it.

With the strip (R40) the first global route overflowed by 63, 37 on M4 and
26 on M5, in gcells along the strip such as (14.25 to 16.53, 108.87) um at the
first term bank's pin edge, and the stage failed on its limit of 50. The same
database was taken on as a trial with ``GRT_ALLOW_CONGESTION=1`` (R41). Its
clock nets kept to M4 and M5 again, and the stage's estimates came back to the
range of earlier runs, as the following table shows. Slack is the
global-route stage's own estimate in picoseconds.

======================================  ===========  ===========
Figure                                  R37          R41
======================================  ===========  ===========
M5 closed over                          whole SRAM   2-um strip
first global route overflow             0            63
setup before repair                     -217.6       -144.8
setup after repair (repair's figure)    -13.0        -3.5
setup in the stage report               -373.9       -85.3
hold at FF in the stage report          -336.5       -19.8
======================================  ===========  ===========

R41's detailed route ended with 14 violations after 64 iterations, and its
timing on OpenRCX extraction was setup -57.2 ps and hold -15.5 ps before the
ECO (R22: -124.1 and -6.4 ps after its route)::

    eco: before repair, setup WNS -57.2 ps, hold WNS -15.5 ps

7 Not run
=========

R32 to R34 were stopped after their tree stage and R35 and R36 failed their
global route, so none of them was routed or signed off. R37's ECO was stopped
in its repair, and R38 did not go beyond global route. No clock pin slew was measured on a tree after R30.
