==========================================
Torgau-TMU verification plan
==========================================

1 Testbench
===========

The top-level testbench ``tmu_tb`` holds one instance of ``tmu_top``, named
``dut``, and checks it against a reference model written from the Torgau-TMU
interface specification. The bench sees the unit through its ports alone. It
overrides no parameter, uses no DPI and writes no file. Stimulus is generated
in SystemVerilog from the seed, so no input data is stored.

The bench is built from the files in the following table, in this order, after
the RTL of the unit.

=======================  ===========================================================
File                     Content
=======================  ===========================================================
``tb/tmu_model.sv``      package ``tmu_model_pkg``, reference model and register map
``tb/tmu_stimulus.sv``   package ``tmu_stimulus_pkg``, seeded atoms, positions and terms
``tb/tmu_tb.sv``         module ``tmu_tb``, port engine, checks and the twelve tests
=======================  ===========================================================

1.1 Clocks and port timing
--------------------------

``clk`` runs at the period given by ``+period_ns`` (0.909 ns if it is absent).
``reg_clk`` runs at 4.0 ns, and its first edge is placed 0.25 to 3.75 ns after
the start by the seed, so the two clocks are asynchronous. ``test_mode``,
``scan_en`` and ``scan_in`` are held at 0. Every run starts with ``rst_n`` and
``reg_rst_n`` low for ten ``clk`` cycles.

All ``clk`` inputs are driven at the falling edge of ``clk``, and all outputs are
sampled there, half a cycle before the rising edge that uses them. A transfer is
counted for the next rising edge when valid and ready are both high at the
falling edge. The register master drives the port at falling edges of
``reg_clk`` and holds ``rp_we``, ``rp_addr`` and ``rp_wdata`` until ``rp_ack``
rises. The asynchronous edges of ``rst_n`` and ``reg_rst_n`` are placed at least
50 ps away from any clock edge.

1.2 Reference model
-------------------

The model keeps the positions as last written, the hash table as a map from
global ID to slot and epoch, the epoch with its wrap and clear, the terms of
each lane, the arrival rotation with the occupancy of every lane, and the
register file. An arrival is resolved when it is accepted: it is dropped for
type 0 or a missing global ID, or it is stored with its slots filled and placed
in the lane given by the rotation of section 3.3 of the interface
specification. At an accepted ``start`` the model scans every term held at that
moment and lists the departing words that the scan must produce.

Departing words are matched as a multiset, since their order is free. A word
that matches no listed term fails at once. A listed word that has not appeared
once the departing buffers have drained is accepted as a kept term only if more
than 42 words were due to its slice and link at once, because only then can the
region have been full. Such a term stays in its lane and is scanned again in the
next step.

The lane of an arrival depends on credit timing when the lanes ahead of it in
the rotation are full and have departures pending. The model then holds the
arrival as unplaced and places it when ``LANE_COUNT`` is next read at rest. The
count of every lane must not fall below the terms known to be held in it, the
extra terms must equal the unplaced arrivals, and no lane may exceed 256. In
every other case the model places the arrival itself and compares each lane
exactly. The tests use only inside atoms for arrivals that can be unplaced, so
such terms never depart later.

1.3 Stimulus
------------

Each run builds a node of atoms with unique global IDs. Four atoms lie outside
the box in each of the 26 directions, one of them at the extreme coordinate
(-1,048,576 or 1,048,575) so that the midpoint overflows 21 bits. Six atoms on
each face lie one below, on and one above the face value, so that the rounding
of the midpoint towards minus infinity decides their terms. The other atoms lie
inside the box. The workload and loopback runs use all 1,024 atoms. The other
runs keep 64 or 128 inside atoms, so a step needs about 200 position writes.

The loopback run also places 36 boundary pairs, 12 on each axis, whose midpoint
on that axis is one below or exactly on a face (``FACE_lo - 1``, ``FACE_lo``,
``FACE_hi - 1`` and ``FACE_hi``). Both atoms of a pair lie inside the box on the
other two axes. In eight pairs of each axis the lower atom is spread up to 524,288
below the midpoint, and the groups of four are built so that bits 0 to 17 of
the lower atom take both values both at even and at odd places of a lane. A
lane alternates between two box registers from term to term, so a stuck bit in
either register, or in a position, moves some midpoint across its face. In the
other four pairs both atoms lie on the midpoint. The midpoint rounds up
(``FACE - 1`` targets) or not (face targets), so a change of one in the
minimum also decides a term.
Unused global ID fields and the slot fields of arriving words carry random
values. Every term type code from 1 to 15 is used.

2 Runs
======

The sign-off configuration runs the twelve entries of the following table, each
with ``+period_ns`` appended.

=================================  ============================================================================================
Plusargs                           Content
=================================  ============================================================================================
``+test=workload``                 6,144 terms in all 24 lanes (51 bonds, 102 angles and 103 dihedrals or impropers in each,
                                   820 atoms a lane), all 1,024 positions rewritten, about 5% departing over all six links, the
                                   multicast running and 120 more arrivals offered from ``start`` on
``+test=loopback``                 1,536 terms (64 a lane, each lane led by a bond on every boundary pair) with about 30%
                                   departing, whose departing words return on ``arr_*`` through an eight-word queue, all 1,024
                                   positions rewritten, the faces widened during the scan, then a second scan in which every
                                   term is kept
``+test=core_reset``               ``rst_n`` alone falling 0.14, 0.36, 0.59 and 0.82 ns after a rising edge, in the load phase,
                                   the arrive phase, the scan and the drain of the departing buffers, with ``arr_valid``,
                                   ``pw_valid`` and ``mc_in_valid`` high; in the scan, 19 cycles after ``start``, for exactly
                                   four cycles, with eight dihedrals a lane whose atoms all lie in position bank 0; a read of
                                   ``FACE_X_LO`` with ``rst_n`` falling 0 to 10 ns after ``rp_req``; a read in the first
                                   ``reg_clk`` cycle after release; a ``start`` during the clear
``+test=reg_reset``                ``reg_rst_n`` alone falling 0.2 to 6.7 ns after ``rp_req`` of a ``FACE_Z_HI`` write, during a
                                   scan with arrivals and departures, then a read in the first ``reg_clk`` cycle after release
``+test=full_node``                6,144 terms (the kept ones bonds), 30 departures in lanes 2 and 20 with 40 arrivals queued
                                   before ``start``, the later ones decided while kept bonds wait for those arrivals, 11
                                   departures in lane 19 in the next step, two back-to-back arrivals with one entry free,
                                   the next step's first position write with an arrival waiting, and a last scan with
                                   ``dep_ready`` low in which slice 0 sends exactly 42 bonds on each link
``+test=hash_edges``               last position write, ``start`` and an arrival naming that atom on consecutive edges; arrivals
                                   accepted 8 to 1 cycles before the next step's first write and in its cycle; arrivals offered
                                   without a break across that write; two writes of one global ID and of one slot in a step
``+test=epoch_wrap``               ``EPOCH`` preset to 1,022, an atom written only at epoch 1 and one only at epoch 1,023, both
                                   looked up after the wrap, then the second written again in another slot
``+test=arbiter``                  the bank conflict of section 4.1 of the Torgau-TMU specification against a scan of the same
                                   shape in which every lane owns a bank, bonds of two lanes of every slice that tie on one
                                   bank against four-atom terms on banks of their own, then two bursts of departing terms in
                                   every slice, each against a scan of the same terms kept
``+test=traffic``                  gaps on ``arr_valid``, lookup misses and type-0 terms, a scan with ``dep_ready`` low that fills
                                   slice 0's x+ region, a second ``start`` and a position write during the scan, random
                                   ``dep_ready`` stalls, and the kept terms departing in the next step
``+test=dep_bursts``               64 terms a lane, all departing in slice 0, three quarters in slice 1 and half in slices 2
                                   to 7 (912 words), ``dep_ready`` low from ``start`` until 100 cycles after ``done``, then
                                   bursts of 8 to 64 cycles high with 8 low between, checking that every word leaves once
                                   with its data and printing the burst and drain rates of section 5.4 of the Torgau-TMU
                                   specification
``+test=registers``                every register after reset, read during the clear, access types, sign extension, low address
                                   bits, ``EPOCH`` writes of 0, unmapped addresses, every ``ERROR`` bit and counter, and the
                                   return to reset values after a core reset
``+test=registers +seed=2``        the same at another phase of ``reg_clk``
=================================  ============================================================================================

The sign-off command takes at most twelve bench runs. The second seed of the
traffic run was taken out of the list to make room for ``dep_bursts``, which
covers the departure merge's buffering. On a merge that admits a fourth word
into its output queue, ``traffic`` and ``reg_reset`` fail as well as
``dep_bursts``, while ``traffic +seed=3`` passes, so the seed added no catch
there. The twelve runs took 28.0 s together in a sign-off run of the top's
bench items at commit bf26e93, against the tool's guide of 40 s. The workload run alone takes about a fifth of it and the arbiter
run about a tenth. The tie scans of section 2.3 lengthen the arbiter run from
20,509 to 25,486 ``clk`` cycles. In sign-off runs of the top's bench items on a
loaded machine, the arbiter run took 4.4 s without them and 6.0 s with them, of
56 s for the twelve runs in both cases.

2.1 Full links
--------------

In the last scan of the full-node run each lane of slice 0 holds 84 bonds that
depart, 14 on each link, so every link region of the slice receives exactly 42
words. Only the moved atoms are written in that step. ``dep_ready`` is held low
from ``start`` until 100 cycles after ``done``, so no region may keep a term,
and a word placed in the wrong region overflows it and shows as a lost term.
The bonds of each lane are read from a position bank of its own (banks 3, 2 and
1), so each lane decides a bond every two cycles. Lanes 0 and 1 then decide
faster than the stage passes their words, and their decided outcomes wait in
the lanes. Lane 2 gets every other write and keeps pace.

2.2 Arrivals into a busy lane
-----------------------------

The last lane of a slice writes into the departing buffer directly, and the
buffer alternates its writes between that lane and the stage, so a word of the
last lane waits at most one cycle for the buffer (Torgau-TMU specification,
section 4.2). A decided term of that lane waits longer only behind a kept term
whose write-back waits for the term bank. The first scan of the full-node run
builds this case in lane 2 of slices 0 and 6 (lanes 2 and 20).

The lanes of both slices read their first 100 terms from position banks of
their own, so each decides a bond every two cycles. Each kept bond takes a pop
and a write-back, which leaves the term bank no free cycle. Lane 2 departs its
first 14 terms and lane 20 its first six. The node is full, so the arrivals
that take the freed entries go to these two lanes and are written while they
keep bonds. The write-backs fall behind, and decided terms queue behind them.
From term 18 on, every sixth term of these lanes is a bond that departs on link
y+ (offset +1 in y only), six in lane 2 and four in lane 20. They are decided
while kept bonds ahead of them wait, and each must leave with the offset it was
decided with. Six terms apart, they pass through one entry of the lane's
read-ahead buffer of six terms. The two lanes depart 30 terms in all, the
number of freed entries that the arrival checks of the run expect.

2.3 Arbiter run
---------------

Each lane of every slice holds three terms of 2, 2 and 3 atoms (lanes 0 and 2
of a slice) or 3, 2 and 2 atoms (lane 1), so every lane reads seven atoms. In
the reference scan each lane of a slice reads only its own bank (3, 2 and 1). In
the pattern scan the lanes of slice 0 read the banks listed in the following
table, and the other slices are unchanged.

======  =========  =========  ===========
Lane    Term 1     Term 2     Term 3
======  =========  =========  ===========
A (0)   3, 3       0, 2       2, 2, 2
B (1)   2, 2, 0    3, 3       0, 0
C (2)   0, 0       1, 1       1, 1, 1
======  =========  =========  ===========

In the first two read cycles the only maximum matching gives bank 3 to A, 2 to
B and 0 to C. In the third cycle A wants banks 0 and 2, B bank 0 and C bank 1,
which is the example of the specification, and the matching serves all three.
Every later cycle also has a matching that serves every lane, so each lane reads
one atom per cycle and finishes its seven atoms in seven cycles, as in the
reference. The pattern scan must therefore take exactly as many cycles as the
reference scan, measured by the bench and read from ``MIGRATE_CYCLES``. An
arbiter that gives bank 0 to lane A in the third cycle stalls lane B once and
makes the scan one cycle longer.

The run then checks the tie order with two more scans of six terms a lane. Each
is loaded into empty lanes and scanned with every term kept, and its terms then
depart in a scan of their own. The layouts are listed in the following table,
and they are the same in every slice, so each of the eight arbiters meets them.

=========  ======================================  ========================
Scan       Lanes A and B                           Lane C
=========  ======================================  ========================
reference  four-atom terms on bank 3 (A) or 2 (B)  four-atom terms, bank 1
tie        bonds with both atoms in bank 0         bonds on bank 1
=========  ======================================  ========================

In the tie scan A and B tie on unread atoms whenever both start a bond. The
winner then has fewer atoms left and reads its second atom in the next cycle,
so the two lanes tie again every other cycle. The turn, the lane that goes
first among tied lanes, advances by one lane every cycle. Successive ties
therefore fall on turns p, p + 2 and p + 1, and the first three ties meet every
turn, whichever turn the scan starts in. A lane asks for its next term in the
cycle after the last grant of the one before (Torgau-TMU specification, section
4.1), so until both lanes are done, bank 0 is wanted by A, by B or by both in
every cycle. A maximum matching then reads bank 0 in every cycle, and the tie
order decides only which of the two lanes is served. The 24 atoms of A and B
are therefore read in the first 24 read cycles, whatever the turn at the start.
Lane C reads its 12 atoms in 12 cycles and does not set the length. In the
reference every lane reads 24 atoms from its own bank in 24 cycles, and the
decision after the last atom takes as long for a bond as for a four-atom term.
The tie scan must therefore take exactly as many cycles as the reference
(``a_tie_rotation``), again measured by the bench and read from
``MIGRATE_CYCLES``.

An arbiter that puts neither A nor B ahead of the other at a tie on some turn
selects both, finds no matching that serves the two of them and grants no read
at all in that cycle. The tie scan then grows by a cycle for every tie on that
turn, and one of the first three ties falls on it. Both scans of the present
design take 42 cycles. In trial runs of a copy of the bench in which the start
of the tie scan was delayed by two and by three cycles, its first tie fell on
the other two turns, and the scan again took 42 cycles.

2.4 Departing bursts
--------------------

Once the terms of the tie scans have departed, the arbiter run loads two bursts
of 24 terms a lane into every slice, listed in the following table. Lanes 0, 1
and 2 of a slice read only position banks 3, 2 and 1, so no lane waits for a
bank. Each term of a lane departs on the link after that of the term before it,
so a link region of a slice receives at most 12 words of a burst and never
fills. Each burst is scanned twice, first with faces that keep every term and
then with the box faces of the run, in which the terms depart.

=============  =============================  ==============================  =============
Burst          Lanes 0 and 1                  Lane 2                          Words a slice
=============  =============================  ==============================  =============
all lanes      24 departing bonds each        24 departing dihedrals          72
staged lanes   24 departing bonds each        24 bonds inside the box, kept   48
=============  =============================  ==============================  =============

The interface specification gives no rate for the writes into a departing
buffer. Its rates for ``dep_*`` bound only the drain, which the scan does not
wait for. The bound of the bursts therefore rests on the rates of section 4.2 of
the Torgau-TMU specification, together with the scan rate of one atom per lane
per cycle (interface specification, section 6). With a bank of its own, lanes 0
and 1 each decide a bond every two cycles and lane 2 a dihedral every four.

* Staged lanes. Lanes 0 and 1 together offer one word a cycle, and lane 2
  offers none. The buffer then writes the stage's word in every cycle in which
  the stage holds one, and the stage takes the next word in the same cycle, so
  the stage passes one word a cycle, as fast as the two lanes decide.
* All lanes. Lane 2 offers one word in four cycles. The stage and lane 2
  alternate when both wait, so every word of lane 2 is written within one
  cycle, and the stage gets at least three writes in four. The 48 words of
  lanes 0 and 1 then need at most 64 cycles of writes, fewer than the 96 reads
  of lane 2, which set the length of the scan as they do when the terms are
  kept.

In neither burst does a wait build up in a lane, so the departing scan must end
within four cycles of the kept scan of the same terms (``a_departure_rate``).
The four cycles cover the last words of lanes 0 and 1, which are decided in the
same cycle. The model must also list exactly the planned departures
(``a_burst_shape``), and every word is matched as in the other scans.

A stage that takes a word only when it is empty passes at most one word in two
cycles, which makes the staged-lanes burst about 48 cycles longer. A buffer that
gives the write to a full stage every time holds lane 2 back for the 48 cycles
that lanes 0 and 1 need, of which lane 2 can use only a few for reads ahead, so
the all-lanes burst grows by tens of cycles. The scans of the present design are
listed in the following table.

=============  ====================  =======================
Burst          Kept scan (cycles)    Departing scan (cycles)
=============  ====================  =======================
all lanes      114                   114
staged lanes   66                    67
=============  ====================  =======================

3 Checks
========

Every check prints its name and a reason. The named checks of the port engine
and the register monitor run in every cycle of every run, and are listed in the
following table.

================================  ======================================================================  =========
Check                             Rule                                                                    Section
================================  ======================================================================  =========
``a_no_transfer_in_reset``        ``arr_ready``, ``pw_ready`` and ``dep_valid`` low from the second        5.1
                                  rising edge after ``rst_n`` falls until 2,048 cycles after its release
``a_done_low_in_reset``           ``done`` low once the ports are closed                                  5.1
``a_done_falls_with_ports``       ``done`` does not fall before the ports close                           5.1
``a_clear_length``                load phase within 2,072 cycles of the release of ``rst_n``              3.1, 5.1
``a_multicast_two_cycles``        ``mc_out_*`` equals ``mc_in_*`` two cycles earlier, also in reset       3.4, 5.1
``a_departure_held``              ``dep_valid`` and ``dep_data`` steady until taken                       1
``a_departure_expected``          every departing word is due from a scanned term                         2.2, 3.2
``a_no_arrival_in_load``          no arrival taken in the clear or load phase                             3.1
``a_arrival_closed_in_drain``     no arrival taken more than 4 cycles after the first write is offered    3.1, 3.5
``a_arrival_credit``              no arrival taken while every entry is held or reserved                  3.3
``a_no_position_in_migrate``      no position write taken during the scan                                 3.1
``a_write_wins``                  no arrival taken at the edge that takes a position write                3.1, 3.5
``a_done_after_scan``             ``done`` rises only after an accepted ``start``                         3.1
``a_done_holds``                  ``done`` falls only at an accepted ``start``                            3.1
``a_ack_needs_req``               ``rp_ack`` rises only while ``rp_req`` is high                          4
``a_ack_held_until_req_falls``    ``rp_ack`` falls only after ``rp_req`` has fallen                       4
``a_rdata_steady``                ``rp_rdata`` steady while ``rp_ack`` is high                            4
``a_no_ack_in_reg_reset``         ``rp_ack`` low after the second ``reg_clk`` edge of a register reset    5.2
``a_register_answer``             every request is acknowledged within 600 ``reg_clk`` cycles             4
================================  ======================================================================  =========

The tests add checks at rest: every register read against the model
(``a_register_value``), ``LANE_COUNT`` against the terms held
(``a_lane_count``), no listed departing word missing (``a_no_term_lost``),
``ARRIVED_COUNT`` and ``MISS_COUNT`` reaching the model's values
(``a_arrivals_stored``), ``MIGRATE_CYCLES`` exactly one less than the bench's
count of edges from ``start`` to ``done`` (``a_migrate_cycles_register``,
section 4 of the interface specification), and the run-specific checks named in the runs, such as
``a_maximum_matching``, ``a_tie_rotation``, ``a_departure_rate``, ``a_burst_shape``,
``a_read_across_reset``, ``a_write_old_or_new``, ``a_wrap_clear`` and
``a_term_balance``.

4 Pass criteria
===============

A run passes when its last line is ``BENCH PASS``. Any failed check prints
``BENCH ERROR`` with the cycle, the check's name and the reason, and the run then
ends with ``BENCH FAIL``. A run stops with ``BENCH FAIL`` after 25 errors, after
400,000 ``clk`` cycles (``a_watchdog``), or when a wait for progress exceeds its
limit (``a_progress``).

5 Figures
=========

The runs print the figures in the following table.

======================  ===============  ==========================================================================
Figure                  Runs             Meaning
======================  ===============  ==========================================================================
``migrate_cycles``      workload         cycles from the edge that samples ``start`` to the edge at which ``done``
                                         rises, at 6,144 terms in distinct random slots. The goal is at most 1,000
                                         (ideal 820)
``load_cycles``         workload,        cycles from the first of 1,024 position writes offered to the last taken,
                        loopback         including the drain at the start of the step
``last_arrival_cycle``  workload,        cycles from ``start`` to the last arrival taken
                        loopback
``arbiter_cycles``      arbiter          cycles of the pattern scan
======================  ===============  ==========================================================================

The workload run also prints the atoms of every lane. Since the bench cannot
see stalls inside the unit, ``migrate_cycles`` minus the largest lane's atoms
is given as an upper bound of the cycles lost to bank conflicts and latency.

6 What is not checked
=====================

The following items are outside the bench.

* Scan chains and test mode, including the direct ``rst_n`` path of test mode.
* A ``start`` during the drain phase, whose window the bench cannot place.
* The order in which a slice drains its link regions and the cycles a scan
  takes, which the specification leaves free. Only the relation between
  ``done`` and ``MIGRATE_CYCLES`` is checked. In the arbiter run the pattern
  and tie scans are held to their reference scans (section 2.3), and the
  bursts to the kept scans of the same terms (section 2.4).
* The lane of each arrival placed while the node is full. Only the counts per
  lane are checked then.
* Which terms of an overflowing region are kept. The bench checks that every
  missing word comes from such a region and that the term is still held.
* An arrival taken after ``start`` but written before the slices begin the
  scan. The tests offer such arrivals only when they cannot be stored before
  departures free entries.

7 Coverage
==========

The sign-off coverage check counts the RTL lines and branches reached over all
twelve runs. A branch is each arm of an ``if`` or ``?:`` and each case item. Each
level must reach 90% of its lines and 90% of its branches. The slice is measured
where it stands in the top-level testbench, as ``dut.g_slice[0].u_slice``, and
at the top the instances of a module are counted together. Code that no input
can reach may be excluded in the level's sign-off configuration, with a written
reason. The bench is at the tool's limit of twelve runs, so a new case must
extend one of the existing runs.

7.1 Figures
-----------

The figures reached are listed in the following table. The first two rows were
measured before the departing-word stage was added to the departing buffer, the
next two with it, and the last two after the cases of sections 2.2 and 2.4 were
added and the lane's head outcome was given a reset, which adds two lines and
one branch. All twelve runs passed in every run that repeated the bench, with
29.7 s (top) and 30.6 s (slice) of simulation before the new cases and 36.7 s
(top) after them.

=====  ================================  ======================================  ======================  ==================
Level  Output folder                     Checks                                  Lines                   Branches
=====  ================================  ======================================  ======================  ==================
top    ``build/signoff/cov_top``         lock, design, coverage                  99.6% (1,056 of 1,060)  98.5% (406 of 412)
slice  ``build/signoff/cov_slice``       lock, design, coverage                  99.6% (472 of 474)      97.1% (166 of 171)
top    ``build/signoff/cov_top_all``     lock, design, bench, coverage           100% (1,078 of 1,078)   99.3% (420 of 423)
slice  ``build/signoff/cov_slice_all``   lock, design, bench, coverage           100% (494 of 494)       98.4% (180 of 183)
top    ``build/signoff/mut_top``         lock, design, bench, mutants, coverage  100% (1,080 of 1,080)   99.3% (421 of 424)
slice  ``build/signoff/mut_slice_cov``   coverage                                100% (496 of 496)       98.4% (181 of 184)
=====  ================================  ======================================  ======================  ==================

Both levels met the limit before any change, so no run was added. The case in
which both words of a slice's arrival buffer wait for their lanes was missed
in the first two runs and reached in all later ones. It depends on the timing
of departures, so it can be lost again when the departing buffer changes.

7.2 Exclusions
--------------

The only exclusion is given in the following table. It is in the top's sign-off
configuration and applies to the runs in ``build/signoff/cov_top_all`` and
``build/signoff/mut_top``.

=====  ============  ==================  ==========================================================
Level  Module        Code                Reason
=====  ============  ==================  ==========================================================
top    ``tmu_ctrl``  ``default`` arm of  the phase register is only ever loaded with codes 0 to 4,
                     the phase case      so no input reaches the recovery arm for codes 5 to 7
=====  ============  ==================  ==========================================================

7.3 Points not reached
----------------------

The branches that the runs do not reach, and that are not excluded, are listed
in the following table. They are the same at both levels.

========================================  ===================================================================
Branch                                    Cause
========================================  ===================================================================
``tmu_reset_sync``, ``test_mode`` arm of  test mode is outside the bench (section 6). The arms can be reached
``ports_open`` and of ``reset_n``         from the ``test_mode`` pin, so they are not excluded
``tmu_dep_buffer``, high beat held        the top returns a slice's drain credits as consecutive pulses, two
without a drain credit                    for each word, so the slice always has a credit for the high beat.
                                          The slice's ports allow other credit timing, so the arm is not
                                          excluded
========================================  ===================================================================

8 Mutants
=========

The sign-off mutant check changes one bit of the RTL at a time and repeats the
twelve runs for each change. It draws 30 mutants over all modules and 20 more
in control logic, and the runs must catch 26 and 14 of them. The slice's
mutants are drawn in the module ``tmu_slice``, so each one is present in all
eight slices of the top-level bench. The top's mutants are drawn in single
instances. The results are listed in the following table. The first row of each
level was measured before the cases of sections 2.2 and 2.4 were added.

=====  ==========================================  =========================  ==============
Level  Output folder                               All                        Control
=====  ==========================================  =========================  ==============
slice  ``build/signoff/rtl_stage_mutants``         25 of 30 (83%)             17 of 20 (85%)
slice  ``build/signoff/mut_slice``                 27 of 30 (90%)             18 of 20 (90%)
top    ``build/signoff/rtl_stage_mutants_top``     28 of 30 (93%)             19 of 20 (95%)
top    ``build/signoff/mut_top``                   29 of 30 (97%)             19 of 20 (95%)
=====  ==========================================  =========================  ==============

The new cases catch the mutants in the following table.

=====  ====================================================================  ===========  =========
Level  Mutant                                                                Case         Run
=====  ====================================================================  ===========  =========
slice  ``tmu_dep_buffer`` line 106, the stage takes a word only when empty   section 2.4  arbiter
slice  ``tmu_dep_buffer`` line 115, the direct lane is never favoured        section 2.4  arbiter
slice  ``tmu_bank_arbiter`` line 65, the tie order of turns 1 and 2 broken   section 2.3  arbiter
slice  ``tmu_lane`` line 348, bit 2 of a held outcome of lane 2 lost         section 2.2  full_node
top    ``tmu_lane`` line 76, the decision index of lane 20 wraps after 5     section 2.2  full_node
top    ``tmu_bank_arbiter`` line 65, tie order of turns 1 and 2, any slice   section 2.3  arbiter
=====  ====================================================================  ===========  =========

8.1 Survivors
-------------

The mutants that survive are listed in the following table with the reason.
None of them changes a word, a count or a register value that the interface
specification fixes.

=====  ======================================  ==========================================================================
Level  Mutant                                  Reason
=====  ======================================  ==========================================================================
slice  ``tmu_lane`` line 467, ``read_set_q``   not observable. The set bit selects both the box register that is written
       of lane 1 inverted                      and the one that is read, so the two registers swap for every term and
                                               no result changes
slice  ``tmu_dep_buffer`` line 247, bit 0 of   not observable through the top. The state changes only while the high
       the held drain state inverted           beat waits without a drain credit, which the top never causes
                                               (section 7.3). Other credit timing at the slice's ports would show it
slice  ``tmu_dep_buffer`` lines 182 and 184,   observable only as the order of the words on ``dep_*``, which the
       the drain takes the lowest or the last  interface specification leaves free (section 6). No word is lost or
       used region instead of the rotation     changed, and a region fills only with more than 42 words due, which the
                                               model accepts as kept in any order
slice  ``tmu_lane`` line 275, lane 1 always    observable only as scan time. Arrivals then go before kept write-backs
       prefers an arrival to a write-back      in lane 1. No specification says how the term bank shares its port
                                               between them, and arrivals come at most one in two cycles, so a
                                               write-back waits at most a cycle for each
top    ``tmu_dep_merge``, reset value of one   not observable. The extra credit pulse leaves the top in the first
       slice's owed credits set to 1           cycle after the reset, while the slice is still in its own reset, which
                                               restores its four drain credits
top    ``tmu_lane`` line 237, lane 9 always    observable only as the time of an arrival's store, which the interface
       prefers a write-back to an arrival      specification leaves free (section 3.3). The arrival is written in the
                                               first cycle in which no pop or write-back waits
=====  ======================================  ==========================================================================
