===================================================================
R63 analysis, R70 and R71: slice supply pins, clock trunks, slew
===================================================================

1 IR drop at the top with the slices' own power
===============================================

R63 was the first top run whose IR analysis drew each slice's power from the
slice's own sign-off run (R69, 41.0 mW a slice). Both rails failed the top's
2% share::

    Total power      : 3.51e-01 W
    Worstcase IR drop: 1.70e-02 V
    Percentage drop  : 2.43 %

Every slice showed about the same drop, and the current file of the run put
each M5 strap's share on three points: the middle of the strap and its two
ends. The slice's cells draw their current all along the strap, from every
row, and the slice's own run already counts the drop along the strap from the
points where the top's M8 straps cross it. The analysis draws a hardened
block's current at the middle and ends of each pin shape, and the slice's
abstract gave each strap as one shape.

The sign-off IR step of R63 was repeated on the same layout with chosen
layer and via resistances set to 0.01 ohm, to find where the drop builds up.
The table lists the ``VDD`` drop of each case.

==============================================  ==========
Resistances changed                             ``VDD``
==============================================  ==========
none (as signed off)                            2.43%
V4 to V8                                        1.31%
V5 to V7 (the stacks from M5 to M8)             1.36%
V8                                              2.38%
M8 and M9 at a tenth of their value             2.10%
M9 at a tenth of its value                      2.26%
M5                                              0.88%
M5 to M7                                        0.88%
==============================================  ==========

The drop sits in the M5 pins and the one via stack beside each strap's middle,
where the whole strap's current entered. The abstract now lists each supply
strap as sections one strap pitch long (4.32 um), whose union is the strap
(commit a2906fa). The same step on the same layout, with only the slice's
abstract changed, gave the figures in the following table.

===========================  ==========  ==========
Slice supply pins            ``VDD``     ``VSS``
===========================  ==========  ==========
whole straps (R63)           2.43%       2.68%
sections of 9.54 um          1.19%       0.95%
sections of 4.32 um          1.19%       0.95%
===========================  ==========  ==========

With sections the worst ``VDD`` point moves from the slices to the spine's
clock root, where the eight delay buffers ahead of the register tree stand
together (``clktap_22`` at 234.7, 139.1 um). These figures come from the
repeated step, not from a sign-off run. The layout itself is unchanged, so
the top's run R70 is the first to be signed off with the sectioned abstract.

2 Multicast clock gates
=======================

R63's sign-off failed hold at FF on 17 scan paths between multicast stage
registers, each between the last bit of one 64-bit group and the first bit of
the next::

    0.2887 ^ u_mc_pipe.data_2[127]_reg/CLK (SDFHx1_ASAP7_75t_R)
    0.3239 v u_mc_pipe.data_2[128]_reg/SI (SDFHx1_ASAP7_75t_R)
    0.3559 ^ u_mc_pipe.data_2[128]_reg/CLK (SDFHx1_ASAP7_75t_R)
   -0.0164   slack (VIOLATED)

Its port-register skew at SS was 78.4 ps against 45.5 ps, worst at
``u_mc_pipe.data_2[360]_reg`` (537.1 ps against a mean of 615.5 ps). Each of the 16 multicast gates had a tap
buffer of its own, at the driver of a tree net in the spine, and the two taps
of the path above drove 27.9 and 36.4 fF out to their gates in the east
column channel. At the tree stage the taps
reached their gates 57 ps early to 43 ps late, and the groups' mean register
arrivals spread 89.1 ps (648.9 to 738.0 ps at SS on placement estimates).

The gates of each channel now share a trunk (commit fcc80f2): one buffer tree
of their own, split in halves by height at each level, so that its eight ends
arrive together by the symmetry of the gates' positions. The trunk's root is
tapped as one sink. In trials on R63's placement, the east trunk's tap came
47 ps late when aimed at its target, and 53 ps late of its aim when aimed
25 ps early. A trunk's tap therefore aims 75 ps early, and BUFx12f cells in
series ahead of the root bring it to its target.

R70 (commit fcc80f2) padded each trunk until its root reached the root's
target. Its roots came within 6.6 ps of their targets, but the registers
behind them came 26 ps before the ungated registers' mean (632 to 650 ps
against 667 ps), because the delay behind each root had been measured with
the root on the tree's own, slower net. R71 (commit c8744e2) pads each trunk
until its registers reach the ungated registers' mean, on R70's placement,
with 9 cells in series for the two trunks::

    trunk clktrunk_west_0 registers 579.2 ps before padding, 687.3 ps after, ungated mean 678.4 ps
    trunk clktrunk_east_7 registers 589.0 ps before padding, 675.4 ps after, ungated mean 678.4 ps

The table compares the tree stages, at SS on placement estimates.

=============================================  ==========  ==========  ==========
Figure at the tree stage                        R63         R70         R71
=============================================  ==========  ==========  ==========
multicast groups' mean arrival, spread          89.1 ps     15.6 ps     16.0 ps
multicast registers' arrival, spread            91.5 ps     17.7 ps     18.0 ps
multicast registers' arrival                    647.7 to    632.0 to    675.6 to
                                                739.2 ps    649.7 ps    693.6 ps
spine port registers' arrival                   -           655 to      655 to
                                                            680 ps      680 ps
hold buffers inserted                           1,144       3           4
setup WNS                                       -24.1 ps    -0.9 ps     -0.9 ps
hold WNS at FF                                  +9.5 ps     -4.9 ps     -4.9 ps
=============================================  ==========  ==========  ==========

Within a channel the eight groups came within 2 ps of each other, and what is
left is the offset between the two channels. R63's hold repair at this stage
spent 1,144 cells on multicast paths between the groups, R70 and R71 none.
Their hold misses at FF after the tree stage lie on ``pw_data`` inputs
(``u_pw_path.in_data[52]_reg`` at -4.9 ps), whose registers arrive 53 ps
after the SDC's reference register, and are left to the global route's
repair. The spine's port registers (``pw``, ``arr`` and ``dep`` ports) lie
at 655 to 680 ps in both runs, so R71's multicast registers sit among them
where R70's sat below them.

3 Slew
======

Of R63's 273 data pins over the slew limit at SS, 250 lie on seven nets of 65
to 91 loads in the spine, each driven by a BUFx10 or BUFx16f from placement
repair, at up to 0.423 ns. The top's global route now keeps the slice's 20%
slew margin in both of its sessions (commit a2906fa), which took R69's slice
from 15 slew pins on the new route to none.

4 R70 and R71
=============

R70 ran the top from synthesis at commit fcc80f2 with all three changes, on
R69's slice, and stopped after its global route for R71's change to the
trunks. R71 continues from R70's placement at commit c8744e2. The table gives
their global routes.

=============================================  ==========  ==========  ==========
Global route, after repair                      R63         R70         R71
=============================================  ==========  ==========  ==========
overflow                                        0           0           0
setup WNS at SS                                 -4.8 ps     -5.4 ps     -3.6 ps
setup TNS at SS                                 -24.1 ps    -38.6 ps    -10.0 ps
hold WNS at FF                                  +5.5 ps     -2.6 ps     +3.8 ps
slew pins on the second session's new route     -           0           0
=============================================  ==========  ==========  ==========

R70's one hold miss at FF is a ``pw_data`` input. The global route's hold
repair placed no cell at either run and ended with RSZ-0064, as R63's had.
Run alone on R70's global route, the same repair lifted those inputs from
-2.6 ps to +2.1 ps with 3 hold cells and stopped short of its 10 ps margin
with the same warning, so the ``pw_data`` inputs reach the route with less
hold margin than the other paths. R71 went on to its detailed route on 14
threads, which ended without violation after 9,865 s (R63: 16,914 s on 10
threads). Its ECO, final stage and sign-off had not run at this record.
