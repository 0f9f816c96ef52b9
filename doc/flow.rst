==========================================
Torgau-TMU implementation flow
==========================================

1 Flow
======

Each level of Torgau-TMU is built from RTL to GDS by the project's own Yosys and
OpenROAD Tcl scripts, with one session and one saved database per stage, driven
by make from the repository root. The slice (``tmu_slice``) is built first. Its
abstract LEF and one Liberty view per corner are then written, and the top
(``tmu_top``) reads the slice as a hardened block. The stages and the limits to
which the flow is calibrated are given in the Torgau-TMU specification, section
1.2.

The flow needs ``FLOW_HOME`` set to the installed OpenROAD flow folder, which
holds the ASAP7 platform (``platforms/asap7``) and the KLayout stream-out script
(``util``), and ``PYTHON_EXE`` for the GDS stage. A level's databases are
written to ``build/flow/LEVEL``, with its logs in ``logs`` and its stage
reports in ``reports`` below it.

1.1 Stages
----------

The stages of one level are listed in the following table in the order in
which they run. Every stage target other than ``tech`` and the views exists
for both levels (``synth-tmu_slice``, ``synth-tmu_top`` and so on) and first
brings every earlier stage up to date. A target of the top also builds the
slice through its final stage and views.
Scripts are in ``flow/scripts`` unless a folder is given, and ``LEVEL`` stands
for the level's own folder under ``flow``.

================  ===================  ================================  ==========================================
Stage             Target               Script                            Writes
================  ===================  ================================  ==========================================
tech set-up       ``tech``             ``flow/tech/make_tech.tcl``       ``build/tech/tech.tcl``, ``rc.tcl``,
                                                                         ``tracks.tcl``, ``cells/``, ``lib/``
synthesis         ``synth-LEVEL``      ``synth.tcl`` (Yosys)             ``1_synth.v``
floorplan         ``floorplan-LEVEL``  ``floorplan.tcl``,                ``2_floorplan.odb``
                                       ``LEVEL/floorplan.tcl``
power grid        ``pdn-LEVEL``        ``pdn.tcl``, ``LEVEL/pdn.tcl``    ``3_pdn.odb``
global placement  ``gpl-LEVEL``        ``gpl.tcl``, ``scan_swap.tcl``,   ``4_gpl.odb``
                                       ``scan_stitch.tcl``,
                                       ``LEVEL/fixed_cells.tcl``
placement         ``place-LEVEL``      ``place.tcl``, ``picture.tcl``    ``4_place.odb``, ``4_place.v``
clock tree        ``cts-LEVEL``        ``cts.tcl``                       ``4_cts.odb``
global route      ``grt-LEVEL``        ``grt.tcl``, ``grt_route.tcl``,   ``5_grt_repair.odb``, ``5_grt.odb``,
                                       ``grt_common.tcl``                ``5_grt.guide``
detailed route    ``route-LEVEL``      ``route.tcl``                     ``5_route.odb``
extraction        ``eco-LEVEL``        ``extract.tcl``                   ``5_route.spef``
ECO               ``eco-LEVEL``        ``eco.tcl``                       ``5_eco.odb``
ECO extraction    ``eco-LEVEL``        ``extract.tcl``                   ``5_eco.spef``
ECO round 2       ``eco-LEVEL``        ``port_clock.tcl``, ``eco.tcl``   ``5_eco2.odb``
final             ``final-LEVEL``      ``final.tcl``, ``picture.tcl``    ``6_final.odb``, ``6_final.def``,
                                                                         ``6_final.v``, ``6_final.spef``
GDS               ``gds-LEVEL``        ``gds.tcl`` (KLayout)             ``6_final.gds``
slice views       ``views-tmu_slice``  ``views.tcl``                     ``views/tmu_slice.lef``,
                                                                         ``views/tmu_slice_SS.lib`` (and FF, TT)
================  ===================  ================================  ==========================================

``make all`` builds the top through placement. The final stage reads the ECO's
database, so every later result (GDS, slice views, sign-off and the own checks)
includes the ECO (section 4).

Synthesis reads the RTL with ``read_slang`` and keeps the SRAMs, and in the top
the slice, as black boxes. Synchronous resets become logic and every register
is mapped to the RVT sequential library at SS, so that each has an SDFH twin.
ABC then maps the logic for delay at the level's clock period, with every Vt
offered.

The floorplan stage reads the netlist and constraints and runs the level's own
floorplan script, which sets the die, core, rows, tracks, macros, taps and pins.
The floorplan stage fails on a macro that is not fixed, lies outside the core,
overlaps another or has a signal pin off its layer's tracks. The power grid
stage makes the supply nets, runs the level's grid script, and fails on any
finding of ``check_power_grid`` and on any unconnected supply pin.

Global placement replaces every RVT ``DFFHQN`` flop (drives x1 to x3) by the
SDFH of the same drive under the same name, because ``scan_replace`` crashes on
this kit. The stages of ``tmu_sync`` and ``tmu_reset_sync`` stay plain flops,
and any other flop without a scan twin fails the stage. The constraints are read
only after the swap, and any warning while they are read fails the stage. Every
port then gets a buffer, and a level with a ``fixed_cells.tcl`` of its own (the
top, for its multicast stages and port buffers) places those cells by script.
Global placement runs timing-driven and routability-driven, and the scan chains
are stitched by location within each clock domain. Any finding of
``check_setup`` after stitching fails the stage.

The placement stage repairs design rules, tie fanout and setup at SS, and
legalizes after each repair. Partial placement blockages are removed first,
because the detailed placer treats them as full blockages and then fails on the
taps inside them.

The clock tree stage holds the SRAM clock pins off the tree and hangs each SRAM
afterwards on a buffer of its own at the nearest register leaf (specification,
section 10). The constraints are then read again with propagated clocks, and
setup, hold at FF and setup again are repaired. The constraints are read
before the wires are estimated, so the register from which the port budgets
count, the one nearest the mean clock arrival, is chosen on clock nets without
wires, here and in the global-route stages. The ECO and the final stage read
their parasitics first (section 4). The same order at the tree and
global-route stages was tried in R77, the slice built at commit b9c1b56: its
tree stage gave the same figures as R72's, its global route -24.7 ps where
R72's gave -8.3 ps, and its sign-off missed setup by 6.6 ps on 12 lane paths,
so those stages keep the earlier order.

Global routing drops the non-default rules of the clock root nets, because
FastRoute otherwise restarts all its iterations net by net where overflow is
left. The worst tenth of the nets by slack is routed first, on the layers of
least resistance. The stage then repairs design rules, setup and hold on
routed estimates within an incremental global route and writes
``5_grt_repair.odb``. At the top, clock gates and the nets on their enables
are kept from that repair, because OpenROAD's incremental router stopped on
them with an edge usage of 65,535 (GRT-0229, runs R45 and R49). The ECO
keeps them in the same way. The resizer cannot buffer a net that has
a kept load (RSZ-3006), and the gates' scan enables are such nets. Each
other input of a kept gate is therefore given a BUFx2 of its own beside the
gate (``gate_input_*``) before the stage's first global route, and the level
is legalized again. The short net behind each buffer is kept as well, and the
ECO stops on a kept gate without one. The buffers go in before the route,
because in a session that had routed, OpenROAD's buffer insertion stopped on
a floating-point fault in the legalizer's macro check (R82). A test on the placed slice
(``make test-keep-gates``, part of ``make ci``) repairs with a fanout limit
of 16 and the slice's 44 gates kept. It must finish with the buffers and
must stop on RSZ-3006 without them. The end of the incremental route puts
repaired nets back on M2 and M3 (run R53), so a second session routes the
repaired level again from scratch, with the critical nets chosen on placement
estimates, and writes ``5_grt.odb`` and its guides. Antennas are checked
although the kit's technology LEF holds no antenna rules, so that a change of
the rules is seen.

The detailed route stage places fillers and decaps before routing, so that the
router keeps clear of their shapes. Violations left by the router are counted
in ``reports/route.txt`` and do not fail the stage. The final stage writes the
final database, the DEF, a netlist without taps and fillers, and SPEF from
OpenRCX. The kit has one set of extraction rules, so SS and FF read the same
parasitics.

The GDS stage writes a KLayout technology file for the level's folder with
every LEF that the DEF uses, because KLayout drops every via without an error
when a LEF path does not resolve. The SRAM cells may stay empty, since the kit
has no layout for them, and the top merges the slice's GDS.

Each view of the slice is written in a session of its own, because with
several corners loaded every Liberty model would get the slow corner's clock to
output. The constraints are read with ``TMU_VIEWS=1``, which leaves out the port
drivers and loads that ``write_timing_model`` would fold into every arc.

The placement, clock tree, global route and ECO stages check the placement,
the scan chains, the macros and the supply connections before they write their
database, and the detailed route stage checks all but the scan chains. The
placement, clock tree, global route and final stages write
``reports/STAGE.txt`` with setup slack at SS, hold slack at FF and SS, area,
utilization and the cell count by Vt.

1.2 Restarts
------------

Each stage has a stamp beside its database (``4_cts.stamp`` for ``4_cts.odb``).
On every make call, ``flow/scripts/stamp.sh`` hashes the content and path of
each input of the stage into one SHA-256 digest and rewrites the stamp only
when the digest has changed. The stage runs again only when its stamp is newer
than its database, so a new file time alone (a checkout or ``touch``) restarts
nothing. A stage's database is an input of the next stage. When a rerun writes
a byte-identical database, the next stamp keeps its digest and the restart
stops there. A stage is forced to run by removing its stamp.

The inputs of each stage are listed in the following table, as the Makefile
names them. The level settings are ``flow/LEVEL/config.tcl``,
``flow/scripts/common.tcl``, ``flow/scripts/report.tcl`` and
``build/tech/tech.tcl``. The views are the slice's LEF and its three Liberty
files for the top, and nothing for the slice.

================  ==================================================================================
Stage             Inputs hashed into the stamp
================  ==================================================================================
tech set-up       ``make_tech.tcl``, the platform's ``config.mk``, ``setRC.tcl`` and
                  ``openRoad/make_tracks.tcl``
synthesis         ``synth.tcl``, level settings, the RTL files
floorplan         ``floorplan.tcl``, ``open.tcl``, level settings, level floorplan script, SDC, views,
                  ``1_synth.v``
power grid        ``pdn.tcl``, ``open.tcl``, level settings, level grid script, ``2_floorplan.odb``
global placement  ``gpl.tcl``, ``open.tcl``, ``scan_swap.tcl``, ``scan_stitch.tcl``, ``LEVEL/fixed_cells.tcl``
                  where it exists, level settings, SDC, RC table, views, ``3_pdn.odb``
placement         ``place.tcl``, ``open.tcl``, ``picture.tcl``, level settings, SDC, RC table, views,
                  ``4_gpl.odb``
clock tree        ``cts.tcl``, ``open.tcl``, level settings, SDC, RC table, views, ``4_place.odb``
global route      ``grt.tcl``, ``grt_common.tcl``, ``open.tcl``, level settings, SDC, RC table, views,
                  ``4_cts.odb``
route again       ``grt_route.tcl``, ``grt_common.tcl``, ``open.tcl``, level settings, SDC, RC table,
                  views, ``5_grt_repair.odb``
detailed route    ``route.tcl``, ``open.tcl``, level settings, SDC, views, ``5_grt.odb``
extraction        ``extract.tcl``, ``open.tcl``, level settings, ``5_route.odb``
ECO               ``eco.tcl``, ``open.tcl``, level settings, SDC, RC table, views, ``5_route.odb``,
                  ``5_route.spef``
ECO extraction    ``extract.tcl``, ``open.tcl``, level settings, ``5_eco.odb``
ECO round 2       ``eco.tcl``, ``port_clock.tcl``, ``open.tcl``, level settings, SDC, RC table, views,
                  ``5_eco.odb``, ``5_eco.spef``
final             ``final.tcl``, ``open.tcl``, ``picture.tcl``, level settings, SDC, RC table, views,
                  ``5_eco2.odb``
GDS               ``gds.tcl``, level settings, ``6_final.odb``, and in the top the slice's ``6_final.gds``
slice views       ``views.tcl``, ``open.tcl``, slice settings, slice SDC, RC table, the slice database
                  named by ``VIEW_SOURCE``
================  ==================================================================================

Some files that the stages read are not hashed, and a change to them restarts
nothing:

- ``flow/tmu_top/channel_taps.tcl``, which the top's floorplan script sources.
- ``scan_stitch.tcl``, which runs in global placement but is hashed only by the
  placement stage.
- ``build/tech/tracks.tcl``, the Liberty copies under ``build/tech/lib``, and
  the platform's LEF, SRAM views, GDS and extraction rules. ``tech.tcl`` holds
  only their paths, and the tech set-up does not hash the platform's Liberty
  files either.
- ``THREADS``, ``GRT_ALLOW_CONGESTION`` and ``GRT_REPAIR`` (section 1.4), and
  the tools.

``build/tech/rc.tcl`` has no make rule of its own and is written by the tech
set-up. On a clean tree a parallel make (``make -j``) can therefore stop before
the tech set-up has run, so the first call is ``make tech`` or a serial make.

``flow/scripts/grt_trial.tcl`` is a trial global route of the placed level
without repair and is not a make target. It writes ``5_grt.odb`` over the
stage's own database and leaves the stamp alone, so make then takes the trial's
database as current. Removing ``5_grt.stamp`` afterwards returns the level to
its own global route.

1.3 Threads and repeat runs
---------------------------

``THREADS`` (6 unless given, for example ``make gds-tmu_slice THREADS=8``) is
passed to every OpenROAD session as ``-threads`` and is exported, so that
``common.tcl`` sets the same count with ``set_thread_count``, again before each
detailed route. Yosys and KLayout run on one thread. The sign-off runs
(``signoff run -j``) and flat timing (``--jobs``) take ``THREADS`` as their job
count.

The thread count is not an input of any stamp. Some OpenROAD steps, global
placement among them, can give different results on different thread counts,
so a run can be repeated only from the same commit, kit and tools, with the same
``THREADS`` and the same settings of section 1.4. The detailed router's seed is
fixed (``-or_seed 1``).

1.4 Command-line settings
-------------------------

The following make variables change what a stage reads or does. Only those
that name a file reach the stamps.

========================  ==============================  ==============================================  ======
Variable                  Default                         Effect                                          Hashed
========================  ==============================  ==============================================  ======
``THREADS``               6                               threads of each OpenROAD session, sign-off and  no
                                                          flat-timing jobs
``RTL_FILES``             ``rtl/tmu_pkg.sv``, then the    RTL read by synthesis                           yes
                          other ``rtl/*.sv`` in order
``SDC_FILE``              ``constraints/LEVEL.sdc``       constraints of every stage of both levels       yes
``FLOORPLAN_LEVEL``       ``flow/LEVEL/floorplan.tcl``    level floorplan script                          yes
``PDN_LEVEL``             ``flow/LEVEL/pdn.tcl``          level grid script                               yes
``VIEW_SOURCE``           ``6_final``                     slice database for the views (``4_cts`` lets    yes
                                                          the top start before the slice is routed)
``GRT_ALLOW_CONGESTION``  unset                           1 lets global route pass with any overflow      no
``GRT_REPAIR``            unset                           0 skips the repair on routed estimates          no
========================  ==============================  ==============================================  ======

2 Technology set-up
===================

``make tech`` runs ``flow/tech/make_tech.tcl`` in tclsh on the installed ASAP7
platform and writes ``build/tech``. Every stage sources ``build/tech/tech.tcl``
through ``common.tcl``. It sets the technology and cell LEFs (RVT first), the
SRAM LEFs and Liberty, the Liberty files of each corner, the cell lists, the
track and RC files, the site (``asap7sc7p5t``), the KLayout technology, the
extraction rules and the cell GDS. The Liberty file names come from the
platform's ``config.mk`` templates, so a kit update that renames a library
fails here rather than as a missing cell later. The set-up also fails on a
missing platform file and on a listed cell that the kit's Liberty does not
hold.

2.1 Layers and tracks
---------------------

The routing layers are listed in the following table. Directions are those of
the kit's technology LEF, and the tracks are the platform's ``make_tracks``
lines, copied to ``build/tech/tracks.tcl`` and sourced by each level's
floorplan script.

=====  ==========  ===================  =======================  =============================================
Layer  Direction   Track pitch (um)     Cross-track pitch (um)   Use
=====  ==========  ===================  =======================  =============================================
M1     vertical    0.036                0.036                    rails, no signal routing
M2     horizontal  7 tracks a 0.270     0.036                    signals, rails
                   row
M3     vertical    0.036                0.036                    signals
M4     horizontal  0.048                0.036                    signals, clock nets from M4 up
M5     vertical    0.048                0.048                    signals, straps, slice pins
M6     horizontal  0.064                0.048                    top signals and west and east pins, slice
                                                                 guard layer in global route
M7     vertical    0.064                0.064                    top signals, north and south pins
M8     horizontal  0.080                0.080                    top power straps
M9     vertical    0.080                0.080                    top power straps and supply pins
=====  ==========  ===================  =======================  =============================================

2.2 Corners
-----------

Each corner reads 15 NLDM libraries, the AO, INVBUF, OA, SEQ and SIMPLE
libraries in RVT, LVT and SLVT, copied without compression from the platform's
``lib/NLDM`` to ``build/tech/lib/CORNER``. The files are named
``asap7sc7p5t_GROUP_VT_CORNER_nldm_DATE.lib``, dated 211120 for AO, OA and
SIMPLE, 220122 for INVBUF and 220123 for SEQ. The corners are given in the following table with
the nominal conditions of their Liberty files.

======  ========  ===========  ===========  ================================================
Corner  Kit name  Voltage      Temperature  Use
======  ========  ===========  ===========  ================================================
SS      WC        0.63 V       100 C        synthesis, setup, views
FF      BC        0.77 V       0 C          hold, views
TT      TC        0.70 V       25 C         views
======  ========  ===========  ===========  ================================================

The SRAM views (``fakeram_256x128``, ``fakeram_256x64`` and
``fakeram7_2048x39``) are typical only and are read into every corner. Flat
timing reads all three corners (section 5).

2.3 Layer RC table
------------------

``build/tech/rc.tcl`` holds the wire resistance and capacitance per um of M1 to
M9, the resistance of vias V1 to V8, and the platform's mean signal and clock
wire values. M1 to M7, the vias and the mean values are copied from the
platform's ``setRC.tcl``. The platform gives M8 and M9 no values, so
``make_tech.tcl`` sets their resistance from the extraction rules and copies
their capacitance from M7, the nearest layer with a value.

The timing stages do not read this kit table. Each level reads its own table,
``flow/tech/rc_tmu_slice.tcl`` or ``flow/tech/rc_tmu_top.tcl``, which
``make rc-fit`` writes by fitting every layer from M2 to M7 to OpenRCX
extraction of a routed run of that level (R22 for the slice, R59 for the top),
and keeps the kit's values for M1, M8, M9 and the vias. Signal wires are
estimated with the table's fitted mean, unless a level names a
``signal_wire_layer``, and the clock tree and global route stages estimate
clock wires on ``clock_wire_layer``.
``make rc-table`` compares each level's table with OpenRCX on that level's
final database (section 5).

2.4 Cell lists
--------------

The lists are written to ``build/tech/cells`` and into ``tech.tcl``. Each list
is drawn from the kit's libraries and used as given in the following table.

==================  ==========================================  ==================================================
List                Cells                                       Read by
==================  ==========================================  ==================================================
``dont_use_synth``  groups of section 2.5                       synthesis (flop mapping and ABC)
``dont_use_place``  groups of section 2.5                       every OpenROAD stage from global placement on
``repair_buffers``  BUFx2, x3, x4, x4f, x5, x6f, x8, x10,       first entry only (``BUFx2_ASAP7_75t_R``), as port
                    x12, x12f and x16f in RVT, LVT and SLVT     buffer and as synthesis buffer
``cts_buffers``     BUFx4, x6f, x8, x12, x12f and x16f, RVT     clock tree builder
``cts_inverters``   CKINVDCx5p33, x6p67, x8, x9p33, x10, x12,   no stage
                    x16 and x20, RVT
``hold_cells``      HB1xp67 to HB4xp67 and BUFx2, RVT           hold repair in the clock tree, global route and
                                                                ECO stages
``tie_cells``       TIEHIx1 and TIELOx1, RVT                    synthesis, tie fanout repair in placement
``tap_cells``       TAPCELL, RVT                                level floorplan scripts, as taps and end caps
``fill_cells``      DECAPx10, x6, x4, x2 and x1, FILLER and     detailed route and ECO, each with its LVT and SLVT
                    FILLERxp5, RVT                              twins
==================  ==========================================  ==================================================

Repair (``repair_design`` and ``repair_timing``) chooses from every cell that
``dont_use_place`` leaves usable, so ``repair_buffers`` restricts no repair.
The hold cells are released only for the hold repair and barred again after
it. Because ``BUFx2_ASAP7_75t_R`` is in the hold list, it is also barred for
the rest of that session.

2.5 Cells left out
------------------

The two dont-use lists are built from the groups of ``make_tech.tcl`` in the
following table. The last column gives the generator's own reason, where it
states one.

=================  ============================  =========  =========  ===========================================
Group              Patterns                      Synthesis  Placement  Reason in ``make_tech.tcl``
=================  ============================  =========  =========  ===========================================
``weak_cells``     ``*xp33_*``, ``*xp25_*``,     left out   left out   not stated (labelled weak cells)
                   ``*xp2_*``
``no_scan_twin``   ``DFFHQx4_*``, ``DFFL*``,     left out   left out   every register must be swappable to an
                   ``DFFASRHQN*``                                      SDFH after synthesis
``latches``        ``DHL*``, ``DLL*``            left out   left out   not stated
``test_cells``     ``SDF*``, ``ICG*``            left out   usable     not stated for synthesis
``clock_cells``    ``CKINVDC*``                  left out   left out   not stated
``delay_cells``    ``HB*``                       left out   left out   not stated
``low_vt_flops``   ``DFF*``, ``SDF*`` and        left out   left out   not stated beyond "RVT only" for scan
                   ``ICG*`` in LVT and SLVT                            flops and clock gates
listed directly    ``BUFx24_*``                  usable     left out   not stated
=================  ============================  =========  =========  ===========================================

The lists that name their cells take RVT cells only, and ``make_tech.tcl``
gives no reason for their choices. Besides the LVT and SLVT cells,
``cts_buffers`` leaves out BUFx2, BUFx3, BUFx4f, BUFx5, BUFx10 and BUFx24,
``repair_buffers`` leaves out BUFx24, ``tap_cells`` leaves out
TAPCELL_WITH_FILLER, and ``fill_cells`` leaves out DECAPx2b. The RVT flops,
scan flops, clock gates and clock buffers agree with the rule of the
specification, section 3.3, that flops and clock buffers are RVT.

2.6 Flow targets by run
-----------------------

The specification holds every layer's R and C within 5% of OpenRCX, in the
median over routed nets longer than 20 um, and every stage's setup slack
after its margin within 20 ps of sign-off on the final run. Each level's
table was fitted on one run and measured by ``make rc-table`` on the final
database of a later one. The ratios of the table's value to the extracted
median are given in the following table.

=====  ==================  ==================  ==================  ==================
Layer  Slice C             Slice R             Top C               Top R
=====  ==================  ==================  ==================  ==================
M2     0.998               1.001               0.976               1.000
M3     0.991               0.999               0.952               0.999
M4     1.008               1.000               0.972               0.998
M5     1.031               1.001               0.996               1.000
M6     none                none                1.013               1.001
M7     none                none                0.960               0.999
=====  ==================  ==================  ==================  ==================

The slice's table was fitted on R22 and is measured on R69, and the top's
was fitted on R59 and is measured on R63. Both pass. The slice routes on M2
to M5 only.

The setup margins and their measured optimism against sign-off are given in
the following table for the slice, from R69, whose sign-off setup slack is
+2.3 ps at SS. Optimism is the stage's slack less its margin, less
sign-off's slack. The top's margins have not been measured since R25.

============  ======  ===========  =========
Stage         Margin  Stage slack  Optimism
============  ======  ===========  =========
placement     0 ps    +2.2 ps      -0.1 ps
clock tree    0 ps    +3.3 ps      +1.0 ps
global route  15 ps   -8.3 ps      -25.6 ps
============  ======  ===========  =========

3 Level settings
================

Each level's settings are in ``flow/LEVEL/config.tcl``, which ``common.tcl``
sources after the technology set-up. Lengths are in um. Both levels time setup
at SS and hold at FF with the supply nets ``VDD`` and ``VSS``, which
``common.tcl`` fixes.

3.1 Synthesis
-------------

The synthesis settings are given in the following table.

====================  =============  ================  ================================================
Setting               Slice          Top               Use
====================  =============  ================  ================================================
``top_module``        ``tmu_slice``  ``tmu_top``       design read and linked
``blackbox_modules``  none           ``tmu_slice``     read from the slice views in every later stage
``clock_period_ps``   909            909               ABC delay target
``kept_registers``    none           ``*slice_rst_n``  registers kept from merging with their equals
====================  =============  ================  ================================================

3.2 Floorplan and placement
---------------------------

The settings that both levels carry are given in the following table.

=====================  =====  =====  =====================================================
Setting                Slice  Top    Use
=====================  =====  =====  =====================================================
``min_routing_layer``  M2     M2     lowest signal layer
``max_routing_layer``  M5     M7     highest signal layer, clock nets from M4 to here
``signal_wire_layer``  none   none   layer whose RC gives the signal wire estimate
``place_density``      0.60   0.60   lowest target density of global placement
``tap_distance``       25     25     tap cell spacing
=====================  =====  =====  =====================================================

The slice's outline, macro and pin settings are given in the following table.

======================  ======================================  ==============================================
Setting                 Value                                   Use
======================  ======================================  ==============================================
``core_utilization``    0.52                                    starting utilization that sizes the outline
``channel_width_min``   18.0                                    lane channel width, lower end
``channel_width_max``   20.0                                    lane channel width, upper end
``strip_height_min``    18.0                                    port strip height, lower end
``strip_height_max``    24.0                                    port strip height, upper end
``outline_step_y``      2.16                                    outline height step
``corridor_height``     15.12                                   routing corridor between the two macros of a
                                                                column
``core_inset``          0.27                                    core inset on every side, one row height
``macro_grid_y``        0.048                                   macro origin grid, the M4 pitch
``term_macro``          ``fakeram_256x128``                     term bank and departing buffer SRAM
``bank_macro``          ``fakeram_256x64``                      position bank SRAM
``macro_halo_x``        2.0                                     macro halo, west and east
``macro_halo_y``        2.16                                    macro halo, north and south
``crossing_density``    50                                      density cap (%) of the strip under the inner
                                                                column pair
``fixed_groups``        ``departing_stage``,                    registers fixed in the floorplan's box before
                        ``u_dep_buffer.u_stage.*``              global placement
``pin_layer``           M5                                      pin layer, south edge
``pin_size``            0.024 x 0.240                           pin shape
``pin_corner_space``    1.0                                     pin keep-out at the die corners
``pin_strap_space``     0.096                                   space between a pin and an M5 strap
======================  ======================================  ==============================================

The top's outline, macro and pin settings are given in the following table.

======================  =======  =====================================================================
Setting                 Value    Use
======================  =======  =====================================================================
``die_aspect``          1.5      die width to height
``column_channel_max``  12.0     widest channel between slice columns
``row_channel``         12.0     channel between the slice rows
``spine_utilization``   0.50     utilization of the spine beside the hash SRAM
``cell_area_estimate``  2500.0   smallest cell area (um2) that sizes the spine
``macro_halo``          1.08     macro halo
``pin_layer_x``         M6       pin layer, west and east edges
``pin_layer_y``         M7       pin layer, north and south edges
``pin_length``          0.50     pin length into the die
``pin_corner_space``    2.0      pin keep-out at the die corners
``pin_clearance``       0.10     space between a pin and an M8 strap
======================  =======  =====================================================================

3.3 Power grid
--------------

The power grid settings are given in the following table. Pitches run from one
strap to the next strap of the same net.

===================  =====  =====  ====================================================
Setting              Slice  Top    Use
===================  =====  =====  ====================================================
``rail_width``       0.018  0.018  M1 and M2 rails
``strap_layer``      M5     none   slice strap and supply pin layer
``strap_width``      0.12   0.12   M5 straps
``strap_pitch``      4.32   4.32   M5 straps
``strap_offset``     1.068  1.068  first M5 strap centre from the west die edge
``m8_strap_width``   none   2.0    M8 straps, in VDD and VSS pairs
``m8_pair_pitch``    none   10.0   M8 pairs, adjusted to cross every slice's pins
``m8_pair_gap``      none   1.0    gap within an M8 pair
``m9_strap_width``   none   3.6    M9 straps
``m9_strap_pitch``   none   10.0   M9 straps
``stack_cut_pitch``  none   0.078  cut pitch of the M5 to M8 via stacks
``stack_max_rows``   none   2      cut rows of the M5 to M8 via stacks
``m8_m9_cut_pitch``  none   0.114  cut pitch of the M8 to M9 vias
===================  =====  =====  ====================================================

3.4 Global route
----------------

The global route settings are given in the following table. An adjustment is
the share of a layer's tracks that the router keeps in reserve.

====================  ===============================  ===============================================
Setting               Slice                            Top
====================  ===============================  ===============================================
``grt_guard_layer``   M6                               none
``grt_adjustments``   M2 0.3, M3 0.2, M4 0.3, M5 0.2   M2 to M5 0.3, M6 0.0, M7 0.1
``grt_slew_margin``   20                               20
====================  ===============================  ===============================================

The slew margin is in percent and applies to the design-rule repair in both
global-route sessions. On R66's slice, the 28 pins over the slew limit on
OpenRCX's wires that the global route had within it read 0.264 to 0.299 ns
there, and 0.352 to 0.375 ns after the detailed route. Five more pins read up
to 0.647 ns on the second session's new route, which no repair had seen, so
with a margin the second session buffers the nets over the limit within an
incremental route and reports their count as ``slew_violations_new_route``.
The top takes the same margin from commit a2906fa on, because 250 of R63's
273 slew pins lay on seven spine nets of 65 to 91 loads that no repair had
buffered.

FastRoute halves a transition layer over every gcell that a macro obstructs on
the layer below. At the top this is M6 over the slices, which keeps 4 of its 9
tracks a gcell there, so M6 has no reserve of its own.

The guard layer (specification, section 8.5) carries no wire. A guide that
global routing still leaves on it is moved to the top routing layer before the
detailed route, because the detailed router refuses such a guide.

3.5 Clock tree, repair and detailed route
-----------------------------------------

The clock tree and route settings are the same at both levels, except where
the table names a level, and are given in the following table.

==========================  =======================  ==============================================
Setting                     Value                    Use
==========================  =======================  ==============================================
``clock_wire_layer``        M5                       layer whose RC estimates clock wires
``clock_root_buffer``       ``BUFx12f_ASAP7_75t_R``  root buffer of the tree
``clock_cluster_diameter``  40                       sink clustering diameter
``sram_clock_buffer``       ``BUFx6f_ASAP7_75t_R``   buffer at each SRAM clock pin
``clock_gate_cell``         ``ICGx4_ASAP7_75t_R``    slice: gate cell that every clock gate takes
``clock_trunks``            two trunks               top: gates that share a trunk (specification, section 10)
``repair_max_fanout``       32                       top: most loads of a data net in the repairs of placement and the tree
``route_iterations``        64                       last detailed route iteration, route and ECO
``eco_route_changed_only``  1                        top: the ECO routes only the changed nets, and round 2 repairs too
``eco_setup_margin``        3                        top: setup margin of the ECO's repairs in ps
==========================  =======================  ==============================================

The setup margins of the clock tree and global route stages
(``cts_setup_margin``, ``grt_setup_margin``) and the hold margins
(``hold_margin`` for the clock tree and ECO, ``grt_hold_margin`` for global
route) are level settings in ps. The margins are calibrated under the
specification, section 1.2, from the optimism of each stage against the
routed level, and their values are not given in this document. The placement stage has no setup margin, and the stage-margins check
counts it as zero. The ECO repairs setup with a margin fixed in its script.

The fanout limit is the flow's own and is not in the SDC. Without it the
spine's select and enable nets of the wide words reach up to 158 loads, each
on one placement repair buffer, and seven of R63's such nets (65 to 91 loads)
held 250 of its 273 slew pins. The
global route's repair runs without the limit, as in R73. It was left out
there while the kept gates' scan enables could not be buffered (RSZ-3006),
and no run has tried it since those inputs got buffers of their own.

3.6 Scan chains
---------------

Each chain is given by its clock and its bit of ``scan_in`` and ``scan_out``, as
in the following table. Bits 0 to 31 of the top belong to the slices' own
chains.

=====  ===========  =================
Level  Clock        Bits
=====  ===========  =================
slice  ``clk``      0, 1, 2, 3
top    ``clk``      32, 33, 34, 35
top    ``reg_clk``  36
=====  ===========  =================

3.7 Values fixed in the scripts
-------------------------------

The following values are set in the stage scripts rather than the level
settings.

=================================  ===================================================  ==================
Value                              Setting                                              Stage
=================================  ===================================================  ==================
target density                     utilization + 0.10, at least ``place_density``, at   global placement
                                   most 0.95
legalizer reach                    160 um                                               placement, ECO
legalizer reach                    80 um                                                clock tree, global
                                                                                        route
global route overflow limit        50 gcells                                            global route
congestion iterations              30                                                   global route
critical nets routed first         10% of the nets, on the layers of least resistance   global route
tie cell separation                1 um                                                 placement
=================================  ===================================================  ==================

The placement reach allows for a cell that repair has put over a slice at the
die edge, whose nearest row can be a whole slice width away. A trial may pass
global routing with any overflow, or skip its repair, through the settings of
section 1.4.

4 ECO stage
===========

The ECO repairs the timing left after the route on the routed database and
routes the block again on its guides. ``make eco-LEVEL`` runs it in two
rounds of two sessions each.

``extract.tcl`` extracts the routed database with OpenRCX in a session of its
own and writes ``5_route.spef``. When OpenRCX had worked on the wires in the
same session, the detailed router read the routed nets wrongly and its first
pass found 494,353 violations on an unchanged database (R26).

``eco.tcl`` reads ``5_route.odb`` and the SPEF at SS and FF, then the SDC, and
records the worst setup and hold slack, and the nets that the route stage's violation
report names. When neither slack is negative and no net is named, the routed
database is written unchanged as ``5_eco.odb``. Otherwise the steps are
these:

1. Global routing is started in incremental mode and the fillers are removed.
2. The drivers of nets over the slew limit move to the SLVT twin of their
   cell. On R66 this brought four of the six pins left after round 1 within
   the limit on the same wires. Design rules are then repaired with a 10%
   slew and capacitance margin, only when a pin is still over its limit, and
   drivers still over it move to SLVT once more, since the repair can resize
   a driver into the RVT library (R76's round 2 took ``place10763`` from
   BUFx2 SLVT at 330.5 ps to BUFx3 RVT at 326.6 ps). Setup is repaired first
   by threshold-voltage swaps alone, which keep every cell's outline and
   wires, and then by sizing and pin swaps, which keep every net's extracted
   wires, to the level's ``eco_setup_margin`` (3 ps at the top, 0 in the
   slice). With both corners loaded the port budgets count from a register
   chosen for both, and R76's final stage read -0.0 ps where SS alone read
   -1.1 ps on a ``dep_ready`` path.
   The session has no wire estimate, so a net that a buffer creates has no
   wire (EST-0027), and placement estimates read 98 ps more optimistic than
   OpenRCX on R54 (R56). Hold is repaired only when the route left a hold
   miss, with 20 ps of setup slack kept, and the hold cells are released for
   that repair only. Hold misses below the margin that the repair leaves on
   paths from input ports then get HB1xp67 delay cells on the port's own
   branch, the path's load pin on the port buffer's output net, in up to four
   passes, where that pin has 60 ps of setup slack. At ``pw_data`` the first
   gate after the port buffer also carries a reset path that needs its setup
   slack, and the resizer stopped there (RSZ-0064).
3. Every cell that the repair did not create or resize is locked, the cells
   that the floorplan fixed among them, and the rest are legalized with the
   placement stage's reach, so that only new and resized cells move. A cell
   that only changed its threshold voltage counts as unchanged, because the
   kit's three libraries share every outline and pin.
4. The incremental global route is ended, and every signal net on a new,
   resized or moved cell also gets guides over its pins' bounding box: each
   pin's gcells on M1, and the box on M2 to M4, or to the level's top layer
   where the box is over 20 um across. The incremental route sees the full
   usage of every other net. In R55 it took 129 of the 348 changed nets over
   three times their pins' span, and one of them, the input net of a resized
   hold cell, from 4.6 to 16.2 fF, which cost the worst path 71 ps and left
   8 slew pins at sign-off. The new global route is kept beside the box,
   because with the box alone R57's route stayed at 94 violations after ten
   iterations.
5. When no net lost its wire, the routed wires stay, the fillers are placed
   again and the detailed router does not run. Otherwise every signal wire
   is destroyed, except at a level that routes only the changed nets. Routed again among the wires that stayed, one scan-enable
   pin had no access point and the router stopped (R43, DRT-1231), and a
   second route in the same session ended with 2,817 violations.
6. Fillers of every Vt are placed again, and the detailed router routes every
   net without a wire on its guides with ``route_iterations`` and the fixed
   seed.

The stage then checks placement, scan chains, macros and supply connections,
writes ``5_eco.odb`` and reports the slack before repair, and whether the
block was routed again, in ``reports/eco.txt``.

A second round (``ECO_ROUND=2``) works on round 1's database and its own
extraction (``5_eco.spef``) and writes ``5_eco2.odb``. Each full new route
moves every wire, so round 1's repair can leave a few ps. R66 read -2.2 ps of
setup and 6 slew pins at sign-off after round 1. Round 2 changes threshold
voltages only, for slew drivers and setup paths, and routes nothing. A new
route of every net for the 4 nets that R67's round 2 changed stood at 27
violations after 46 passes, 26 of them M4 shorts. A route of
the changed nets alone among the wires that stayed stopped after 8 minutes
on the scan input of an untouched flop (R68, DRT-1231). When round 1 leaves
nothing to repair, round 2 writes its input unchanged. At a level that routes
only the changed nets, round 2 repairs and routes as round 1 does, because
swaps alone left 5 of R73's pins over the slew limit.

Round 2 begins with the clock leaves of late port registers. Sign-off holds
every register on a port path within 5% of the period of its clock's mean
arrival, in the func and capture modes at every corner. ``port_clock.tcl``
times each of those modes at SS and at FF in a session of its own, finds the
registers whose D input is reached from an input port, or whose output
reaches an output port, through combinational cells, and lists in
``reports/port_clock_MODE_CORNER.txt`` the leaf buffers whose latest port
register lies more than that limit less 5 ps after the mean, unless their
earliest one would then fall 25 ps early of the limit. With both corners in
one session a pin's arrival is the worse of the two, so the corners are
timed apart; flow mode is not used, because its free scan ports would add
every chain's ends. Round 2 moves each listed leaf to the next faster
threshold voltage, which keeps its outline and wires, before it measures the
slack. On R73's final database the script gave sign-off's worst register and
figure (``u_mc_pipe.valid_2_reg``, 51.5 ps, func, SS) and listed
``clkbuf_leaf_124_clk_regs`` alone; as LVT that leaf took the register to
32.4 ps with setup and hold at SS and FF unchanged.

The SPEF is read before the SDC. Read after it, the register from which the
port budgets count was chosen on clock nets without wires: on R73's final
database, timed at FF alone, the worst input hold read -16.2 ps that way and
-5.5 ps with the SPEF read first, the figure and reference register of
sign-off's run. With both corners loaded and the SPEF first it read -4.2 ps.

A level with ``eco_route_changed_only`` set (the top) keeps in each round the
wires of every net that the repair leaves unchanged, and the detailed router
routes only the nets without a wire, because the top's full route takes hours
(R63, 16,914 s on 10 threads; R71, 9,865 s on 14). On R72's slice such a
round 1 routed its 602 changed nets without violation in six passes on one
thread, and round 2 then read +1.3 ps of setup and +9.9 ps of hold at FF on
OpenRCX, against -2.3 ps and +6.3 ps after R72's route of every net. That
round ran outside the flow's build folder, and its database was not signed
off. Before this setting the top's rounds changed threshold voltages only,
which left R63's routed hold misses without a hold cell.

A round that changes threshold voltages only keeps three rules, each from
R69 or R63. Every signal wire is detached from its net during the repair and
attached again after it, because a swap within the incremental global route
destroys the wires of the swapped cell's nets. Hold cells are kept from the
swap, which would otherwise take an HB4xp67 to a BUFx4 of another outline. A
cell that the swap still takes to another outline becomes the twin of its
original cell in the chosen threshold voltage. The round fails if a net has
changed, and every round fails on a signal net left without a wire.

The final stage reads ``5_eco2.odb`` and extracts it again, so the final
reports give the slack after the ECO.

5 Own checks
============

The checks in the following table measure what the sign-off command does not.
They read the flow's results without depending on them, so no check starts a
stage, and a missing input fails the check. Each check has a test target that
runs it on a bad input kept in ``tests/cases`` and passes only when the check
fails there. ``make own-checks`` runs
``check-scan``, ``check-xprop``, ``check-cells`` and ``timing-checks`` and fails
at the end if any of them failed, and ``make test-timing-checks`` runs the four
timing tests in the same way.

===================  ======================================  ======================================  ===========================
Target               Measures                                Fails on                                Bad-input test
===================  ======================================  ======================================  ===========================
``check-scan``       every chain traced from ``scan_in`` to  a broken chain, a scan flop on no       ``test-check-scan``
                     ``scan_out``, the chains' cover and     chain, two clocks on a chain, a
                     clock domains, the synchronizers, and   scanned synchronizer, a plain flop
                     a shift simulation of every chain, on   elsewhere, or a wrong shift
                     each level's final database
``check-xprop``      four-state simulation of the top's      an unknown control output, or an        ``test-check-xprop``
                     final netlist with the slice's, for     unknown data output while its valid
                     ``XPROP_CYCLES`` (2,400) after reset    is high
``check-cells``      synthesized cells of each level         a count more than 1% off the plan, an   ``test-check-cells``
                     against the plan as corrected at RTL    SLVT share above the limit of the
                     freeze, routed cells by kind, and the   specification, section 3.3, or a level
                     SLVT share                              that cannot be read
``flat-timing``      OpenSTA timing of the top with every    negative setup or hold slack, inside    ``test-flat-timing``
                     slice copy, in func, capture and shift  or across the slices, unannotated
                     at SS, FF and TT, with sign-off or      nets, or skew between the levels
                     final SPEF                              above the allowance of the
                                                             specification, section 7.3
``rc-table``         median ratio of OpenRCX to the layer    a layer beyond the limit of the         ``test-rc-table``
                     RC table per layer, on the long nets    specification, section 1.2, or too
                     of each level's routed database         few nets on a layer
``stage-margins``    setup slack at SS of the placement,     a stage beyond the limit of the         ``test-stage-margins``
                     clock tree and global route stages,     specification, section 1.2, or a
                     less their margins, against sign-off    missing report or margin
``layout-figures``   utilization outside the macro halos,    a channel wider than the limit of the   ``test-layout-figures``
                     channels between the top's slices, and  specification, section 9.1, or a port
                     port-register insertion delay and skew  register without a clock
                     at SS and FF
``timing-checks``    the four checks above                   any of them                             ``test-timing-checks``
===================  ======================================  ======================================  ===========================

``make check-floorplan`` and its test (``test-check-floorplan``) check the
slice's globally placed database against its floorplan and scan targets as
part of ``make ci``.
