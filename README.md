# Torgau-TMU

Torgau-TMU is the bonded-term migration unit of one node of a 512-node
molecular-dynamics machine. After the integrator has written the node's 1,024
atom positions, the unit scans the 6,144 bonded terms that the node holds,
finds the bounding box of each term's atoms, and keeps the term or sends it to
one of the 26 neighbouring nodes. It stores the terms that neighbours send,
with their global atom IDs mapped to local slots through a hashed table, and
passes the particle cache's 512-bit position multicast from west to east.

The unit is eight hardened slices (`tmu_slice`, three lanes each) and a top
(`tmu_top`), in SystemVerilog, built with the project's own Yosys and OpenROAD
flow on the ASAP7 kit at 1.1 GHz (909 ps) at SS.

<img src="runs/images/tmu_slice_r69.png" alt="routed slice" width="200">

The routed slice (run R69): three term banks and the departing buffer above the
four position banks, with the corridor between them, the two lane channels,
and the port strip along the pin edge. M5 is closed over the pin side of each
SRAM. The routed top of the latest sign-off run (R78) is in
`runs/images/tmu_top_r78.png`.

## Targets and results

The block is **not signed off**. The slice gives SIGNOFF PASS on its own
(R72), and the top gives SIGNOFF OPEN on one slew pin (R78). The table
compares the specification's targets with the latest measured figures and
names the run of each (`runs/runs.rst`). The slice's sign-off figures come
from R72 (recorded at commit 17bd5ce, equal to R69's) and the top's from R78
(recorded at commit 1372cba, with R72's slice views, GDS and sign-off run).
Both levels' recorded `signoff run` figures are in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed slice | 909 ps, WNS at most 45 ps short | WNS +4.0 ps | R16 |
| Core clock at SS, slice on routed estimates | 909 ps | WNS -135.4 ps, hold at FF -6.1 ps | R20 |
| Core clock, routed slice on OpenRCX before its ECO | 909 ps, hold at FF | WNS -48.1 ps, hold at FF -2.9 ps, no slew pin (R66: -42.8 ps, -3.0 ps and 33 slew pins) | R69, R72 |
| Core clock at SS, slice global route after repair with a 15 ps setup margin and a 20% slew margin, route in a session of its own | 909 ps | WNS -8.3 ps, TNS -29.2 ps, hold at FF +6.7 ps (R66 without slew margin: +0.2 ps) | R69, R72 |
| Core clock, routed slice at sign-off | 909 ps, hold at FF | WNS +2.3 ps at SS, hold +6.3 ps at FF, after the ECO's two rounds (R66: -2.2 ps; R55: -96.5 ps) | R69, R72 |
| Core clock at SS, placed top | 909 ps, WNS at most 45 ps short | WNS +4.0 ps | R25 |
| Core clock at SS, top after the clock tree | 909 ps | WNS +0.3 ps, hold at FF +5.2 ps | R50 |
| Core clock at SS, top on routed estimates after repair | 909 ps, hold at FF | WNS -4.8 ps, TNS -24.1 ps, hold at FF +5.5 ps (R59: -67.2 ps, -7,751.9 ps and +6.9 ps) | R63 |
| Core clock, routed top at sign-off | 909 ps, hold at FF | WNS +1.9 ps at SS, hold +6.3 ps at FF, after the ECO's two rounds with port-branch delay cells (R63: -13.1 ps and -16.4 ps; R59: -94.9 ps and -7.7 ps) | R78 |
| Core clock, routed top at the flow's final stage | 909 ps, hold at FF | WNS +2.7 ps, hold at FF +7.2 ps, 1 slew pin (0.324 ns), with both corners in one session and the SPEF read before the SDC (R73: -6.8 ps, +3.1 ps and 5 pins) | R78 |
| Core clock, flat across both levels | 909 ps, hold at FF | every boundary item passes (boundary setup +31.1 ps at SS, hold +3.8 ps at FF), skew between levels 84.5 to 91.7 ps against the project's 30 ps, top paths -35.9 ps at SS (`dep_ready`, read against the flat SDC's reference register) and a slice path -8.2 ps at FF in flat timing (the slice alone passes with +6.3 ps), every driver annotated (R63 with R69: +23.0 ps, +10.1 ps, 91.0 to 99.3 ps) | R72, R78 |
| Migration of 6,144 terms | at most 1,000 cycles | 911 cycles | bench, 4d31686 |
| Position load, 1,024 writes | about 2,700 cycles | 2,736 cycles | bench, 4d31686 |
| Cells in all, routed | about 178,000 | 270,628 standard cells without taps and fillers (slice 29,976, top 30,820); the growth over synthesis is led by hold cells in the slice (+3,576) and repair buffers in the top (+3,827) | R72, R78 |
| SRAMs | 65 | 65 | R04 |
| SLVT share per level | at most 35% | slice 1.7%, top 1.3% (routed databases) | R72, R78 |
| Slice starting utilization | 52% | 51.3% of the row area | R16 |
| Slice global route | no overflow | none, with M5 closed over 8 um of each SRAM's pin side | R43 |
| Slice detailed route | no violation | none after the route stage (4,187 s on 5 threads; R72 951 s on 10) and the ECO's new route (4,046 s for the round; R72 1,167 s); sign-off's routing, LVS and DRC checks pass | R69, R72 |
| Top global route | no overflow | none, before and after repair | R50 |
| Top detailed route | no violation | none after the route stage (R73, 4,868 s on 14 threads; R63 16,914 s on 10) and the ECO's routes of the changed nets only (1,026 nets in 4,106 s, then 14 in 3,676 s, on 8 threads); sign-off's routing, LVS and DRC checks pass | R73, R78 |
| Channels between slices | at most 12 um | 11.95 um columns, 11.88 um rows | R25 |
| Block aspect | 1.5:1 | 1.50:1 (497.34 x 331.56 um) | R25 |
| Port-register skew | 5% of the period (45.5 ps) | both pass, top 39.5 ps at SS (sign-off's clocks check; R73: 51.5 ps, R63: 78.4 ps) | R72, R78 |
| Clock pin slew at TT | 60 ps | both pass (top 43.6 ps) | R72, R78 |
| Coverage, lines and branches | 90% | slice 100% and 98.4%, top 100% and 99.3% | 89be772 |
| Mutants | 26 of 30, 14 of 20 | slice 27 and 18, top 29 and 19 | 89be772 |
| Static IR drop | 1% slice, 2% top | both pass: slice VDD 0.44%, VSS 0.72%; top VDD 1.25%, VSS 1.19%, with each slice counted at its own power and the slice abstract's supply pins in sections (R63, before the sections: 2.43% and 2.68%) | R72, R78 |
| Layer RC table against OpenRCX | 5% | both levels pass: slice every layer from M2 to M5 within 3.1% (R69); top every layer from M2 to M7 within 3.6% on R78, with the table fitted to R59 | R69, R78 |
| Stage margins | at most 20 ps optimistic | both pass: slice placement -0.1 ps, tree 1.0 ps, global route -25.6 ps after its 15 ps margin (R69); top placement -0.6 ps, tree -1.8 ps, global route -18.9 ps, R73's stages against R78's sign-off, without margins (R63: 16.5, -11.0 and 8.3 ps) | R69, R78 |

The port-register skew is sign-off's figure, the largest distance of a port
register's clock arrival from the mean arrival of the registers on port paths,
at every corner. The layout figures script reports a wider figure as a
diagnostic only, with no limit applied. It takes every register whose D input
is reached from an input port, or whose output reaches an output port, through
combinational cells alone, times its clock pin midway between the early and
late arrival, and gives the spread from the earliest to the latest. On
sign-off's SS parasitics that spread is 39.3 ps in the slice (368.1 to
407.5 ps, R69) and 70.9 ps in the top (576.0 to 646.9 ps, R78; R63
110.8 ps).

## Status

The recorded sign-off runs are R72 for the slice (recorded at commit 17bd5ce,
with figures equal to R69's) and R78 for the top (recorded at commit
1372cba, on R72's slice views, GDS and passing run). R72 gives **SIGNOFF
PASS** for `tmu_slice`: setup at SS +2.3 ps, hold +6.3 ps at FF, no pin over
a slew or capacitance limit, and routing, LVS, DRC, clocks and the IR drop
pass. R78 gives **SIGNOFF OPEN** for `tmu_top`, with 28 checks passed and
one open: a single pin over the slew limit (`place10761/Y`, 0.324 ns
against 0.32 ns at SS). Setup +1.9 ps at SS, hold +6.3 ps at FF, port-register
skew 39.5 ps against 45.5 ps, the IR drop (VDD 1.25%, VSS 1.19%), routing,
LVS, DRC, crossings, gate-level simulation and levels pass. The block is
therefore not yet signed off.

R78 is R73's routed top (commit d6443a3, the fanout limit of 32 loads in the
placement and tree repairs) taken through the ECO of the following commits:

- 16a7f29: the ECO and final stages read their parasitics before the SDC.
  The SDC's port budgets count from the register nearest the mean clock
  arrival, chosen as the SDC is read; read before the parasitics, the SDC
  chose it on clock nets without wires. On R73's final database at FF alone the worst input
  hold read -16.2 ps in the old order and -5.46 ps in the new one, sign-off's
  figure to the picosecond on the same reference register. Hold misses that
  the resizer leaves on input-port paths get HB1xp67 cells on the port's own
  branch (19 in R76's round 1).
- b9c1b56: round 2 at the top repairs and routes its changed nets, and first
  moves the clock leaf of any late port register to a faster threshold
  voltage, as `port_clock.tcl` finds it in each signed-off mode at each
  corner alone (`clkbuf_leaf_124_clk_regs`, which had put
  `u_mc_pipe.valid_2_reg` 51.5 ps after the mean in R73's sign-off).
- ba3ed65: the top's ECO repairs setup to a 3 ps margin, and drivers still
  over the slew limit after the design-rule repair move to SLVT once more.

R73's own sign-off, which ran in two parts (commits 478dc04 and dca55d7),
missed on three items only: hold -5.5 ps at FF on five `pw_data` inputs,
five slew pins and that one late register; its IR step passed (1.25%,
1.19%), and the IR row was removed. The project's cell count, scan shift
through all 37 chains and four-state run pass on R78 with R72's slice. The
figures are in `runs/r76_parasitics_order_and_ports.rst`.

The flow builds the slice as R79, not R72: R79 is R72's routed slice taken
through the ECO in the new order, and gives **SIGNOFF PASS** on its own
(setup +1.0 ps, hold +8.6 ps, commit 1372cba). The same order at the tree
and global-route stages (R77) made the slice's global route worse and its
sign-off miss setup by 6.6 ps, and was taken back (commit 6925561).

R82 is `make` from an empty build folder on 6 threads, the Makefile's
default (`runs/r82_clean_build.rst`). Its slice repeats R79 figure for figure
and gives **SIGNOFF PASS** (commit 26bea51, 29 passed, setup +1.0 ps, hold
+8.6 ps). The top's kept clock gates get a buffer of their own on each
other input before the global route, because the repair stops on RSZ-3006
where it must buffer a scan-enable net with a kept gate among its loads.
`make test-keep-gates`, part of `make ci`, shows the repair finishing with
the buffers and stopping on RSZ-3006 without them. R82's top passes its
global route with no overflow (setup -15.1 ps at SS, hold
-3.5 ps at FF on the stage's new route; R73 -17.0 ps and +1.4 ps). Its
detailed route, ECO and sign-off have not run, so the top's sign-off figures
in this README remain R78's.

Closed: the specification, the RTL of every unit with all 65 SRAMs, the
self-checking testbench and its reference model (all runs passing under
`signoff run` at both levels, with coverage and mutants, and the arbiter
run's tie-order scans of the verification plan, section 2.3), constraints for the
func, capture and shift modes, the flow's stages from synthesis to GDS with
the ECO in the chain (the final stage reads `5_eco2.odb`), the slice's
sign-off (R72, R79, and R82 from an empty build folder), and at the top every sign-off
check but electrical (R78): slack, clocks, IR, routing, LVS, DRC, crossings,
gate-level simulation and levels. The size check passes (202,825 cells in all
against the plan as corrected at RTL freeze, -0.1%; the original estimate
was about 178,000, +13.9%). `make handoff` writes the hand-off views of both
levels (section Building). On R78 the top's stage margins, RC table and
layout figures pass (channels 11.95 and 11.88 um), and on R69 the slice's
RC table, stage margins, layout figures (utilization 91.5%) and scan shift
through its 4 chains pass.

Open, each with its figure in `signoff/pending`:

- The top's last slew pin (R78): `place10761/Y`, a BUFx2 SLVT that drives
  four slice inputs over about 220 um, at 0.324 ns against 0.32 ns. It was
  within the limit until round 2's new route of 14 nearby nets, and being
  SLVT it needs a larger cell and a new route of its two nets. A trial with
  a 20% margin in the ECO's design-rule repair found the same 40 pins as the
  10% margin and was stopped (R80). R81 gave the top's ECO a step that
  takes buffers within 30 ps of the limit to the next drive strength, on a
  branch that never reached the repository; its build was lost with the
  build machine before its result was read, so the step is untried.
- Flat timing on R78 with R72's slice (sign-off's parasitics of both levels),
  13 of 54 items fail: every boundary item passes (setup +31.1 ps at SS,
  hold +3.8 ps at FF), and every driver is annotated. The skew between the
  levels is 84.5 to 91.7 ps against the project's 30 ps; it includes the
  slice's own spread of 90.7 ps between its earliest and latest registers
  (302.9 to 393.6 ps at SS, R69). A `dep_ready` path reads -35.9 ps at SS
  against the flat SDC's reference register, which the top alone passes,
  and a scan input inside slice 4 reads -8.2 ps of hold at FF, where the
  slice alone reads +6.3 ps.
- The slice's insertion delay, 368.1 to 407.5 ps at its port registers at SS
  (mean 386.5 ps, R69) against the plan's 250 ps, which the top's tree must
  lead by and which costs the top's port paths OCV. Three attempts: gates
  held off the tree, which no tap reached in time (R48); ICGx4 gates, 21 ps
  earlier (R61, now the setting); a larger sink cluster, no further gain
  (R62).
- About 4,200 slice hold cells, most on scan inputs (R54), and a hold cell
  on the term banks' write data that R66's worst setup path still carried.
  Chains stitched by clock gate removed 2,700 buffers but overflowed the
  global route (R35) and were withdrawn.

Earlier tops: R63 (commit e5d2313, SIGNOFF OPEN on slack, clocks,
electrical and IR) is in `runs/r63_margins_and_estimates.rst`; R70 and R71
(supply pins in sections, clock trunks, slew margin) in
`runs/r70_supply_pins_and_trunks.rst`; R72 to R75 (slice rebuild, fanout
limit, ECO of changed nets) in `runs/r72_rebuild_and_fanout.rst`.

## Release 1.0

Release 1.0 is not yet cut. It is to be the first commit at which one
`make signoff` from a clean checkout has rebuilt both levels to GDS, with the
ECO's two rounds, and recorded `signoff run` at both with SIGNOFF PASS, with
the table above corrected from that run. No such run has been made. The
slice takes about an hour to GDS with its ECO on 10 threads (R72), and 3 h
20 min on the default 6 threads (R82), and the
top about 40 minutes to its global route (R73), 81 minutes for its detailed
route on 14 threads (R73) and two hours for the ECO's two rounds on 8
threads (R76, R78), so the release run is to continue over two sessions from
the saved stage databases. Until then the best routed databases are R72 for
the slice, which signs off, and R78 for the top, whose figures this README
gives, and the block is not signed off. Closed and open items are those of
the Status section above.

## RTL freeze

RTL is frozen at commit b9051b2. From it on, an RTL change names the report,
review or failing test that calls for it. At 52% starting utilization the
floorplan gives a slice outline of 103.68 x 159.84 um (51.3% of its row area,
run R16) and a block of 497.34 x 331.56 um (1.50:1, run R18).

## Building

The project needs the installed tools: `signoff` (the sign-off command, which
alone decides sign-off), `openroad`, `yosys` with `read_slang`, `verilator`,
`klayout`, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
`build/` holds every result and can be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks at both levels, the slice flow through global placement, the early sign-off runs and the floorplan check |
| `make gds-tmu_slice` | the slice from synthesis to GDS in `build/flow/tmu_slice/` (stages `synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco` in two rounds, `final`, `gds`) |
| `make eco-tmu_slice` | two rounds, each on an OpenRCX extraction made in a session of its own and read before the SDC: round 1 repairs by threshold-voltage swaps, sizing, buffers, hold cells and delay cells on input-port branches and routes every net again on its guides where a net changed (`5_eco.odb`); round 2 first moves the clock leaves of late port registers to a faster threshold voltage (`port_clock.tcl`), then swaps threshold voltages only and routes nothing (`5_eco2.odb`); `final` reads the second. At the top (`make eco-tmu_top`) both rounds repair and route only the nets that changed |
| `make views-tmu_slice` | the slice's abstract and one Liberty a corner for the top, from its final database (`VIEW_SOURCE=4_cts` for an early top) |
| `make gds-tmu_top` | the top from synthesis to GDS in `build/flow/tmu_top/` |
| `make signoff` | both levels to GDS, `signoff run` at each level, and the project's own checks (`make own-checks`) |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL/` and a listing `build/handoff/MANIFEST.txt` (below) |

Global routing leaves up to 50 overflowed gcells to the detailed router. A
trial may go on with any overflow and without repair on routed estimates
(`GRT_ALLOW_CONGESTION=1 GRT_REPAIR=0`). Such settings are not part of a
stage's inputs. The top's trials R19 and R21 use them, R25's route starts
from a global route with `GRT_REPAIR=0`, and the slice's R41 from one with
`GRT_ALLOW_CONGESTION=1`. `make` from a clean checkout runs the repair, which
finished on the top in the trial R38 once the first global route had no
overflow.

`make handoff` writes, for each level, the GDS, the abstract LEF, one Liberty
a corner (SS, TT and FF, each from a session of its own), the netlist, the
SPEF, and the SDC of the func, capture and shift modes. The kit has one set of
extraction rules, so one SPEF serves every corner. The slice's LEF and
Liberty are the views that the top reads. None of these files is committed.
The target ran on R69's slice and R63's top at commit e5d2313 and wrote the
20 files of the table below for the two levels (148 MB of GDS, 113 MB of
SPEF).

| File in `build/handoff/LEVEL/` | Content |
|---|---|
| `LEVEL.gds` | layout, from `6_final.gds` |
| `LEVEL.lef` | abstract |
| `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib` | timing model per corner, written without port drivers and loads |
| `LEVEL.v` | netlist without taps and fillers |
| `LEVEL.spef` | OpenRCX parasitics |
| `LEVEL_func.sdc`, `LEVEL_capture.sdc`, `LEVEL_shift.sdc` | constraints of each mode as read, port delays against a named reference register |

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | specification: design, clocks, units, memories, constraints, floorplans |
| `doc/interface.rst` | ports, words, registers, resets and rates, to verify from |
| `doc/design_review.rst` | review findings, fixes and covering runs |
| `doc/verification.rst` | test plan of the testbench, coverage and mutants |
| `doc/integration.rst` | integration notes |
| `runs/` | run table and records |
