==========================================
Torgau-TMU interface specification
==========================================

Torgau-TMU is the bonded-term migration unit of one node of a 512-node
molecular-dynamics machine. This document specifies everything that is seen at
the unit's ports and registers. The plan, with its floorplan and clocking, is in
the Torgau-TMU specification.

1 Ports
=======

Every port is registered at the boundary, inside the unit. Handshakes on ``clk``
transfer a word at a rising edge of ``clk`` at which both valid and ready are
high. The unit holds ``dep_valid`` and ``dep_data`` steady until the word is
taken. The unit never waits for ready before asserting valid.

The ports are listed in the following table.

===================  ====  =====  =========  ===========================================
Port                 Dir   Width  Clock      Function
===================  ====  =====  =========  ===========================================
``clk``              in    1                 core clock, 909 ps
``rst_n``            in    1      async      core reset, active low
``reg_clk``          in    1                 register clock, 4.0 ns, asynchronous to ``clk``
``reg_rst_n``        in    1      async      register reset, active low
``mc_in_valid``      in    1      clk        position multicast from the west
``mc_in_data``       in    512    clk        multicast word
``mc_out_valid``     out   1      clk        position multicast to the east
``mc_out_data``      out   512    clk        multicast word
``arr_valid``        in    1      clk        arriving term offered
``arr_ready``        out   1      clk        arriving term accepted
``arr_data``         in    128    clk        arriving term word (section 2.1)
``dep_valid``        out   1      clk        departing term offered
``dep_ready``        in    1      clk        departing term taken
``dep_data``         out   128    clk        departing term word (section 2.2)
``pw_valid``         in    1      clk        position write offered
``pw_ready``         out   1      clk        position write accepted
``pw_data``          in    96     clk        position write word (section 2.3)
``start``            in    1      clk        one-cycle pulse, begins the migration scan
``done``             out   1      clk        scan of the current step finished
``rp_req``           in    1      reg_clk    register request
``rp_ack``           out   1      reg_clk    register acknowledge
``rp_we``            in    1      reg_clk    1 for a write
``rp_addr``          in    16     reg_clk    byte address
``rp_wdata``         in    32     reg_clk    write data
``rp_rdata``         out   32     reg_clk    read data, valid while ``rp_ack`` is high
``scan_en``          in    1      both       scan shift enable, 0 in functional mode
``test_mode``        in    1      both       test mode, 0 in functional mode
``scan_in``          in    37     both       scan chain inputs
``scan_out``         out   37     both       scan chain outputs
===================  ====  =====  =========  ===========================================

In functional mode ``test_mode`` and ``scan_en`` are held at 0. The scan chains
are defined in the specification. The scan width of 37 holds for three lanes a
slice (four chains a slice and five in the top).

2 Word formats
==============

Positions are box-relative, 21-bit two's-complement values. A slot is a local
atom index (0 to 1,023) and a global ID is 19 bits wide.

2.1 Term word
-------------

A term word is stored in a lane's term bank and is received on ``arr_data``. Its
fields are listed in the following table.

=========  =======  ============================================================
Bits       Field    Meaning
=========  =======  ============================================================
9:0        slot0    local slot of atom 0
19:10      slot1    local slot of atom 1
29:20      slot2    local slot of atom 2
39:30      slot3    local slot of atom 3
58:40      gid0     global ID of atom 0
77:59      gid1     global ID of atom 1
96:78      gid2     global ID of atom 2
115:97     gid3     global ID of atom 3
119:116    type     term type, 0 for an empty word
127:120    param    parameter index
=========  =======  ============================================================

The atom count ``n`` follows from ``type[1:0]``: 1 gives 2 atoms (a bond), 2 gives
3 atoms (an angle), and 3 or 0 gives 4 atoms (a dihedral or an improper). Only
atoms 0 to ``n``-1 are used. On ``arr_data`` the slot fields are ignored. When an
arriving term is stored, the slots of atoms 0 to ``n``-1 are filled from the hash
table and the other slot fields are written as 0. The global ID, type and
parameter fields are stored as received.

2.2 Departing word
------------------

A departing word on ``dep_data`` is the stored term word with its slot fields
replaced by the destination offset, as the following table shows.

=========  =======  ============================================================
Bits       Field    Meaning
=========  =======  ============================================================
1:0        dx       x offset of the destination node, two's complement (-1, 0, +1)
3:2        dy       y offset
5:4        dz       z offset
39:6                0
127:40              as stored (global IDs, type, parameter index)
=========  =======  ============================================================

The network interface routes the word on its first torus link, in the order x,
y, z. The offset 0 in all three axes never appears.

2.3 Position write word
-----------------------

The fields of ``pw_data`` are listed in the following table.

=========  =======  ============================================================
Bits       Field    Meaning
=========  =======  ============================================================
9:0        slot     local slot
28:10      gid      global ID of the atom
49:29      x        position, x
70:50      y        position, y
91:71      z        position, z
95:92               ignored
=========  =======  ============================================================

3 Operation
===========

3.1 Phases
----------

A step has three phases, load, migrate and arrive. Two further states, clear
and drain, separate the steps. The state is read in ``STATUS`` as the following
table shows.

=====  ========  =====================================================================
Code   Phase     Behaviour
=====  ========  =====================================================================
0      clear     the hash table is being cleared. ``pw_ready`` and ``arr_ready`` are low.
1      load      position writes are accepted. Arrivals are refused.
2      migrate   the scan runs. Arrivals are accepted. Position writes are refused.
3      arrive    the scan has finished and ``done`` is high. Arrivals are accepted.
4      drain     a position write is waiting for accepted arrivals to finish.
=====  ========  =====================================================================

After a core reset the unit clears the hash table (2,048 cycles) and enters the
load phase with epoch 1. ``done`` is low after reset.

In the load phase every accepted position write is stored in all eight slices'
position banks and inserted in the hash table. A step must write at most
1,024 distinct global IDs. At 2,048 the table is full, and an insert or a
lookup that misses never ends. ``pw_ready`` falls while writes wait behind an
insert that is still searching the table, so the writes follow the insert rate.
An insert takes about 2.6 cycles on average at half load, so 1,024 writes take
about 2,700 cycles.

Edge S is the rising edge of ``clk`` that samples ``start`` high. ``start`` is
registered at the port, so the phase after edge S decides the outcome. A
``start`` pulse in the load phase is held until the last accepted insert has
been written into the table. ``pw_ready`` is low after edge S+1 until the next
step, so a write accepted at edge S+1 or earlier is in the scan, and later
writes wait for the next step. When the last insert has been written, the unit
enters the migrate phase, ``done`` falls, and every lane scans exactly the
terms that it held at that point. Terms stored later during the same scan are
not scanned in this step. When every lane has finished, ``done`` rises and the
unit enters the arrive phase. ``done`` stays high until the next accepted
``start``.

A ``start`` pulse in the arrive phase begins a new scan on the same positions,
and so does one sampled at the edge after which ``done`` is high. A ``start``
pulse in the migrate or drain phase, or during the clear, is ignored and sets
``ERROR.start_ignored``. One sampled at the edge at which the load phase
begins (at the end of the drain, or of the clear after an epoch wrap) is taken
in the load phase.

The first position write offered in the arrive phase begins the next step. Edge
P is the first rising edge of ``clk`` that samples its ``pw_valid`` high, or
edge D, the edge after which ``done`` is high, if ``pw_valid`` is already high
then. Because ``pw_valid`` and ``arr_ready`` are both registered, arrivals can
still be accepted at edges P and P+1. The unit enters the drain phase, holds
``pw_ready`` and ``arr_ready`` low until every arrival already accepted has
finished its lookups and been written into a term bank, and then advances the
epoch. When the epoch was 1,023, it becomes 1 and the hash table is cleared
first (clear phase). The unit then enters the load phase and accepts the write,
except in the case below. No arrival is accepted at the edge at which that
write is accepted.

A ``start`` sampled at the edge at which a step's load phase begins (at the
end of the drain, or of the clear after an epoch wrap) is taken before the
step's first write has been accepted. It begins a scan at once on the
previous positions. The write waits for the next arrive phase and begins
another step, so the epoch advances again. Arrivals taken during that scan are
dropped, because the table holds no entry of the new epoch.

3.2 Scan of a term
------------------

For each axis, the lane finds the minimum and maximum of the positions of the
term's ``n`` atoms, taken from the position banks as last written. The midpoint
is ``(min + max) >>> 1``, computed without overflow and rounded towards minus
infinity. The midpoint is compared with the faces of the node's box, read from
the ``FACE_*`` registers at the accepted ``start``.

=================================  ==========
Condition on the axis              Offset
=================================  ==========
midpoint < ``FACE_lo``             -1
midpoint >= ``FACE_hi``            +1
otherwise                          0
=================================  ==========

Comparisons are signed. If both of the first two conditions hold, the offset is
-1. A term whose offsets are all 0 is kept. Any other term departs, and its first
link is the first axis in the order x, y, z with a non-zero offset, together with
that offset's sign.

Each slice has a departing buffer with one region of 42 words for each of the
six links. A departing word is written into the region of its first link. If
that region is full, the term is kept instead and is scanned again in the next
step.

A kept term stays in its lane. The slices' departing buffers drain onto
``dep_*`` independently of the phases, in this and later steps. ``done`` does
not wait for them.

3.3 Arrivals
------------

Each atom of an arriving term is looked up by its global ID in the hash table.
If every atom is found, the term is stored with the slots found, at the tail of a
lane that has a free entry. A stored term keeps these slots in every later step,
so the integrator must keep an atom in its slot for as long as the node holds a
term that names it. If any atom is not found, the term is dropped, the
``MISS_COUNT`` counter is incremented and ``ERROR.lookup_miss`` is set. A term
with type 0 is dropped in the same way, without any lookup, and sets
``ERROR.empty_term``; it is also counted in ``MISS_COUNT``.

Each accepted arrival reserves a free lane entry, and ``arr_ready`` is high
only while some free entry is not reserved. A dropped arrival releases its
reservation. A lane's entry is freed when a term departs from it, as its
departing word is written into the departing buffer. A node that holds 6,144
terms therefore accepts arrivals only as terms depart, in this step or in later
ones. ``arr_ready`` can also be low while the lookup pipeline is busy, so it is
predictable only in these cases: it is low in the clear, load and drain states,
while the ports are closed by a reset, and while no unreserved free entry
exists.

Arrivals are looked up and stored in the order in which they were accepted, and
are sent to the 24 lanes in rotation in that order, lane 0 (slice 0, lane 0)
first after a core reset, then lane 1 and so on, skipping lanes without a free
entry. Lane ``l`` is lane ``l % 3`` of slice ``l / 3``. A dropped arrival does
not move the rotation.

3.4 Position multicast
----------------------

``mc_out_valid`` and ``mc_out_data`` equal ``mc_in_valid`` and ``mc_in_data``
delayed by exactly two ``clk`` cycles. ``mc_out_data`` is meaningful only while
``mc_out_valid`` is high. The multicast is not affected by either reset. Because
its stages have no reset, ``mc_out_valid`` is unknown after power-up until
``mc_in_valid`` has been driven for two cycles, so the particle cache must
drive ``mc_in_valid`` low from power-up.

3.5 Conflicts and order
-----------------------

Requests that meet on one address or resource resolve as the following table
shows.

==================================================  ==================================================================
Case                                                Outcome
==================================================  ==================================================================
``pw_valid`` and ``arr_valid`` in the arrive phase  the position write wins, arrivals are refused from edge P+2 (section 3.1)
position write against a lookup                     never concurrent: lookups finish before the epoch advances
two position writes with one global ID in a step    the later write's slot is found by later lookups
two position writes to one slot in a step           the later write's position is used by the scan
arrival write against a pop on a term bank          both served, order free. A term stored during a scan is not scanned in that step
two lanes reading one position bank                 one lane waits a cycle. The arbiter serves as many lanes as it can each cycle
``start`` while the scan runs                       ignored, ``ERROR.start_ignored`` set. Sampled at the edge after which ``done`` is high, it begins a new scan
``start`` in the load phase with inserts pending    held until the inserts are written
``start`` at the edge that begins the load phase    the scan begins at once, the step's first write waits and begins another step (section 3.1)
``start`` and ``pw_valid`` together in arrive       the scan begins, the write waits for the next arrive phase
second ``start`` while one is held in load          dropped, no error
order of departing words on ``dep_*``               free
register write to ``FACE_*`` during a scan          takes effect at the next ``start``
register access during a core reset                 see section 5
==================================================  ==================================================================

4 Registers
===========

The register port uses a four-phase handshake on ``reg_clk``. The master holds
``rp_we``, ``rp_addr`` and ``rp_wdata`` steady with ``rp_req`` high until
``rp_ack`` rises. ``rp_rdata`` is valid while ``rp_ack`` is high. The master then
lowers ``rp_req``, and ``rp_ack`` falls after ``rp_req`` has fallen. A write has
taken effect when ``rp_ack`` rises. Outside a reset, ``rp_ack`` rises within
eight ``reg_clk`` cycles of ``rp_req`` and falls within eight ``reg_clk``
cycles of ``rp_req`` falling. Addresses are byte addresses of 32-bit words,
and ``rp_addr[1:0]`` is ignored. An unmapped address reads 0 and ignores writes.

The register map is given in the following table. All registers are reset by the
core reset only.

=========  ================  ======  ============  ===========================================================
Address    Name              Access  Reset         Content
=========  ================  ======  ============  ===========================================================
0x000      ID                RO      0x544D_5501   unit identifier and version
0x004      STATUS            RO      0x0000_0000   [2:0] phase code (section 3.1), [3] done
0x008      ERROR             RW1C    0x0000_0000   [0] lookup_miss, [1] empty_term, [2] start_ignored
0x00C      EPOCH             RW      0x0000_0001   [9:0] epoch, preset by a write, see below
0x010      FACE_X_LO         RW      0x0000_0000   [20:0] box face, signed. Reads are sign-extended
0x014      FACE_X_HI         RW      0x0000_0000   as above
0x018      FACE_Y_LO         RW      0x0000_0000   as above
0x01C      FACE_Y_HI         RW      0x0000_0000   as above
0x020      FACE_Z_LO         RW      0x0000_0000   as above
0x024      FACE_Z_HI         RW      0x0000_0000   as above
0x030      MISS_COUNT        RC      0x0000_0000   arrivals dropped. A write of any value clears it
0x034      ARRIVED_COUNT     RC      0x0000_0000   arrivals stored
0x038      DEPARTED_COUNT    RC      0x0000_0000   words sent on ``dep_*``
0x03C      STEP_COUNT        RC      0x0000_0000   scans begun
0x040      MIGRATE_CYCLES    RO      0x0000_0000   ``clk`` cycles from the last accepted ``start`` to ``done``, see below
0x100+4l   LANE_COUNT[l]     RO      0x0000_0000   terms held by lane ``l`` (0 to 23), slice ``l / 3``, lane ``l % 3``
=========  ================  ======  ============  ===========================================================

Registers marked RC are cleared by a write of any value. Counters are 32 bits
wide and wrap. ``LANE_COUNT`` counts each entry from the
time its arrival is sent to the lane until its term's departing word is
written, so the sum over all lanes equals the terms held plus arrivals on their
way into the banks.

``MIGRATE_CYCLES`` counts the cycles after the edge at which ``start`` was
sampled high, up to and excluding the edge after which ``done`` is high, so a
bench that counts edges from ``start`` to ``done`` reads one more. Read while a
scan runs or a ``start`` is held, it returns the cycles counted so far.
Registers marked RC are not cleared by a read.

The epoch after reset is 1. A write to ``EPOCH`` whose bits 9:0 are 0 is
ignored, whatever its other bits. Any other write takes effect at once and
invalidates the hash table's entries of other epochs, so it is meant for tests of
the epoch wrap. The epoch advances by one at the first position write of each
step, from 1,023 to 1 with a clear of the table.

5 Resets
========

5.1 Core reset
--------------

``rst_n`` must be held low for at least four ``clk`` cycles, with ``clk``
running. It is sampled by a two-stage synchronizer on ``clk``, for assertion and
release alike. Counting the rising ``clk`` edges from the first one at which
``rst_n`` is low, ``arr_ready``, ``pw_ready`` and ``dep_valid`` are low after
edge 2, so no transfer completes at edge 3 or later, and the core's registers
are cleared at edge 4. A word transferred at edge 1 or 2 is lost with the rest of
the core's state, which includes every stored term and position. ``done`` falls
with the ports.

When ``rst_n`` rises, the core leaves reset within four ``clk`` cycles. It then
clears the hash table, with ``pw_ready`` and ``arr_ready`` low, and enters the
load phase. ``dep_valid`` stays low until a term departs.

The multicast stages have no reset and pass through a core reset unchanged.

A register access that the core has acknowledged before a core reset completes
its handshake with the data of that access. A request that the core has not
acknowledged waits until the core is out of reset, and is then served against
the reset values. In test mode the synchronizer is bypassed and ``rst_n`` acts
directly.

5.2 Register reset
------------------

``reg_rst_n`` must be held low for at least four ``reg_clk`` cycles, with
``reg_clk`` running. It is sampled by a two-stage synchronizer on ``reg_clk``,
for assertion and release alike. Counting the rising ``reg_clk`` edges from the
first one at which ``reg_rst_n`` is low, ``rp_ack`` is low after edge 2. The
register front end is cleared at edge 4 and ignores requests until the reset is
released. An access that the core has already started is completed in the
core, and the core then drops its acknowledge. Register contents are kept. The
core, the multicast and every ``clk`` port continue unaffected.

After ``reg_rst_n`` rises, the first request is served normally. A request that
is still high at that point is taken as a new access, so a write that the core
had already completed is applied again.

5.3 Power-up
------------

At power-up both resets must be low together, with both clocks running, for at
least four ``reg_clk`` cycles before either of them rises. Both synchronizers
assert on clock edges, so the register front end holds unknown values until its
own reset has been sampled. A core that left reset before that could take such a
value for a request and write a register.

6 Rates
=======

The figures in the following table are the unit's design rates at three lanes a
slice. They are measured by the testbench.

======================================  =============================================
Quantity                                Rate
======================================  =============================================
scan                                    one atom position per lane per cycle
migration of 6,144 terms (3.2 atoms)    about 820 cycles plus bank conflicts, at most 1,000 (see below)
position writes                         about 2.6 cycles each at half load of the table
arrivals                                about 5 cycles for a term of 3.2 atoms
departing words                         one per cycle on ``dep_*``, each slice at most one in two cycles
======================================  =============================================

The position bank of an atom is ``slot[1:0]``. The migration bound of 1,000
cycles assumes that the atoms of each term lie in distinct random, consecutive
or nearby slots. When the atoms of every term share ``slot[1:0]``, each term
reads one bank and a full node takes longer than 1,000 cycles (specification,
section 4.1).
