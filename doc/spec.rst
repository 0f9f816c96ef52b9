==========================================
Torgau-TMU specification
==========================================

1 Design
========

Torgau-TMU is the bonded-term migration unit of one node of a 512-node
molecular-dynamics machine. After the integrator has written the node's 1,024
atom positions, the unit walks every bonded term that the node holds, finds the
bounding box of the term's atoms, and keeps the term or sends it to one of the 26
neighbouring nodes. It also takes in the terms that neighbours send, maps their
global atom IDs to local slots and stores them. A 512-bit position multicast from
the particle cache passes through the unit from west to east.

The unit is built as eight identical hardened slices (``tmu_slice``) and a top
level (``tmu_top``) that joins them. Each slice holds an eighth of the node's
terms in ``LANES`` lanes and a full copy of the positions. ``LANES`` is set in
``tmu_pkg`` and is never overridden at an instance.

The behaviour at the ports and registers is specified in the Torgau-TMU
interface specification. This document gives the internal organisation.

``LANES`` is 3, and 2 or 4 would need a new slice floorplan. The main figures at
three lanes are listed in the following table.

==========================  ==============================================================
Quantity                    Value
==========================  ==============================================================
core clock ``clk``          909 ps (1.1 GHz) at SS, 0.63 V, 100 C
register clock ``reg_clk``  4.0 ns, asynchronous to ``clk``
scan shift                  10 ns on both clocks
terms per node              6,144 (8 slices of 3 lanes of 256 entries)
positions                   1,024 slots, 21-bit signed x, y and z
cells                       about 21,000 a slice and 10,000 in the top, 178,000 in all
SRAMs                       65 (8 a slice and 1 in the top)
==========================  ==============================================================

1.1 Steps and phases
--------------------

A step begins with the load phase, in which the integrator writes the node's
positions on ``pw_*``. The top broadcasts each write to the position banks of
every slice and inserts the atom's global ID and slot into the hash table. A
``start`` pulse ends the load phase once the last insert has been written. The
top then sends the six box faces to every slice as two broadcast beats followed
by ``migrate_start``, and every lane scans the terms that it held at that point.
Kept terms go back into their bank, and departing terms go into the slice's
departing buffer, which the top merges onto ``dep_*``.

Arrivals are accepted from the migrate phase until the first position write of
the next step. That write waits in the drain phase until every accepted arrival
has been stored, so that the epoch never advances under a lookup. The port
behaviour, the phase codes and the outcome of every conflict are given in the
Torgau-TMU interface specification, section 3.

1.2 Implementation flow
-----------------------

The flow is the project's own Yosys and OpenROAD Tcl, with one script and one
saved database per stage, driven by make. The stages are tech set-up,
synthesis, floorplan, power grid, placement with scan stitching, clock tree,
global route, detailed route, ECO, finish and views.

The tech set-up is generated from the installed ASAP7 platform. It gives the
layers, tracks, corners, the layer RC table and the cell lists for synthesis,
repair, clock tree and hold. The cell lists only remove cells from the kit's
libraries.

The slice is run first. Its abstract (LEF and one Liberty per corner) is then
written, and the top is run with it. The layer RC table and the setup margins of
placement, clock tree and global route are calibrated on routed runs of both
levels. The RC table must be within 5% of OpenRCX extraction in median over
routed nets longer than 20 um on M2 to M7. After its margin, no stage's worst
slack may be more than 20 ps more optimistic than sign-off.

2 Slice ports
=============

Every slice port is registered inside the slice, and every top-side end of a
slice connection is registered in the top. Flow control between the levels uses
credits, so no ready signal crosses the boundary combinationally. The ports are
listed in the following table.

====================  ====  ======  ==================================================================
Port                  Dir   Width   Function
====================  ====  ======  ==================================================================
``clk``               in    1       core clock
``rst_n``             in    1       synchronous core reset from the top, active low
``bc_kind``           in    2       broadcast kind: 0 idle, 1 position, 2 low faces, 3 high faces
``bc_data``           in    73      position: ``{z, y, x, slot}``. Faces: ``{z, y, x}`` in bits 62:0
``migrate_start``     in    1       one-cycle pulse, begins a scan with the faces already sent
``migrate_done``      out   1       one-cycle pulse, every lane has decided every term it scanned
``term_in_valid``     in    1       arrival beat
``term_in_lane``      in    2       lane of the arrival
``term_in_last``      in    1       0 for bits 63:0 of the term word, 1 for bits 127:64
``term_in_data``      in    64      beat data
``term_in_taken``     out   1       one-cycle pulse, one word of the slice's arrival buffer freed
``lane_freed``        out   LANES   one-cycle pulse per lane, an entry freed by a departure
``term_out_valid``    out   1       departing beat
``term_out_last``     out   1       0 for bits 63:0 of the departing word, 1 for bits 127:64
``term_out_data``     out   64      beat data
``term_out_credit``   in    1       one-cycle pulse, the top freed one beat of its buffer for this slice
``scan_en``           in    1       scan shift enable
``test_mode``         in    1       test mode
``scan_in``           in    4       scan chain inputs
``scan_out``          out   4       scan chain outputs
====================  ====  ======  ==================================================================

The top sends an arrival as two beats on consecutive cycles, low half first,
and only while it holds an arrival credit for the slice. It holds two credits
per slice after reset, takes one for each word and gets one back with each
``term_in_taken`` pulse. The slice sends a departing word as two beats, low half
first, and only while it holds a drain credit. It holds four drain credits after
reset, takes one for each beat and gets one back with each ``term_out_credit``
pulse.

A ``migrate_start`` pulse follows the two face beats. Position beats are sent
only in the load phase, and face beats only ahead of ``migrate_start``, so they
never meet a scan.

3 Clocks and resets
===================

``clk`` runs everything except the register front end, which runs on
``reg_clk`` in the top. No clock is divided or multiplexed, and the slices see
only ``clk``.

The top samples ``rst_n`` with a two-stage synchronizer, for assertion and
release alike, so that no port output changes at an edge of ``rst_n``. The
synchronizer output closes the handshake ports (``arr_ready``, ``pw_ready``,
``dep_valid``) directly, so they are low after the second ``clk`` edge, and a
third register puts the core logic in reset one edge later. The top drives each slice's ``rst_n`` from a register and
sends the slices no request for four cycles after its own release. In
``test_mode`` the synchronized reset is replaced by the ``rst_n`` pin so that
scan can control it. The register domain does the same with ``reg_rst_n`` on
``reg_clk``.

All registers other than the synchronizers use synchronous reset, because no
ASAP7 scan flip-flop has an asynchronous reset. The multicast stages, the
register front end's address, write data and write enable registers, and the
core's request synchronizer, acknowledge and read-data hold registers have no
reset (interface specification, section 5).

3.1 Modes
---------

Three modes are timed, and their names are used in the constraint files and the
sign-off limits. The following table gives the control inputs and the clock
periods of each mode.

=========  =============  ===========  ==============  ==================
Mode       ``test_mode``  ``scan_en``  ``clk`` period  ``reg_clk`` period
=========  =============  ===========  ==============  ==================
func       0              0            909 ps          4.0 ns
capture    1              0            909 ps          4.0 ns
shift      1              1            10 ns           10 ns
=========  =============  ===========  ==============  ==================

3.2 Scan and clock gating
-------------------------

Scan is full, and every chain stays within one clock domain. A slice has four
chains on ``clk``. The top has five, four on ``clk`` and one on ``reg_clk``, so
the unit has N = 37 chains at three lanes (``scan_in`` and ``scan_out``). The
reset synchronizer flops are not scanned, and in ``test_mode`` their output
is bypassed (section 3).

Clock gates are ``ICGx1`` cells, instantiated only through ``tmu_clock_gate``.
Their test enable is driven by ``scan_en`` to keep every gated flop clocked
during shift.

3.3 Timing budget
-----------------

Every slice port is registered inside the slice and every top-side end of a
slice connection is registered in the top. Each path between the levels
therefore runs from flop to flop through at most about 250 um of M6 or M7.

The multicast's input and output paths each carry about 110 um of M6 between
the pin and its stage register in a column channel (section 9.2), and the path
between the two stages about 270 um in a full cycle. The top's clock tree
reaches the channel registers with the same arrival as the spine's registers,
and it drives each slice's clock pin earlier by the slice's own insertion delay
(section 10), so that registers on both sides of a slice boundary see nearly
the same clock arrival. Port budgets count from the mean clock arrival at the
registers, so this latency does not shorten them, but 5% OCV acts on every
picosecond of clock path that two registers do not share. The slice's own tree
is therefore kept short, with an aim of 250 ps at SS.

The bank read into a lane is the tightest path in a slice. The SRAM clock to
output of 218 ps becomes about 240 ps with the 10% derate (section 6). After
uncertainty and OCV, about 600 ps of the 909 ps period is left for the
crossbar, the 4:1 bank select and the setup of the lane's position register. An
input with the 500 ps external budget of the position writes leaves about
350 ps, which covers a buffer and a flop near the pin.

Setup is closed at SS, and hold at SS and FF, with 5% OCV. Before a floorplan is
taken to routing, the worst setup slack after placement at SS must be no worse
than -45 ps (5% of the period), with scan flops, clock gates, OCV and
uncertainty included.

At most 35% of the cells of each level are SLVT, to limit the node's leakage.
Flops and clock buffers are RVT, and repair may use LVT and SLVT.

4 Slice units
=============

The slice contains the units listed in the following table.

======================  ==============================================================================
Unit                    Content
======================  ==============================================================================
``tmu_slice_io``        registers on every slice port
``tmu_pos_store``       four position banks, broadcast write, bank arbiter, read crossbar to the lanes
``tmu_lane``            term bank queue, atom fetch, min and max, midpoint and face compare, decision
``tmu_dep_buffer``      departing buffer with six link regions, stage, write arbiter, drain
``tmu_arrival_buffer``  two arrival words, stored once in each channel
``tmu_slice_ctrl``      faces, start, done
======================  ==============================================================================

4.1 Lane
--------

Each term bank is a circular queue of 256 entries with head, tail and a count
of entries in use. At ``migrate_start`` the lane takes a snapshot of the count
and pops exactly that many terms. A popped entry stays counted until its term is
decided. A kept term is written back at the tail, and a departing term frees its
entry when the departing buffer takes its word (section 4.2). Arrivals are
written at the tail. The bank's single port is shared by pops, kept write-backs
and arrival writes. Pops are read ahead into a small buffer so that the next
term's first atom can be requested in the cycle after the current term's last
grant.

The lane requests the position banks of its current term's unread atoms. In
each cycle the bank arbiter grants every lane at most one read, as a maximum
matching of lanes to banks. Lanes with fewer unread atoms come first, and
priority rotates only between ties. For example, with lane A wanting banks 0 or
2, lane B bank 0 and lane C bank 1, all three are granted. The granted slot's
bank (``slot[1:0]``) and address (``slot[9:2]``) are registered into the SRAM.
In the next cycle the SRAM output passes the 4:1 bank select into the lane's
position register, and in the cycle after that the minimum and maximum
registers update. Both of these are single-cycle paths. The midpoint, the face
compare and the decision are pipelined after the last atom.

A full node holds 256 terms in each lane (6,144 terms in 24 lanes). The
workload mix of 20% bonds, 40% angles and 40% dihedrals averages 3.2 atoms a
term, so a lane needs about 820 cycles at one atom a cycle. A lane without a
grant waits a cycle, and the pipeline adds a few cycles after the last term. The
scan must end within 1,000 cycles of ``start`` while the atoms of each term lie
in distinct random, consecutive or nearby slots. The workload run of the
testbench measures it with distinct random slots (``migrate_cycles``). When the
atoms of every term share ``slot[1:0]``, each term reads a single bank, and
lanes whose current terms fall on the same bank wait for each other. In
simulation of the RTL at commit 2cd320b, the scan of a full node took the
cycles listed in the following table.

==========================================  ==============
Slot layout                                 Cycles
==========================================  ==============
distinct random slots                       913 to 928
consecutive slots                           886 to 911
nearby atoms                                935 to 974
all atoms of a term on one ``slot[1:0]``    1,099 to 1,116
==========================================  ==============

4.2 Departing buffer
--------------------

The departing buffer is one 256x128 SRAM with six regions of 42 words, each a
circular queue, one per first link. Lanes 0 to ``LANES`` - 2 write through a
shared stage register (``tmu_dep_stage``), and the last lane writes into the
SRAM directly. At three lanes, lanes 0 and 1 in channel A use the stage, so only
the stage's word crosses to the SRAM in channel B (section 8.1).

The stage takes one word a cycle from its lanes in rotation, when it is empty or
when its word is written in the same cycle. Its word and region are loaded only
then, and have no reset. The SRAM takes at most one write a cycle, from the
stage or from the direct lane. When both wait they alternate, because the last
winner gives way. A full stage that loses the write takes no new word.

A lane's departure is granted when the stage takes its word or the SRAM writes
it, and the lane frees its entry in that cycle. A word counts against its region
from the grant, so a word in the stage holds one of the 42 entries. A lane whose
region is full by this count keeps its term. The stage and the direct lane can
each be granted a word in one cycle. While the direct lane writes into a region
with one entry left, the stage therefore takes no word, whatever its region.

Writes go before drain reads in the single port. A full stage always has a
write, so the drain never reads while a counted word is still in the stage. The
drain reads its regions in rotation, one word at a time, and sends each word as
two beats.

The cycles of one word, granted in cycle t with no other write waiting, drain
credits free and its region next in the rotation, are listed in the following
table. The beats are those at the buffer's output, and the slice's port
register adds one cycle. A staged word leaves one cycle later than a direct one.

=====  ==================================  ==================================
Cycle  Lanes 0 to ``LANES`` - 2            Last lane
=====  ==================================  ==================================
t      grant, entry freed, into the stage  grant, entry freed, SRAM write
t+1    SRAM write                          SRAM read
t+2    SRAM read                           read data into the hold register
t+3    read data into the hold register    low beat
t+4    low beat                            high beat
t+5    high beat
=====  ==================================  ==================================

Under constant demand the stage and the direct lane each get half of the
writes, so at three lanes lanes 0 and 1 get a quarter each.

4.3 Arrival buffer
------------------

The arrival buffer holds the two words for which the top can hold arrival
credits. Each half of a word is loaded from its beat through a clock gate of
its own. The words are stored twice, once in each channel, and both copies are
loaded by the same beats. Lanes 0 to ``LANES`` - 2 read the copy in channel A
and the last lane reads the copy in channel B, so only the 64-bit beat crosses
the macro columns to the last lane, in the strip, and not the 128-bit word.

5 Top units
===========

The top contains the units listed in the following table.

===================  ===============================================================================
Unit                 Content
===================  ===============================================================================
``tmu_mc_pipe``      the two multicast stages, clock-gated by valid in groups of 64 bits
``tmu_pw_path``      position write input, broadcast to the slices, hash insert
``tmu_hash``         2048x39 table, insert and pipelined lookup with linear probing, epoch, clear
``tmu_arr_path``     arrival input, up to four lookups per term, lane credits, spread to lanes
``tmu_dep_merge``    round-robin merge of the eight departing buffers onto ``dep_*``
``tmu_regs``         register front end on ``reg_clk``, crossing, register file on ``clk``
``tmu_ctrl``         phases, start and done, error and status, reset sequencing
===================  ===============================================================================

5.1 Multicast stages
--------------------

Each multicast stage has one clock gate for every 64-bit group of the word,
enabled by the stage's valid. The gates of a group are placed with its
registers, so each gate is clocked close to them. With one gate for all 512
bits (run R17), the gate sat at the root of a subtree that spanned the spine,
was clocked 375 ps ahead of the registers at SS, and the enable from
``mc_in_valid`` missed the gate's setup by 82 ps.

The valid pins stand in the middle of the west and east edges, so that each
stage's enable reaches the gates at both ends of its channel over at most
half the die height. With ``mc_in_valid`` at the north end of the west edge,
the enable ran 307 um to the farthest gate and missed its setup by 77.9 ps on
routed estimates (run R49).

5.2 Hash table
--------------

A hash entry holds the global ID in bits 18:0, the slot in bits 28:19 and the
epoch in bits 38:29. An entry whose epoch differs from the current one is free.
The home index of a global ID ``g`` is ``g[10:0] ^ {g[18:11], g[18:16]}``, and
probing is linear, modulo 2,048. An insert reads from the home index until it
finds a free entry or an entry with the same global ID, and writes there. A
lookup issues one probe read per cycle, interleaving the atoms of a term, and
ends for an atom at its entry (a hit) or at a free entry (a miss).

A step writes at most 1,024 global IDs, so the table is at most half full.
Filling it to half load with linear probing costs 1.5 probe reads per insert on
average. With its write, an insert takes about 2.6 cycles, and the 1,024
position writes of a step take about 2,700 cycles, throttled by ``pw_ready``. A
hit at half load also takes 1.5 probes on average, so a term of 3.2 atoms needs
about 4.8 probe reads, or about 5 cycles.

5.3 Network buffering
---------------------

At 5% departures a node sends about 307 words a step (5% of 6,144 terms) and, in
steady state, receives about as many. At about 5 cycles a term, a step's
arrivals need about 1,540 cycles of the hash table, which is longer than the
scan. ``arr_ready`` is low for the whole load phase (about 2,700 cycles), for a
clear (2,048 cycles), in the drain phase, and on a full node until terms
depart. Even while it is high, the unit takes about one term in 5 cycles.

The network interface must hold every word that is offered while ``arr_ready``
is low. In the worst case this is a whole step's arrivals, about 310 words of
128 bits (about 40 kbit), unless the network itself holds them back. The
departing side needs no buffer outside the unit, because each slice keeps 42
words for each link. If ``dep_ready`` stays low, a full region makes its terms
stay at the node until the next step, so no term is lost.

5.4 Departure merge
-------------------

``tmu_dep_merge`` holds two words for each slice and an output queue of three
words, about 3,000 flops in the spine. A slice sends each word as two beats
under drain credits (section 2). The merge counts a word into its buffer when
the high beat arrives, and it returns the word's two credits as pulses on
consecutive cycles once the word has been chosen. The four drain credits of a
slice are therefore exactly the two words that the merge holds for it, and a
beat never finds its half of the buffer in use.

The choice is round-robin over the slices that have a complete word. It skips
the slice chosen in the cycle before, whose word leaves the buffer only then.
``dep_ready`` arrives 410 ps after the clock edge (section 7.2), so it drives
only the load enables of the output queue. The choice works from the queue's
registered fill level, counted with the word chosen in the cycle before.

The cycles of one word are listed in the following table. Its low beat leaves
the slice's departing buffer in cycle t, and the merge chooses it as soon as it
is complete.

======  ==================================================================
Cycle   Event
======  ==================================================================
t       low beat at the departing buffer's output, one drain credit taken
t+1     low beat in the slice's output register, high beat issued
t+2     low beat in the merge's beat register
t+3     high beat in the merge's beat register
t+4     word complete in the merge's buffer and requested
t+5     word chosen, two credits owed
t+6     word at the head of the output queue (``dep_valid``)
t+7     first ``term_out_credit`` pulse from the merge's credit register
t+8     first credit in the slice's input register, second pulse
t+9     first credit usable by the slice's drain
t+10    second credit usable
======  ==================================================================

A drain credit thus returns R = 9 cycles after the beat that took it. The loop
is made of the slice's output register, the merge's beat register, one cycle in
which the low half waits for its high half, the buffer, the choice register, the
owed count, the merge's credit register, the slice's input register and the
slice's credit counter.

A slice with B words of buffering in the merge holds 2B drain credits, and each
credit carries at most one beat in R cycles. The slice's port carries one beat
a cycle, which is one word in two cycles (Torgau-TMU interface specification,
section 6). One slice draining alone therefore sustains::

    r(B) = min( B / R , 1/2 )   words a cycle

With k slices draining and every word chosen once it is complete, ``dep_*``
carries min(k r(B), 1) words a cycle. The rates for one to five words a slice
are listed in the following table. The last column gives the cycles that one
slice needs for its last N words when the other slices have finished.

====  ==============  ===============  ======================  ==================
B     r(B)            Slices for one   Rate with all eight     Last N words of
      (words/cycle)   word a cycle     slices (words/cycle)    one slice (cycles)
====  ==============  ===============  ======================  ==================
1     1/9 (0.111)     9                8/9 (0.889)             9 N
2     2/9 (0.222)     5                1                       4.5 N
3     1/3 (0.333)     3                1                       3 N
4     4/9 (0.444)     3                1                       2.25 N
5     1/2 (0.500)     2                1                       2 N
====  ==============  ===============  ======================  ==================

The output queue must hold one word at the port and take one chosen word in
every cycle. The choice cannot see ``dep_ready``, and a chosen word reaches the
queue in the cycle after its choice. At one word a cycle the queue therefore
holds one word and has one on its way, and the third entry takes the word
chosen in the cycle in which the port stalled. With a queue of two words, a
word would be chosen only while the queue held at most one word counted with
the word in flight, and the port would carry two words in three cycles.

While ``dep_ready`` is low, the queue fills to three words, the merge's buffer
to B words for every slice, and every slice spends its credits. When
``dep_ready`` rises in cycle m, the three queued words leave in cycles m to m+2,
and the first word chosen after the release reaches the port in cycle m+3, so
the port runs without a gap. A buffer word chosen in cycle c is replaced by a
word that can be chosen in cycle c+9 at the earliest. The 8B words held at the
release then cover the port if 8B is at least 9, which is the same condition as
for steady drain.

Two words a slice and a queue of three words are thus the least that keep
``dep_*`` at one word a cycle with all eight slices draining, and also directly
after ``dep_ready`` has been held low. One word a slice would save 1,024 flops
and hold the port to 8/9 of a word a cycle. A queue of two words would save 128
flops and hold it to 2/3. Two words a slice keep the full rate only while at
least five slices hold departures. At the end of a step, when one or two slices
hold the last departures, they drain at 2/9 or 4/9 of a word a cycle. The last
42 words of one region in a single slice then take about 190 cycles, against
about 380 with one word a slice and 84 at the slice's own port rate (five words
a slice). ``done`` does not wait for the drain, and a lane's entry is freed
when the departing buffer takes the word (Torgau-TMU interface specification,
sections 3.2 and 3.3). The slow tail therefore delays only the arrivals at the
neighbouring nodes.

These rates hold while the departing buffer has a read ready in every cycle in
which a credit is free. During a scan, writes of decided terms take the
buffer's single port first (section 4.2), and the drain can then fall below
r(B).

The rates were measured by the testbench's ``dep_bursts`` run on the RTL of
commit bf26e93. Each lane holds 64 terms, of which all depart in slice 0, three
quarters in slice 1 and half in slices 2 to 7 (912 words). No region receives
more than 33 words, so no term is kept. ``dep_ready`` is low from ``start``
until 100 cycles after ``done`` (a scan of 239 cycles). It then rises for bursts
of 8, 8, 8, 8, 16, 16, 32, 32 and 64 cycles, each followed by 8 low cycles, and
stays high afterwards. The results are listed in the following table beside the figures that the
derivation gives.

==========================================  ===========  =========
Figure                                      Derived      Measured
==========================================  ===========  =========
words in the 192 high cycles of the bursts  192          192
longest run of back-to-back departures      about 576    579
two slices left, words in cycles            96 in 216    96 in 214
one slice left, words in cycles             47 in 212    47 in 210
last departure after the release (cycles)   about 1,270  1,264
==========================================  ===========  =========

The buffering therefore stays as it is, and the merge is not cut down.

6 Memories
==========

All 65 SRAMs are ASAP7 fakeram macros behind one wrapper per type, as the
following table shows.

=======================  ======================  ======================  =============  =========  =====
Use                      Macro                   Wrapper                 Size (um)      Per slice  Total
=======================  ======================  ======================  =============  =========  =====
term bank, one per lane  ``fakeram_256x128``     ``tmu_sram_256x128``    16.72 x 84.0   3          24
departing buffer         ``fakeram_256x128``     ``tmu_sram_256x128``    16.72 x 84.0   1          8
position bank            ``fakeram_256x64``      ``tmu_sram_256x64``     16.72 x 42.0   4          32
hash table (top)         ``fakeram7_2048x39``    ``tmu_sram_2048x39``    20.33 x 166.6  0          1
=======================  ======================  ======================  =============  =========  =====

The macros return read data in the cycle after the address, 218 ps after the
clock edge, and need 50 ps of setup on their inputs. Their read data is
undefined after a cycle without access, so the design uses it only in the cycle
after a read. All signal pins are on the left edge on M4, and the macros block
M1 to M4.

The kit's Liberty for these macros is a typical-only view. Every figure that
rests on it is an estimate and carries a 10% derate.

The IR analysis takes 2.0 mW for each 256x128 and 1.2 mW for each 256x64 macro,
which makes 12.8 mW of macros in a slice. The hash table is taken at 2.0 mW, the
larger of the two figures, until its own power has been derived.

The kit's Verilog model of these macros ORs the write data into the stored word
instead of replacing it, so it must not be used where stored data is checked.


7 Timing constraints
====================

Each level has one SDC file, written in ps and fF like the ASAP7 Liberty views.
The file is read once for each mode of section 3.1. Sign-off gives the mode in
``SIGNOFF_MODE`` and the implementation flow in ``TMU_MODE``. Without either,
the mode is ``flow``, which has the clocks of func mode and leaves ``scan_en``
and ``test_mode`` free. One run of the flow then sees the functional paths, the
shift paths and the reset paths of test mode, and repairs hold on all of them.

Port delays count from the mean clock arrival at the registers of their clock,
so that a port budget keeps its meaning once the clock tree is built. Every
minimum port delay is 0. The file names the register nearest that mean as it
is read, so the routed stages of the flow read their parasitics before the
file.

The slice's timing views are written in flow mode with ``TMU_VIEWS`` set to 1.
The slice's file then sets no port drivers or loads, because
``write_timing_model`` would fold them into every arc of the views.

7.1 Clocks and derating
-----------------------

The uncertainty and derates in the following table apply in every mode.

=======================  ======  ====
Item                     Setup   Hold
=======================  ======  ====
``clk`` uncertainty      30 ps   8 ps
``reg_clk`` uncertainty  120 ps  8 ps
cell and net derate      1.05    0.95
fakeram macro derate     1.10    0.90
=======================  ======  ====

The fakeram macros take twice the derate of the other cells because their only
timing view is typical (section 6).

7.2 Top ports
-------------

Every input of the top, the clocks included, is driven by a
``BUFx4_ASAP7_75t_R``, and every port is loaded with 10 fF. The outside delays
of the functional ports are given in the following table. They apply in every
mode.

===========  ========  ========  =========================================
Clock        Input     Output    Ports
===========  ========  ========  =========================================
``clk``      365 ps    365 ps    ``mc_in_*``, ``mc_out_*``
``clk``      410 ps    410 ps    ``arr_*``, ``dep_*``, ``start``, ``done``
``clk``      500 ps    500 ps    ``pw_*``
``reg_clk``  1,600 ps  1,600 ps  ``rp_*``
===========  ========  ========  =========================================

7.3 Slice port budgets
----------------------

A slice port and the top register at its other end are joined by at most
250 um of M6 or M7. The top drives each slice input from its register through
one buffer of at least ``BUFx4_ASAP7_75t_R`` strength and no repeater, and
wires each slice output to its register without a repeater. The slice budgets
hold only while the top keeps to this.

The budgets are derived at SS with the 5% derate. The top register is an
``SDFHx1_ASAP7_75t_R``, and the wire is 250 um of M6 at 11.9 ohm and 0.176 fF
per um, the slower of the two layers. The terms are given in the following
table.

========================================  ======  ======
Term                                      Input   Output
========================================  ======  ======
top register clock to output              71 ps
wire delay beyond the driver              71 ps   71 ps
top register setup time at a 270 ps slew          81 ps
clock skew between the levels             30 ps   30 ps
sum                                       172 ps  182 ps
budget                                    175 ps  185 ps
========================================  ======  ======

The driver's own delay is not part of the input budget, because the slice's
timing adds it from the driving cell and the load. Every slice port except
``clk`` is therefore driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 45 fF,
which is 250 um of M6 and one register pin. The skew allowance of 30 ps covers
the difference between the clock at the top's registers and at the slice's,
which the top's tree balances only through the slice's timing view.

A minimum delay of 0 is on the safe side for hold. At FF the earliest input
arrives after 29 ps of clock to output and 59 ps of wire, and the top
register's hold time on a slice output is -12 ps.

The resulting budgets are listed in the following table. ``rst_n`` comes from
a top register and is timed like the other inputs.

=========  ======  ==========================================================================
Direction  Delay   Ports
=========  ======  ==========================================================================
in         175 ps  ``rst_n``, ``migrate_start``, ``bc_kind``, ``bc_data``, ``term_in_valid``,
                   ``term_in_lane``, ``term_in_last``, ``term_in_data``, ``term_out_credit``
out        185 ps  ``migrate_done``, ``term_in_taken``, ``lane_freed``, ``term_out_*``
=========  ======  ==========================================================================

7.4 Test ports
--------------

Chain ``k`` of slice ``s`` is bit ``4s + k`` of ``scan_in`` and ``scan_out`` at
the top. Chains 32 to 35 are the top's own on ``clk``, and chain 36 is the
top's on ``reg_clk``. In shift mode the tester keeps 3 ns of the 10 ns cycle on
each side for its edge placement and the board. In the other modes the test
ports carry nothing at speed and are given 10% of the period, so that their
paths stay timed. The slice's test ports come straight from the top's pins,
which may be 400 um away. Two ``BUFx4_ASAP7_75t_R`` repeaters cover that
distance in 340 ps at SS, so the slice adds 350 ps to the top's delay. The
delays are given in the following table.

=====  ===========  ========  ===========  =================================================================
Level  Clock        Shift     Other modes  Ports
=====  ===========  ========  ===========  =================================================================
top    ``clk``      3,000 ps  91 ps        ``scan_in[35:0]``, ``scan_out[35:0]``, ``scan_en``, ``test_mode``
top    ``reg_clk``  3,000 ps  400 ps       ``scan_in[36]``, ``scan_out[36]``
top    ``clk``      3,000 ps               ``rst_n``
top    ``reg_clk``  3,000 ps               ``reg_rst_n``
slice  ``clk``      3,350 ps  441 ps       ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
=====  ===========  ========  ===========  =================================================================

7.5 Exceptions
--------------

The exceptions of both levels are listed in the following table. No other path
is excluded from timing.

====================  =====  ============================================================  ==============================================================
Modes                 Level  Exception                                                     Reason
====================  =====  ============================================================  ==============================================================
func, capture, shift  both   ``test_mode`` and ``scan_en`` held by case analysis           the values of the mode (section 3.1)
capture               top    ``rst_n`` and ``reg_rst_n`` held at 1                         the test program holds both resets high in capture cycles, and
                                                                                           the reset bypass of test mode is timed in shift mode
shift                 top    hold not checked from ``rst_n`` and ``reg_rst_n`` to the      test mode selects the pins in place of the synchronizers'
                             first stages of their synchronizers                           outputs, so no register behind the first stages is observed
func                  top    ``set_max_delay`` of 909 ps without clock latency from        asynchronous pins that enter through two-stage synchronizers
                             ``rst_n`` and ``reg_rst_n``, with hold not checked            (section 3)
flow                  top    the same bound from ``rst_n`` and ``reg_rst_n``, to register  the test-mode bypass also reaches the handshake outputs, whose
                             inputs only                                                   output delays would leave the bound nothing
flow                  top    setup not checked from ``rst_n`` to every output              these paths are timed in shift mode, because at the functional
                                                                                           clock the outputs see ``rst_n`` only through the test-mode
                                                                                           bypass
flow                  both   setup not checked from ``scan_en`` and ``test_mode``          no signed-off mode times either pin at the functional clock.
                                                                                           Their setup is timed in shift mode, so that repair does not
                                                                                           chase the fan-out of ``scan_en`` to every clock gate
all                   top    ``set_max_delay`` of 909 ps without clock latency between     the clocks are asynchronous, and every crossing is a
                             ``clk`` and ``reg_clk`` both ways, with hold not checked      synchronizer or held data qualified by one
====================  =====  ============================================================  ==============================================================

The test program must therefore keep ``rst_n`` and ``reg_rst_n`` high from the
last shift cycle before a capture to the first shift cycle after it.


8 Slice floorplan
=================

The slice is a rectangle with all its signal pins on the south edge, which
faces the row channel of the top. Four macro columns stand on a port strip that
runs along this edge. Each column holds a 256x128 macro over a 256x64 macro,
with a routing corridor of 15.12 um between them, 141.12 um in all. The columns
form two facing pairs around two lane channels, and every macro's pin edge faces
a channel. The macros block M1 to M4, and M5 runs north to south over them, so
no wire can cross a column. Every net between the two channels therefore runs
through the port strip or through the corridor. The port strip also holds the
port registers.

The slice is taller than it is wide, so the pin edge is its shorter edge. The
floorplan script finds the macros by cell and instance path and derives the
outline from the synthesized netlist. It writes the width and height to
``build/flow/tmu_slice/reports/outline.txt``, where the top's floorplan reads
them. The arrangement holds for ``LANES`` = 3 only.

8.1 Macro columns
-----------------

The columns are listed from west to east in the following table, with the
orientation of each macro and the west edge of each column in the slice's own
frame. The west column of each pair
is mirrored about the vertical axis (MY), which moves its pins to its east edge.
The north macro of every column is also mirrored about the horizontal axis (MX,
or R180 together with MY), which brings its write data, address and control
pins down to the corridor. Columns 2 and 3 abut. The south macro of each column
starts at the top of the strip (y = s), and the north macro 57.096 um higher.
The north macro's pins then lie 0.024 um, half an M4 pitch, off the grid of the
south macro's pins, so the north macro ends that much below the top of the
column.

======  ================================  ================================  ===========  ======  ======  =======
Column  North macro                       South macro                       North        South   x (um)  Channel
======  ================================  ================================  ===========  ======  ======  =======
1       ``g_lane[0].u_lane.u_term_bank``  ``u_pos_store.g_bank[0].u_bank``  R180         MY      0.27    A
2       ``g_lane[1].u_lane.u_term_bank``  ``u_pos_store.g_bank[1].u_bank``  MX           R0      32.96   A
3       ``g_lane[2].u_lane.u_term_bank``  ``u_pos_store.g_bank[2].u_bank``  R180         MY      49.68   B
4       ``u_dep_buffer.u_buffer``         ``u_pos_store.g_bank[3].u_bank``  MX           R0      82.37   B
======  ================================  ================================  ===========  ======  ======  =======

Channel A holds lanes 0 and 1, and channel B holds lane 2 and the departing
buffer's logic. The lanes of a channel read the two position banks that face
it locally, and the other two across the strip or the corridor.

8.2 Corridor
------------

The corridor runs across the slice between the two macros of every column,
from y = s + 42.0 um to y = s + 57.096 um. It has no rows over the columns, and
so no cells and no rails there, which leaves all its M2 and M4 tracks to
signal wiring. The rows of the channels run through it.

The corridor carries the nets that join the two channels at the height of the
north macros. These are chiefly the departing words of lanes 0 and 1 on their
way to the departing buffer. Before the arrival buffer had a copy in each
channel (section 4.3), the arrival word on its way to the term bank of lane 2
used it too. Without the corridor these nets could only turn down to the strip,
up to 80 um away, and the global router took the straight path over columns 2
and 3 for 358 nets instead, where no horizontal layer is free. With the north
macros turned upside down, their write pins lie 6 um to 45 um above the
corridor rather than 39 um to 78 um.

About 460 nets need the corridor. A corridor of 10.8 um was full with about 330
of them, and another 127 spilled over the columns beside it. The corridor's
height is the smallest multiple of 2.16 um that holds 460 wires after the
router's reserve of 30%. At 15.12 um it holds 392 M2 and 315 M4 tracks, or 495
after the reserve.

The arrival buffer's copy removes the 128 bits of the arrival word from these
nets, so about 330 remain. This count is an estimate from the netlist. The
corridor keeps its height, because the spare tracks take the global router's
detours.

8.3 Outline
-----------

The outline follows from the cell area of the synthesized netlist and a
starting utilization of 52% of the row area outside the macro halos. The
quantities are defined in the following table.

=======  ================================================  ================
Symbol   Quantity                                          Value
=======  ================================================  ================
A        cell area of the synthesized netlist, no taps     from the netlist
u        starting utilization                              0.52
w        column width                                      16.72 um
h        column height (84.0 um + 15.12 um + 42.0 um)      141.12 um
e        core inset on every side, one row                 0.27 um
h_x      row halo beside a column                          2.0 um
h_y      row halo below a column                           2.16 um
c        channel width between facing macros               derived
s        strip height, from the south edge to the columns  derived
P        M5 strap pitch of each supply net                 4.32 um
W, H     outline width and height                          derived
=======  ================================================  ================

The width holds four columns, two channels and the inset, and the row area R
outside the halos is made of the two channels beside the columns and the strip
below them::

    W = 4 w + 2 c + 2 e
    R = 2 (c - 2 h_x) (h + h_y) + (W - 2 e) (s - h_y - e)
    R >= A / u

W is the smallest multiple of P that gives a channel of at least 18 um. If the
strip would then be over 24 um, W grows while the channel stays within 20 um,
and beyond that the strip grows. The strip is at least 18 um. At 24 P the
channel is 18.13 um and the next step would pass 20 um, so in practice the
width is fixed and the strip takes up any change of the cell area.

H is s + h + e rounded up to a multiple of 2.16 um, and the columns then end at
the highest multiple of 0.048 um under the top of the core. 2.16 um is the least
common multiple of the row height (0.27 um) and the M4 pitch (0.048 um), so the
rows fill the core and every macro pin lies on an M4 track. Any multiple of P is
also a whole number of sites (0.054 um) and of M5 tracks.

The channel width is set by the vertical wiring of the lanes. In a channel of
15.97 um (run R15), 547 nets crossed channel B at the height of the term banks,
against about 540 tracks on M3 and M5 after the router's reserve of 30%. The
global router sent the rest over the columns, with 3,420 overflow.

The outline for the current netlist (run R16) is given in the following table.
It is the block outline at RTL freeze.

=====================  ==================
Quantity               Value
=====================  ==================
cell area A            2,918 um2
outline W x H          103.68 x 159.84 um
channel c              18.13 um
strip s                18.43 um
row area R             5,684 um2
utilization A / R      51.3%
=====================  ==================

8.4 Rows, halos and taps
------------------------

The core is inset by one row height on every side, so that the outer rails and
their vias lie inside the die and no rail ends on the die edge. Rows are removed
within 2.0 um of a column's sides and 2.16 um (8 rows) below it, and from the
corridor over the columns. The side halo keeps cells off the macro pins, which
are reached on M4. The outer columns are flush with the west and east edges of
the core, columns 2 and 3 abut, and all columns end at the top of the core, so
no row sliver is left beside a macro.

Tap cells (``TAPCELL_ASAP7_75t_R``) stand every 25 um in each row and at both
ends of every row segment, which includes the short rows of the channels. A
script adds taps to any row segment that the tap command leaves without one.
Every site is then within 12.5 um of a tap along both of its wells, against the
limit of 30 um.

In the strip under columns 2 and 3, placement density is limited to 50%,
because the nets between channel A and channel B that do not take the corridor
cross there.

8.5 Routing layers
------------------

Signal routing uses M2 to M5, and nothing of the slice lies above M5. M1 takes
no signal routing, because its tracks run north to south and the M1 rails cross
them at every row boundary.

The global router closes its top routing layer over every macro that blocks the
layer below. With M5 as its top layer, it would lose M5 over the macros, which
hold 38% of the slice's M5 tracks. The router is therefore given M6 as its top
layer with no capacity, and no wire is routed on M6. The global-route trial
reserves 30% of the tracks on M2 to M5.

A macro obstructs all of M4, so a signal that turns down from M5 over a macro
has no legal landing, and a macro pin can be reached only by M4 from the
channel. M5 is therefore closed to routing over 8 um of each SRAM on its pin
side and 0.096 um beyond its pin edge. The global router otherwise runs nets
on M5 over the macro and steps sideways to the pins in the last gcells, where
no horizontal track exists. The step left 63 gcells of overflow with a 2-um
strip (run R40) and 100 with a 0.3-um strip (run R42), and the detailed
router turned such steps into M4 shorts (run R41). Closed over the whole SRAM
(run R37), the keep-out routed with no violation, but the clock tree then had
no way over a macro column and ran round the columns on M2 and M3. With 8 um
closed (run R43), the global route has no overflow, the detailed route ends
with one M3 spacing error outside the keep-out, and the tree nets keep to M4
and M5 over the open half.

8.6 Pins
--------

All 228 signal pins are on M5 on the south edge. Each pin is 0.024 um by 0.24
um, lies on an M5 track and keeps 0.12 um of space to the supply straps and 1.0
um to the corners. ``clk`` is in the middle of the edge. The other ports are
grouped by function, and the groups are listed from west to east in the
following table. Each bus runs from bit 0 in the west.

==========  ================================================================  ====
Group       Ports                                                             Pins
==========  ================================================================  ====
broadcast   ``bc_kind``, ``bc_data``                                          75
control     ``rst_n``, ``migrate_start``, ``migrate_done``                    3
arrival     ``term_in_valid``, ``term_in_lane``, ``term_in_last``,            68
            ``term_in_data``
clock       ``clk``                                                           1
departure   ``term_out_valid``, ``term_out_last``, ``term_out_data``          66
credits     ``term_in_taken``, ``lane_freed``, ``term_out_credit``            5
scan        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``             10
==========  ================================================================  ====

The broadcast, control and arrival groups are spread evenly over the west half
of the edge, and the departure, credit and scan groups over the east half.

8.7 Power grid
--------------

The grid is listed in the following table. The M5 straps run the full height of
the slice and over the macros, and they are the slice's ``VDD`` and ``VSS``
pins, which the top joins by via stacks from its M8 straps.

=====  =================================  ==========  ==============================================
Layer  Use                                Width (um)  Position
=====  =================================  ==========  ==============================================
M1     rails on every row boundary        0.018       every 0.27 um, nets alternating
M2     rails over the M1 rails            0.018       as M1
M5     straps from south to north edge    0.12        ``VSS`` at 1.068 + 4.32 k um, ``VDD`` 2.16 um
                                                      east of each
=====  =================================  ==========  ==============================================

Vias join M1 to M2 along the rails, M2 to M5 by stacks where a strap crosses a
rail of its net, and M4 to M5 where a strap crosses the M4 supply stripes of a
macro. About four straps of each net cross every macro.

The strap pitch is set by the drop along the straps. The top's M8 straps cross
the slice at most 20 um apart and feed the M5 straps only there. A strap that
draws a current j per um between two feed points L apart drops j r L^2 / 8 at
its middle, with r its resistance per um. With the 12.8 mW of macros
(section 6) and about 10 mW of logic, a slice draws about 33 mA on each rail
at 0.7 V. Over 23 straps of each net and about 164 um of height, j is about
8.7 uA/um, and r is 3.9 ohm/um for M5 at 0.46 ohm a square. The drop is then
1.7 mV (0.24%), which leaves most of the slice's 1% for the vias and rails. The
straps take 6 of every 90 M5 tracks. A pitch of 8.64 um would free half of them
and double the drop.


9 Top floorplan
===============

The top is a rectangle of 1.5:1 with its long side from west to east. The eight
slices stand in four columns and two rows around a central spine, which runs
the full height and holds the hash SRAM, the top logic and the slice interface
registers. The multicast's first stage stands in the west column channel and its
second stage in the east column channel. A row channel of 11.88 um separates the
two rows, and every slice's pin edge faces it. The west half is placed R0 in
the north row and MX in the south row, and the east half is mirrored (MY and
R180), so that each slice's spine side faces the spine. The slice buses run
along the row channel into the spine.

The floorplan script finds slice i as instance ``g_slice[i].u_slice`` and the
hash SRAM as ``u_hash.u_table.u_macro``, and it reads the slice size and pins
from the slice's LEF. It writes the die size, the slice origins and
orientations, the channel widths and the M8 pair lines to
``build/flow/tmu_top/reports/floorplan.txt``.

9.1 Outline
-----------

The quantities of the outline are defined in the following table.

=======  ===============================================  ==================
Symbol   Quantity                                         Value
=======  ===============================================  ==================
W_s      slice width, from its LEF                        99.36 um
H_s      slice height, from its LEF                       166.32 um
c        column channel, at most 12 um                    11.952 um
r        row channel, 44 rows                             11.88 um
A        standard cell area of the top's netlist          at least 2,500 um2
u        utilization of the spine's rows                  0.50
W_m      hash SRAM width                                  20.33 um
H_m      hash SRAM height                                 166.6 um
h        halo around every macro                          1.08 um
S        spine width                                      derived
W, H     die width and height                             derived
=======  ===============================================  ==================

The die and spine follow from these quantities::

    H = 2 H_s + r
    S = max( (A / u + (W_m + 2 h) (H_m + 2 h)) / H ,  1.5 H - 4 W_s - 2 c )
    W = 4 W_s + 2 c + S

The first term of S holds the top's cells beside the SRAM and its halo, and the
second gives the die its aspect. The script starts the column channels at
11.934 um, 12 um less one M5 pitch, because each column then moves by less than
one pitch so that the slice pins lie on the top's M5 tracks. The west columns
are counted from the west edge and the east columns from the east edge. The
results for the current netlist and slice outline are listed in the following
table.

==============================  ====================
Quantity                        Value
==============================  ====================
A                               3,093.3 um2
S for the cells                 30.1 um
S for the aspect                58.7 um
S                               58.68 um
die                             497.34 x 331.56 um
aspect                          1.500
==============================  ====================

The aspect sets the spine at present (run R18). A spine sized for the cells
alone would give a die of about 469 x 332 um at 1.41:1.

9.2 Placement
-------------

The slices and the hash SRAM are placed as the following table shows, with the
lower left corner of each bounding box.

==========================  ======  =====  ===========  =======  =======
Instance                    Column  Row    Orientation  x (um)   y (um)
==========================  ======  =====  ===========  =======  =======
``g_slice[0].u_slice``      1       north  R0           0.000    171.720
``g_slice[1].u_slice``      2       north  R0           115.632  171.720
``g_slice[2].u_slice``      3       north  MY           277.992  171.720
``g_slice[3].u_slice``      4       north  MY           393.624  171.720
``g_slice[4].u_slice``      1       south  MX           0.000    0.000
``g_slice[5].u_slice``      2       south  MX           115.632  0.000
``g_slice[6].u_slice``      3       south  R180         277.992  0.000
``g_slice[7].u_slice``      4       south  R180         393.624  0.000
``u_hash.u_table.u_macro``  spine          R0           256.582  82.512
==========================  ======  =====  ===========  =======  =======

The multicast's registers are placed by script before global placement and
fixed there. Each stage register stands in the channel row nearest its bit's
pin, with its port buffer beside it on the pin's side, so the wire between pin
and buffer is the straight M6 run across the outer slice (about 104 um).
Because the slices sit flush with the west and east edges, the nearest free
site to most multicast pins is otherwise in the row channel, where the
legalizer put the port buffers up to 86 um from their pins' height (run R25).
Each 64-bit clock gate stands in the middle of its channel at the mean height
of its registers. Every placed cell keeps 1 um free on its east side, because
the resizer still sizes these cells in place. The script finds the registers
by tracing each multicast port through its buffer, and the gates by the
registers' clock nets.

The hash SRAM stands against the east side of the spine with its pins facing the
logic to the west, centred on the row channel. It is taller than a slice, so it
always spans the row channel, and the buses of the east slices cross it on M5 to
M7. The spine keeps a logic strip of 36.2 um west of the SRAM's halo, which
leaves room for the SRAM's hold buffers.

9.3 Rows, taps and blockages
----------------------------

Rows are removed within 1.08 um of every macro. The rows along the north and
south edges are removed too, because their outer rails would lie on the die
edge, where no via can be placed. Between the SRAM and the east slices only the
halo remains, so no row is left there.

Tap cells (``TAPCELL_ASAP7_75t_R``) stand every 50 um in each row, offset by 25
um between neighbouring rows, and at both ends of every row segment. A script
then checks every row segment inside a column channel or the row channel and
adds a tap at each end that lacks one. Every site of these segments lies within
24.9 um of a tap in its own row, against the limit of 30 um. The column channel
rows are 9.8 um long, so there the distance is under 5 um.

A soft placement blockage covers the row channel outside the spine. The placer
keeps logic out of it, and the resizer can still put repeaters and the slice
interface buffers there.

9.4 Pins
--------

The ports are placed as the following table shows. Each pin is 0.5 um long and
of the layer's minimum width, lies on a track and keeps 2 um from the corners.

=====  =====  ===================================================  =====  ==========================
Edge   Layer  Ports                                                Pins   Span
=====  =====  ===================================================  =====  ==========================
west   M6     ``mc_in_*``                                          513    both slice rows
east   M6     ``mc_out_*``                                         513    as west, bit by bit
north  M7     ``arr_*``, ``dep_*``                                 260    over the spine
south  M7     ``pw_*``, ``start``, ``done``, ``rst_n``, ``clk``,    263    over the spine
              ``reg_clk``, ``reg_rst_n``, ``rp_*``, ``scan_*``,
              ``test_mode``
=====  =====  ===================================================  =====  ==========================

Each multicast bit enters and leaves on the same M6 track, so it can run
straight across the die. The west and east pins keep off the row channel, which
is left to the slice buses, and off the M8 straps, whose via stacks into the
slices block M6 beneath them. The north and south pins keep off the spine's M5
straps, whose via stacks block M7.

The top routes signals on M2 to M7, and M6 and M7 pass over the slices. M8 and
M9 carry only power.

9.5 Power grid
--------------

The grid is listed in the following table. Pitches run from one strap to the
next strap of the same net.

=====  =====================================  ==========  ===========  ====================================
Layer  Use                                    Width (um)  Pitch (um)   Position
=====  =====================================  ==========  ===========  ====================================
M1     rails on every row boundary            0.018       0.54         followpins
M2     rails over the M1 rails                0.018       0.54         followpins
M5     straps in the spine and channels       0.12        4.32         1.068 + 2.16 k, nets alternating
M8     VDD and VSS pairs, 1.0 um apart        2.0         10.3275      one pair on each slice row's line
M9     straps and supply pins                 3.6         10.0         ``VDD`` 2.5 + 10 k, ``VSS`` 7.5 + 10 k
=====  =====================================  ==========  ===========  ====================================

The M5 straps of the row channel stop 0.54 um, half the macro halo, from the
slices' north and south edges. With the full halo they ended exactly on the
outer rails of the channel, which then got no via and reached the grid only in
the spine (58.3% ``VSS`` drop on those rows, run R25).

Stacked vias join M2 to M5, and M5 to M8 both on the spine's straps and on the
slices' M5 supply pins wherever an M8 strap of the same net crosses. The hash
SRAM's M4 supply stripes are joined to the M5 straps that cross it. The M5 to
M8 stacks use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, because
pdngen's default arrays break the kit's V6 to V8 spacing.

The IR analysis of the top draws a hardened block's current at the middle and
the two ends of each of its supply pin shapes. With the slice's M5 straps
written as whole pins, each strap's share entered near its middle through one
via stack, and the top's drop on the layout of run R63 was 2.43% (``VDD``) and
2.68% (``VSS``), although the slice's own run already counts the drop along
its straps from the crossing points. The slice's abstract therefore lists each
supply strap as sections one strap pitch (4.32 um) long, whose union is the
strap, so that the top draws the current along the whole strap. Run R63's
sign-off IR step, repeated on the same layout with the sectioned abstract,
gave 1.19% and 0.95%, and sections of 9.54 um gave the same.

With evenly spaced M8 straps, the M5 pin between a pin's middle and the
nearest via stack gave up to 13 mV. The pitch of the M8 pairs is therefore the
distance between the two rows' pin midlines divided by an even number, with a
target of 10 um. A pair then crosses each slice on that line, with each strap's
edge 0.5 um from it, and one pair falls in the row channel, whose cells have no
other strap. The pairs cross every slice at 9.54 um (run R18), within the 20 um that the
slice's own drop assumes. The via stacks from the slices' M5 pins to the pairs
are held to two rows of cuts. Stacks as tall as the 2 um straps closed 31 M6
tracks at every pin, and left 15,134 M6 overflow in a trial global route of
the top (run R09).

Both supply nets pass ``check_power_grid``. The static drop was estimated with
``analyze_power_grid`` at the sign-off's sheet resistances, with 23.1 mW (33 mA)
in each slice and 20 mW spread over the spine and channels. The estimates are
listed in the following table.

========================================================  ========  ========
Feed                                                      VDD       VSS
========================================================  ========  ========
one point a bump, 50 um grid a rail, rails 25 um apart    11.8 mV   11.5 mV
all M9 straps                                             6.6 mV    5.9 mV
========================================================  ========  ========

The limit is 2% of 0.7 V (14 mV). The sign-off sources are points on M9 straps
of their own net, ``VDD`` at x = 2.5 + 10 k um and ``VSS`` at x = 7.5 + 10 k um.
Each bump stands for three points 7.5 um apart along its strap, the width of a
16 um pad. ``VDD`` bumps lie on a 50 um grid centred on the die, with bumps
in the outer rows and columns (from (23.67, 15.78) um), and ``VSS`` bumps on
the same grid offset by 25 um in both directions. With the grid from
(12.5, 12.5) um the last ``VDD`` column lay 34.8 um from the east edge, and
slice 3 saw the worst ``VDD`` drop (2.42%, run R25). The slice's run is
fed only at the points where the top's M8 straps of its net cross the slice's
M5 pins, taken from ``g_slice[0]``. ``scripts/ir_sources.tcl`` writes both sets
of points from the top's grid.

10 Clock trees
==============

Each level has one tree for ``clk``, built by the flow's tree builder from
BUFx4 to BUFx16f cells with sink clustering (40 um) and level balancing, and
estimated on M5. The tree builder balances the registers behind the clock
gates against the ungated ones by delay buffers at the root. The insertion
delay at SS is about 400 ps in the slice (run R11).

The tree builder would give the SRAMs a tree of their own and clock them well
ahead of the flops that they talk to. Their clock pins are therefore taken off
the net before the tree is built. Each SRAM then gets a BUFx6f beside its clock
pin, driven from the net that feeds the nearest register leaf of its clock
root, so that it sits one buffer below that level as the flops do.

The tree builder balances the subtree behind a clock gate, and a hardened
block's clock pin, only coarsely against the register tree. In run R25 the
gated multicast registers arrived 45 to 151 ps after the mean of the ungated
registers, and the slices' registers up to 307 ps after the top's. After the
tree is built, each such sink is therefore moved onto a buffer of its own
(BUFx12f), fed from the ungated tree net whose arrival brings the registers
behind the sink to the mean arrival of the ungated registers at SS. A clock
gate is moved when its registers miss that mean by more than 15 ps, and the
delay behind it is measured on the built tree. A slice's clock pins are held
off the tree while it is built, and the delay behind each is the mean of the
minimum and maximum clock tree path arcs of the slice's SS Liberty (278 and
390 ps for the slice of run R22). Each tap buffer stands at the driver of its
tree net. Placed beside its sink instead, a tap hangs a long unbuffered branch
on the tree net, and the taps of runs R33 and R34 missed their targets by up
to 75 ps in the slice and 178 ps at a slice clock pin. The choice of net is
corrected over up to four rounds of measurement, and every move is listed in
``build/flow/LEVEL/reports/cts_taps.txt``. On the tree of run R25 all 24 sinks
came within 17 ps of their target.

Gates whose registers must arrive together share a trunk, a buffer tree of
their own (BUFx12f) that is split by height into halves at each level, so
that its ends arrive together by the symmetry of the gates' positions. At the
top each multicast channel's eight gates form one trunk. With a tap each, the
16 gates of run R63 reached the tree 57 ps early to 43 ps late, the
multicast registers' arrivals spread 91.5 ps at the tree stage, and adjacent
bits of two groups of the second stage missed hold on their scan path by
16.4 ps at FF after routing. A trunk's root is tapped as one sink. Its tap
aims 75 ps early, because taps to the column channels missed their aim by up
to 53 ps late, and BUFx12f cells in series ahead of the root then bring the
trunk's registers to the mean arrival of the ungated registers. Judged at the
root instead, the registers came 26 ps early (run R70). In run R71 the
multicast registers arrived at 675.6 to 693.6 ps at SS, among the spine's
port registers (655 to 680 ps), with the eight groups of each channel within
2 ps of each other.

A slice pin must be reached earlier than the mean by the slice's whole
insertion delay (413.4 ps at SS in run R44). Where no tree net arrives that
early, the block pins stay late after the taps, by 90 to 134 ps in run R44.
The mean lateness of the block pins is then taken as a delay for the ungated
register tree. BUFx12f cells are put at that tree's root, one at a time, until
the mean arrival has risen by the lateness less half the tap tolerance, and
the taps are placed again against the new mean. In run R45 five buffers
raised the mean from 570.5 to 684.8 ps, and the slice pins came within 5 to
15 ps of their target. Paths between the top's registers share the added
buffers, but paths into a slice do not, so OCV acts on about 115 ps more of
their clock paths. The hash SRAM is treated as in the slice.
``reg_clk`` has a tree of its own in the spine.

After the tree the constraints are read again with the tree built, so that
clocks propagate and the port budgets count from the registers' mean clock
arrival. Setup is repaired, then hold at FF with a 10 ps margin, using the hold
cells that every other stage leaves out, then setup once more.
