==========================================
Torgau-TMU design review
==========================================

1 Review
========

The plan of Torgau-TMU was reviewed before design work, from the requirements
and the plan alone. Every finding was worked as a concrete case against the plan
and the ASAP7 kit, and the plan was then fixed. Findings 1 to 12 come from the
first review, and findings 13 to 17 from a second reading of the plan. The plan
was changed again at RTL freeze, and findings 18 to 20 come from the review of
that change (section 3).

Each fix is given as built, in the terms of the Torgau-TMU specification and the
Torgau-TMU interface specification. Where the design differs from the fix first
proposed, the row says what was built and why. Bench runs are named by the
``+test`` argument of the top testbench (for example ``full_node``), and the
other entries are flow or sign-off runs. A row whose covering test or run has
not yet been run is marked planned, and one whose run still fails is marked
open.

The statuses are those of the runs in the run table up to R80. A bench row is
passed when its test passes in the bench check of both recorded sign-off runs,
on the slice of run R22 and on the top of run R25, and its status names those
two runs.

2 Findings
==========

The findings and their fixes are listed in the following table.

+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| No.  | Failing case                                 | Severity | Fix as built                                         | Covered by                     | Status                       |
+======+==============================================+==========+======================================================+================================+==============================+
| 1    | All 24 banks are full at ``start``. A pop    | high     | A popped entry stays counted until its term is       | ``full_node``                  | passed (R22, R25)            |
|      | frees an entry before its term is decided    |          | decided. The top holds a credit for every free entry |                                |                              |
|      | and the top's free counts are several cycles |          | of each lane. It reserves one as an arrival is       |                                |                              |
|      | old, so two arrivals go to a lane with one   |          | accepted (finding 13), not as the arrival is sent,   |                                |                              |
|      | free entry. A kept write-back then           |          | and gets it back with the slice's ``lane_freed``     |                                |                              |
|      | overwrites an unpopped term, or the lane     |          | pulse when a departing word is written.              |                                |                              |
|      | waits and ``done`` never rises.              |          | ``arr_ready`` is low while no unreserved entry       |                                |                              |
|      |                                              |          | exists.                                              |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 2    | The last position write of atom g is         | medium   | A ``start`` in the load phase is held until the last | ``hash_edges``                 | passed (R22, R25)            |
|      | accepted, ``start`` follows a cycle later,   |          | insert has been written, and arrivals are accepted   |                                |                              |
|      | and an arrival naming g is looked up before  |          | only from the migrate phase (finding 15). The first  |                                |                              |
|      | the insert is written, so it misses and is   |          | position write of a step enters the drain phase,     |                                |                              |
|      | dropped. An arrival accepted a cycle before  |          | which holds ``pw_ready`` and ``arr_ready`` low until |                                |                              |
|      | the next step's first position write is      |          | every accepted arrival has been stored, and only     |                                |                              |
|      | looked up after the epoch has advanced and   |          | then advances the epoch. Arrivals accepted at the    |                                |                              |
|      | is lost in the same way.                     |          | edge that first samples that write and at the next   |                                |                              |
|      |                                              |          | one are finished in the drain.                       |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 3    | At 5% departures about 0.33 arriving terms a | medium   | Lookups issue one probe read a cycle without waiting | ``loopback``, ``workload``     | passed (R22, R25), migration |
|      | cycle are offered, but serial probes serve   |          | for the previous result, interleaving the atoms of a |                                | 911 cycles and load 2,736    |
|      | about 0.21. Inserts at 1.5 reads and a write |          | term. The insert rate (about 2.6 cycles), the        |                                | cycles                       |
|      | take about 2,600 cycles for 1,024 position   |          | arrival rate (about 5 cycles a term) and the         |                                |                              |
|      | writes.                                      |          | buffering that they require of the network interface |                                |                              |
|      |                                              |          | are specified.                                       |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 4    | Lane A wants bank 0 or 2, lane B bank 0 and  | medium   | The bank arbiter finds a maximum matching of lanes   | ``arbiter``, ``workload``      | passed (R22, R25), migration |
|      | lane C bank 1. A rotating-priority arbiter   |          | to banks in every cycle. Lanes with fewer unread     |                                | 911 cycles against 1,000     |
|      | gives bank 0 to A and stalls B, though all   |          | atoms come first, and priority rotates only between  |                                |                              |
|      | three could be served. About 0.43 extra      |          | ties.                                                |                                |                              |
|      | cycles a term give about 980 cycles against  |          |                                                      |                                |                              |
|      | the limit of 1,000.                          |          |                                                      |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 5    | A node holds 6,144 terms and receives 10     | low      | The behaviour is specified. ``arr_ready`` is high    | ``full_node``                  | passed (R22, R25)            |
|      | more terms than it sends. ``arr_ready``      |          | only while an unreserved free entry exists, and held |                                |                              |
|      | stays low through ``done``, and the          |          | arrivals are accepted as departures free entries, in |                                |                              |
|      | behaviour was not stated.                    |          | this step or a later one. The workload stays at      |                                |                              |
|      |                                              |          | 6,144 terms.                                         |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 6    | The core acknowledges a status read at 2.73  | medium   | The front end's address, write data and write enable | ``core_reset``, ``reg_reset``  | passed (R22, R25)            |
|      | ns and a core reset follows at 3.7 ns. The   |          | registers and the core's read-data hold register     |                                |                              |
|      | synchronous reset clears the hold register   |          | have no reset. An access acknowledged before a core  |                                |                              |
|      | before ``reg_clk`` samples it, and           |          | reset completes with its data, and a later request   |                                |                              |
|      | ``rp_ack`` rises at 8 ns with zero data. A   |          | waits until the core is out of reset. In a register  |                                |                              |
|      | register reset clears the address and write  |          | reset the core completes the access in flight and    |                                |                              |
|      | data 0.36 ns before the core last uses them. |          | then drops its acknowledge.                          |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 7    | ``arr_ready`` comes from a flop with         | medium   | The handshake ports close through the reset          | ``core_reset``                 | passed (R22, R25)            |
|      | synchronous reset and stays high to the next |          | synchronizer one edge before the logic resets        |                                |                              |
|      | edge after ``rst_n`` falls, so one term is   |          | (finding 17). Asynchronous gating was not built,     |                                |                              |
|      | taken into a register that resets at that    |          | because it moves outputs at an edge of ``rst_n``. A  |                                |                              |
|      | edge. The multicast valid stages reset, so   |          | word taken before the ports close is lost with the   |                                |                              |
|      | the words for the east neighbour are lost    |          | rest of the core's state. The multicast stages have  |                                |                              |
|      | for the whole reset.                         |          | no reset, and their valid flops run on the ungated   |                                |                              |
|      |                                              |          | clock, so the multicast passes through a core reset  |                                |                              |
|      |                                              |          | unchanged.                                           |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 8    | Atom G is inserted in step 1 and leaves. In  | medium   | Epoch 0 marks a free entry, and the epoch runs from  | ``epoch_wrap``                 | passed (R22, R25)            |
|      | step 1,025 the epoch is 1 again, and a       |          | 1 to 1,023. The table is cleared in 2,048 cycles     |                                |                              |
|      | lookup of G hits the old entry and returns a |          | after a core reset and at the first position write   |                                |                              |
|      | slot that now belongs to another atom,       |          | of the step in which the epoch wraps to 1. A write   |                                |                              |
|      | without an error.                            |          | to ``EPOCH`` presets the epoch.                      |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 9    | Two 256x128 macros (84 um each) do not stack | high     | Each macro column stacks a 256x128 over a 256x64     | slice floorplan (CI floorplan  | passed for the floorplan,    |
|      | in 155 um, and facing position banks need a  |          | (126 um). Four columns stand in two facing pairs     | check), ``signoff --early`` on | slice 103.68 x 159.84 um     |
|      | fifth or sixth column. The slice becomes at  |          | around two lane channels, and a port strip along the | the placed slice, slice global | (R16) and block 1.50:1       |
|      | least 126 um wide, which gives a die of 568  |          | pin edge carries all cross traffic and the slice     | route (port strip demand)      | (R25). The slice routes with |
|      | x 322 um (1.76:1) at 31% utilization.        |          | pins. The pins are on the 99 um south edge, and the  |                                | no overflow and passes       |
|      |                                              |          | slices are oriented in the top so that every pin     |                                | routing, LVS and DRC (R69),  |
|      |                                              |          | edge faces the row channel.                          |                                | and so does the top (R59).   |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 10   | About 33 mA per slice on 35 M5 straps, fed   | medium   | The top's M8 straps cross the slices at a pitch of   | slice sign-off ir, top         | passed. The slice passes on  |
|      | only where the top's straps cross 50 um      |          | at most 20 um. The slice IR run is fed only at those | sign-off ir                    | both rails (R69, after 1.44% |
|      | apart, drops about 7.4 mV (1.06%) along the  |          | crossing points on its M5 straps, so its limit of    |                                | on VSS in R55). The top      |
|      | straps. A slice run fed along every strap    |          | 1.0% includes the drop along the straps. The top run |                                | reads 1.25% on VDD and 1.19% |
|      | sees under 0.2% and the top run sees only    |          | is fed on M9 at a 50 um bump pitch per rail, with a  |                                | on VSS at sign-off (R78, and |
|      | abstract pins, so both pass at a true drop   |          | limit of 2.0%.                                       |                                | R73's IR step), with each    |
|      | of about 3.1%.                               |          |                                                      |                                | slice counted at its own     |
|      |                                              |          |                                                      |                                | power and the slice          |
|      |                                              |          |                                                      |                                | abstract's supply pins in    |
|      |                                              |          |                                                      |                                | sections (commit a2906fa).   |
|      |                                              |          |                                                      |                                | R63 read 2.43% and 2.68%,    |
|      |                                              |          |                                                      |                                | with each slice strap's      |
|      |                                              |          |                                                      |                                | current drawn at its middle. |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 11   | A 12 um channel between slices leaves row    | medium   | A floorplan script places a tap cell at each end of  | ``signoff --early`` on the     | passed, largest tap distance |
|      | segments of about 8 um that the tap script   |          | every row segment in a channel.                      | placed top (taps), top         | 12.42 um against 30 um (R25) |
|      | skips. The 1,026 multicast buffers and the   |          |                                                      | floorplan (CI floorplan check) |                              |
|      | repeaters of the outer slices then sit more  |          |                                                      |                                |                              |
|      | than 30 um from a tap, and the placement     |          |                                                      |                                |                              |
|      | check fails.                                 |          |                                                      |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 12   | The ``cells`` values of 42,000 and 20,000    | low      | No change. The ``cells`` value is a ceiling of twice | cell count per level at every  | passed as a check. Synthesis |
|      | give synthesis ceilings of 63,000 and        |          | each level's estimate, because synthesis settings    | synthesis (run table)          | gives 202,954 cells in all,  |
|      | 30,000, so a slice of 33,000 cells passes.   |          | alone move the count by half. The size target (about |                                | the plan as corrected at RTL |
|      |                                              |          | 21,000 a slice, 10,000 in the top and 178,000 in     |                                | freeze, and the routed       |
|      |                                              |          | all) is measured by the project's own count, which   |                                | blocks hold 273,376 standard |
|      |                                              |          | shows a slice of 33,000 as a miss, and ``LANES`` is  |                                | cells against about 178,000  |
|      |                                              |          | set from it.                                         |                                | (R54, R59).                  |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 13   | One free entry is left and two arrivals are  | high     | A credit is reserved for each arrival as it is       | ``full_node`` (back-to-back    | passed (R22, R25)            |
|      | accepted back to back. The second waits for  |          | accepted, so ``arr_ready`` is high only while an     | arrivals with one credit left) |                              |
|      | an entry, the next step's first position     |          | unreserved free entry exists. A dropped term         |                                |                              |
|      | write waits for the second, and the          |          | releases its credit.                                 |                                |                              |
|      | departure that would free an entry needs the |          |                                                      |                                |                              |
|      | next ``start``, so the unit stops for ever.  |          |                                                      |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 14   | Two full nodes exchange terms. Each node's   | high     | ``done`` rises when every lane has ended its scan.   | ``traffic`` (full link         | passed (R22, R25)            |
|      | ``done`` waits for its departing buffers to  |          | Departing words stay buffered across steps and drain | region), ``full_node``         |                              |
|      | empty, each buffer waits for the other node  |          | independently of the phases. A term whose link       |                                |                              |
|      | to accept, and each node accepts only as its |          | region is full is kept and scanned again in the next |                                |                              |
|      | own terms depart in the next step, so        |          | step.                                                |                                |                              |
|      | neither step ends.                           |          |                                                      |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 15   | An arrival accepted at ``start`` is looked   | medium   | Arrivals are accepted only from the migrate phase,   | ``hash_edges``                 | passed (R22, R25)            |
|      | up before the last insert has been written,  |          | which is entered once the last insert has been       |                                |                              |
|      | misses and is dropped.                       |          | written.                                             |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 16   | A core reset clears the register acknowledge | medium   | The core's request synchronizer and acknowledge flop | ``core_reset`` (``rst_n``      | passed (R22, R25)            |
|      | in the core, so an access that was already   |          | have no reset. The acknowledge is held until the     | swept across a read)           |                              |
|      | acknowledged is lost or served twice.        |          | synchronized request falls, and a low request clears |                                |                              |
|      |                                              |          | it.                                                  |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 17   | A port gate that asserts asynchronously      | medium   | Reset assertion is synchronized as well as release.  | ``core_reset`` (``rst_n`` at   | passed (R22, R25)            |
|      | changes ``arr_ready``, ``pw_ready`` and      |          | The handshake ports close on the second ``clk`` edge | four points in a cycle)        |                              |
|      | ``dep_valid`` at the falling edge of         |          | after ``rst_n`` falls and the logic resets one edge  |                                |                              |
|      | ``rst_n``. That edge can meet a neighbour's  |          | later, so no output moves at an edge of ``rst_n``.   |                                |                              |
|      | sampling edge, so the two sides can disagree |          | This replaces the asynchronous gating first proposed |                                |                              |
|      | on a transfer.                               |          | for finding 7.                                       |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+

3 Review of the floorplan, clock and size change
================================================

At RTL freeze the plan was changed in the top's floorplan, in the clocking of
the slices from the top's tree and in the size of the top. That change was
reviewed on its own, and its findings are listed in the following table with
the runs that have covered them so far (R29 and R30 are in the run table).

+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| No.  | Failing case                                 | Severity | Fix                                                  | Covered by                     | Status                       |
+======+==============================================+==========+======================================================+================================+==============================+
| 18   | The slices sit flush with the west and east  | high     | A floorplan script places each multicast port buffer | largest pin-to-buffer wire of  | passed. R78's sign-off       |
|      | edges, so the multicast port buffers have no |          | beside its stage register in a column channel, stage | the multicast (layout          | passes setup (+1.9 ps at SS) |
|      | free site near their pins. In the floorplan  |          | 1 in the west channel and stage 2 in the east one,   | figures), port slack on        | and hold (+6.3 ps at FF) on  |
|      | of run R25, for a pin at y = 80 um the       |          | with each register at the height of its bit's pin.   | ``mc_*`` at SS (sign-off), on  | every path, the mc_* ports   |
|      | nearest free site is in the row channel,     |          | Buffers and registers are fixed before global        | the top's next routed run      | among them, and the port-    |
|      | which gives about 265 um of wire in place of |          | placement.                                           |                                | register skew (39.5 ps       |
|      | 110 um, and that length gave -442.2 ps at    |          |                                                      |                                | against 45.5 ps). Its one    |
|      | ``mc_in_data[120]``. For 339 of the 513 bits |          |                                                      |                                | open slew pin drives slice   |
|      | on each edge the row channel is nearer than  |          |                                                      |                                | inputs of the spine, not the |
|      | the column channel.                          |          |                                                      |                                | multicast. R63 had missed at |
|      |                                              |          |                                                      |                                | a multicast gate's enable    |
|      |                                              |          |                                                      |                                | (-13.1 ps) and between gate  |
|      |                                              |          |                                                      |                                | groups (-16.4 ps); from      |
|      |                                              |          |                                                      |                                | commit fcc80f2 each          |
|      |                                              |          |                                                      |                                | channel's gates share one    |
|      |                                              |          |                                                      |                                | clock trunk.                 |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 19   | Each slice clock pin is driven earlier by    | medium   | The slice's own tree is kept near 250 ps at SS. Flat | slice insertion delay (layout  | open. The slice's port       |
|      | the slice's insertion delay, which makes the | (high as | timing reads the boundary paths with the trees of    | figures), flat timing setup    | registers are clocked at 368 |
|      | top's clock latency long. As found, output   | found)   | both levels.                                         | and hold across the boundary,  | to 408 ps at SS (R69), after |
|      | budgets were taken from the ideal edge, and  |          |                                                      | port slack at SS and FF        | three attempts (R48, R61,    |
|      | with a slice insertion of 407 ps (run R22)   |          |                                                      | (sign-off)                     | R62). Flat timing of R63     |
|      | 1.05 times the top's latency would leave 42  |          |                                                      |                                | with R69 passes every        |
|      | ps on the 410 ps outputs. Port budgets count |          |                                                      |                                | boundary path (setup +23.0   |
|      | from the mean clock arrival at the           |          |                                                      |                                | ps at SS, hold +10.1 ps at   |
|      | registers, so that case does not fail. What  |          |                                                      |                                | FF), with 91.0 to 99.3 ps of |
|      | remains is the 5% OCV on every picosecond of |          |                                                      |                                | skew between the levels.     |
|      | clock path that two registers do not share,  |          |                                                      |                                |                              |
|      | about 20 ps at 400 ps.                       |          |                                                      |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
| 20   | The top's size was taken as planned, without | medium   | The specification derives the merge's buffering from | ``dep_bursts`` (``dep_ready``  | passed. Section 5.4 of the   |
|      | a derivation of the departure merge's        | (high as | the drain rate and ``dep_ready``. Where less is      | held low and released in       | specification derives two    |
|      | buffering. As found, the top's locked        | found)   | enough, the merge is cut down in an RTL change that  | bursts while all eight slices  | words a slice and a          |
|      | ``cells`` value of 20,000 was read as a      |          | names this finding.                                  | drain), ``migrate_cycles`` and | three-word queue as the      |
|      | ceiling that 24,170 synthesized cells breach |          |                                                      | the last departure cycle,      | least for one word a cycle,  |
|      | (run R25). The sign-off ceiling is 1.5 times |          |                                                      | synthesized top count          | and ``dep_bursts`` measured  |
|      | that value (30,000), so the size check       |          |                                                      |                                | 192 words in 192 cycles      |
|      | passes. What remains is that the merge holds |          |                                                      |                                | (commit bf26e93). The merge  |
|      | two 128-bit words for each slice and a       |          |                                                      |                                | is not cut.                  |
|      | three-word output queue (about 3,000 flops   |          |                                                      |                                |                              |
|      | with the beat registers) behind slices that  |          |                                                      |                                |                              |
|      | drain 64-bit beats, and nothing derives that |          |                                                      |                                |                              |
|      | depth.                                       |          |                                                      |                                |                              |
+------+----------------------------------------------+----------+------------------------------------------------------+--------------------------------+------------------------------+
