=====================================================
R67 to R69: ECO rounds, slew margins and the top ECO
=====================================================

1 The ECO's second round
========================

R66's sign-off left setup at -2.2 ps on 3 endpoints and 6 pins over the slew
limit, all after the ECO's first round and its new route of every signal
net. The worst setup path carries a hold cell on the write data of a term
bank, as R22's did::

    0.1392    1.0423 v _25793_/Y (OA21x2_ASAP7_75t_L)
    0.1087    1.1511 v hold7596/Y (HB4xp67_ASAP7_75t_R)
    0.0243    1.1753 ^ _25800_/Y (AOI21xp5_ASAP7_75t_L)
              1.2142 ^ g_lane[2].u_lane.u_term_bank.u_macro/wd_in[38] (fakeram_256x128)
             -0.0022   slack (VIOLATED)

The six slew pins lie on two nets, each driven by a BUFx2 that the first
round's ``repair_design`` had placed 33 and 39 um from the pin edge, with
loads up to 70 um further north. Placement estimates in the ECO's session gave these
nets 22.4 and 23.0 fF of wire, and OpenRCX gave 36.2 and 35.8 fF after the
new route::

    place6069/A                             0.320000    0.386239   -0.066239 (VIOLATED)
    place6080/A                             0.320000    0.375131   -0.055131 (VIOLATED)
    u_arrival_buffer.g_word[1].g_copy[0].low_q[55]_reg/D    0.320000    0.344732   -0.024732 (VIOLATED)

R67 (commit de55a87) ran the second round on the first round's own
extraction. It inserted 2 buffers and swapped 3 cells to a faster threshold
voltage, which changed 4 nets, and then routed every signal net again on
its guides. The route did not converge. From its sixth pass on, the count
stood between 16 and 27, and after its 46th pass it was 27, 26 of them M4
shorts::

    [INFO DRT-0199]   Number of violations = 27.
    Viol/Layer          M4     V4
    CutSpcTbl            0      1
    Short               26      0

R68 ran the same round with a route of the 4 changed nets alone, among the
wires that the first round had left clean. The router stopped in its first
pass, after 7 minutes on 4 threads, at a flop that the round had not
touched::

    [ERROR DRT-1231] Pin u_dep_buffer.read_address_q\[39\]_reg/SI does not have access point

A threshold-voltage swap keeps a cell's outline, pins and wires, so a round
made of swaps alone needs no route. On the first round's database and
extraction, moving the two BUFx2 drivers to their SLVT twins brought four of
the six slew pins within the limit, and left the two buffer inputs at the
far ends at 0.361 and 0.349 ns. The second round was therefore changed to
swaps alone, slew drivers first, and a slew pin that swaps cannot fix is
left to the global route (section 2). The first round moves slew drivers to
SLVT too, before ``repair_design`` (commit 79333aa).

2 Slew at the global route
==========================

Of the 33 data pins over the slew limit on R66's route stage extraction,
28 read 0.264 to 0.299 ns on the global route, where the repair had no
margin, and 5 read 0.615 to 0.647 ns on the route of the global route's
second session, which runs after the repair and which no repair saw. These
figures come from a new global route of R66's repaired database with the
stage's own settings::

    u_arrival_buffer.g_word[1].g_copy[0].low_q[55]_reg/D         route 538.05 grt 647.025146
    _32037_/B                                                    route 375.15 grt 298.782806
    place6230/A                                                  route 363.42 grt 269.692780

The slice's repair on the global route now keeps a slew margin of 20%
(``grt_slew_margin``), and the second session, after its new route, buffers
the nets still over the limit within an incremental route, with the same
margin. R69 (commit 79333aa) starts from R66's clock tree in a build folder
of its own.

============================  ==========  ==========
Figure                        R66         R69
============================  ==========  ==========
Slew pins, repair session     -           42
Buffers, repair session       -           45 in 38 nets
Slew pins, new route          -           15, 0 after repair
Setup WNS at global route     +0.2 ps     -8.3 ps
Setup TNS at global route     0.0 ps      -29.2 ps
Hold at FF at global route    +6.3 ps     +6.7 ps
Overflow                      0           0
============================  ==========  ==========

R69's route ended without violation at its eighth pass, in 4,187 s on 5
threads. On OpenRCX before the ECO no pin was over the slew limit, where
R66 had 33, and setup read -48.1 ps and hold at FF -2.9 ps::

    eco: round 1, before repair, setup WNS -48.1 ps, hold WNS -2.9 ps
    eco: 0 slew and 0 capacitance violations

The first round met setup with 6 cells resized, 5 of them by threshold
voltage, and put in 300 hold buffers for the hold margin of 10 ps, which
changed 602 nets. Its new route of every signal net ended clean at its
sixth pass (9,813, 2,762, 2,473, 109, 8 and 0 violations), and the round
took 4,046 s. Its own extraction then read setup -2.3 ps and hold +6.3 ps.

The second round's threshold-voltage swap first took the hold cell
``hold7215`` from HB4xp67_R to BUFx4_SL, a cell of another outline, so that
2 nets changed and the round began a new route of every signal net. It was
stopped. Hold cells are now kept from the swap in a round that routes
nothing, and such a round fails if any net changes (commit b42b278). Run
again at that commit on the same database, the round swapped 2 cells and
routed nothing::

    eco: round 2, before repair, setup WNS -2.3 ps, hold WNS 6.3 ps
    eco: 0 nets on changed cells
    eco: no net changed, the routed wires stay

Sign-off's parasitics check then found the nets of the two swapped cells
without wires::

    FAIL  parasitics   0 of 3 items passed, 371 s
            fail SS: 10 of 30491 loaded nets have no or partial parasitics (unrouted or open?): _13072_, _13073_, _13074_, _13075_, _18030_ and 5 more

The resizer's swap within the incremental global route destroys the wires of
the swapped cell's nets. The same two swaps by ``replace_cell`` outside it
kept every wire and gave +2.3 ps. That sign-off run was stopped. A round that
routes nothing now detaches every signal wire from its net for its repair and
attaches it again afterwards, and every ECO round fails on a signal net left
without a wire (commit 050979b). Run again at that commit, round 2 made the
same two swaps, and the final stage read setup +2.3 ps at SS and hold
+6.3 ps at FF on its own extraction, with no pin over a slew or capacitance
limit.

==================================  ===========  ===========
Figure                              R66          R69
==================================  ===========  ===========
Slew pins on OpenRCX before ECO     33           0
Setup before ECO                    -42.8 ps     -48.1 ps
Hold at FF before ECO               -3.0 ps      -2.9 ps
Hold buffers, round 1               290          300
Nets changed, round 1               591          602
Setup after round 1                 -2.2 ps      -2.3 ps
Slew pins after round 1             6            0
Round 2                             none         2 swaps, no route
Setup, final stage                  -2.2 ps      +2.3 ps
==================================  ===========  ===========

Sign-off gives SIGNOFF PASS for the slice on R69 at commit e2c3b58, with
setup +2.3 ps at SS and hold +6.3 ps at FF. The project's own checks on
R69's final database pass: the RC table, every layer from M2 to M5 within
3.1% of OpenRCX (C of M5 1.031), the stage margins (placement -0.1 ps, tree
1.0 ps and global route -25.6 ps more optimistic than sign-off, the last
after its 15 ps margin), the layout figures (utilization 91.5%, clock
arrivals at the 221 port registers from 368.1 to 407.5 ps at SS) and the
scan shift through the slice's 4 chains.

R69's first ECO round ran at commit 79333aa, and its second round and the
later stages at commit 050979b. The changes between the two leave every
step of the first round at the slice as it was, since the slice's first
round swaps, sizes and routes and had no slew pin to swap, so the first
round's database and extraction were kept.

3 The top's ECO
===============

R63's first detailed route ran 3 h 50 min on 8 threads to its 22nd pass,
with 2 violations left, and was stopped at the end of a session. It was
routed again on 10 threads from the same global route, and its passes gave
the same counts (8,010, 1,647, 1,198, 68, 17 and so on). From the 29th pass
to the 63rd one violation was left, and the route ended without violation
after its 64th pass, in 16,914 s.

A top ECO that adds cells would route every signal net again, for several
hours more, so the top's ECO changes threshold voltages only
(``eco_vt_only``, commit b9aa6a7). It leaves route violations as they are,
and it keeps every wire whatever new guides the incremental global route
gives, because no cell moves. Its first start stopped on the check that
such a round changes no net::

    Error: a threshold-voltage round changed the nets _01841_ _12934_ _19879_ _20922_ net696 net9103 net9190 net9293 net9577 pw_valid

The resizer's swap had taken cells to others of the same function and
another outline. Such a cell now becomes the twin of its original cell in
the threshold voltage that the swap chose (commit e057e18). Round 1 then
read::

    eco: round 1, before repair, setup WNS -80.8 ps, hold WNS -16.4 ps
    eco: 484 slew and 0 capacitance violations
    eco: 107 slew drivers moved to SLVT, 345 slew violations left
    eco: 4 cells of another outline put back to their own outline
    eco: no net changed, the routed wires stay

Its setup repair swapped 364 cells and claimed -44.6 ps with 33 endpoints
left, which round 2's own extraction confirmed on the unchanged wires::

    eco: round 2, before repair, setup WNS -44.6 ps, hold WNS -16.4 ps
    eco: 343 slew and 0 capacitance violations

Round 2 swapped 13 more cells and gained nothing. Its worst endpoint is the
enable of a multicast clock gate, which the top keeps from the repairs. The
hold miss at FF and the 343 slew pins need cells that a round without a
route cannot add.

R63's sign-off on R69's slice views and GDS ran at commit e057e18 with
``--record``. Setup at SS read -13.1 ps at one endpoint (``mc_in_valid`` to
the enable of a multicast clock gate), hold at FF -16.4 ps on 17 endpoints,
all scan inputs between multicast stage registers, 273 pins over the slew
limit (worst 0.423 ns), and port-register skew 78.4 ps at SS against
45.5 ps. Its routing check found four nets open and two shorts on M1, at the
inputs of two cells::

    fail opens: 4 of 30903 signal nets open: _03564_ (_32971_/B on M1 at 226.503 119.475 um does not reach _35610_/A), net9142 (_32971_/A on M1 at 226.449 119.475 um does not reach _32728_/C), ...
    fail shorts: 2 shorts: _03564_ to net9142 on M1 at 226.449 119.457 um, _20786_ to _20787_ on V1 at 251.145 229.459 um

Round 1's setup repair had made 2 pin swaps, which move a net to another
input of the same cell while its wire still ends at the old pin. A round
that routes nothing now skips pin swaps and fails if any pin has left its
net (commit 1c077d4). Run again at that commit on the same route, round 1
put 6 cells back to their own outline and kept every pin on its net. On
that database sign-off's routing, lvs and parasitics checks, run alone with
``--only`` in a folder of their own, pass, and slack and electrical read
as before (setup -13.1 ps, hold -16.4 ps at FF, 273 slew pins)::

    PASS  parasitics   3 of 3 items passed, 342 s
    PASS  lvs          7 of 7 items passed, 550 s
    PASS  routing      6 of 6 items passed, 773 s

Flat timing of R63's top (final stage SPEF) with R69's slice (sign-off SPEF)
fails 24 of its items. Every boundary item passes, with boundary setup at
SS +23.0 ps and boundary hold at FF +10.1 ps, where R59 with R54 read
-173.5 and -11.1 ps. Skew between the levels is 99.3 ps at SS, against
125.1 ps. The top's own setup at SS reads -47.0 ps on the final stage's
SPEF, against -13.1 ps on sign-off's extraction, and its hold at FF
-16.4 ps as at sign-off. The 8 drivers of the four open nets have no
parasitics there, so the run is to be repeated on the database of commit
1c077d4.

4 Not run
=========

At this landing the whole sign-off of R63 at commit 1c077d4 was running,
after the checks above. The
hand-off views were not written from R69 or R63, the layout figures and the
stage margins were not run on R63, and no ``make signoff`` from a clean
checkout was run. The hold cell on the term banks' write data that
R66's worst setup path carried was not moved.
