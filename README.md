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

<img src="runs/images/tmu_slice_final.png" alt="routed slice" width="200">

The routed slice (run R22): three term banks and the departing buffer above the
four position banks, with the corridor between them, the two lane channels,
and the port strip along the pin edge. The routed top (run R25) is in
`runs/images/tmu_top_final.png`.

## Targets and results

The block is **not signed off**. The table compares the specification's targets
with the latest measured figures and names the run of each (`runs/runs.rst`).
The slice's figures come from R22 (built at commit c2c183e, signed off at
89be772) and the top's from R25 (commit c0444bb, with the slice views of R22). Both levels' whole
`signoff run` results are recorded in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed slice | 909 ps, WNS at most 45 ps short | WNS +4.0 ps | R16 |
| Core clock at SS, slice on routed estimates | 909 ps | WNS -135.4 ps, hold at FF -6.1 ps | R20 |
| Core clock, routed slice at sign-off | 909 ps, hold at FF | WNS -124.1 ps, hold at FF -6.4 ps | R22 |
| Core clock, routed slice on OpenRCX before its ECO | 909 ps, hold at FF | WNS -57.2 ps, hold at FF -15.5 ps | R41 |
| Core clock at SS, placed top | 909 ps, WNS at most 45 ps short | WNS +4.0 ps | R25 |
| Core clock at SS, top after the clock tree | 909 ps | WNS +0.1 ps, hold at FF +1.4 ps | R25 |
| Core clock, routed top at sign-off | 909 ps, hold at FF | WNS -442.2 ps, hold at FF -123.5 ps, without repair after global route | R25 |
| Core clock, flat across both levels | 909 ps, hold at FF | WNS -495.2 ps, hold at FF -178.5 ps, skew between levels 306.8 ps | R22, R25 |
| Migration of 6,144 terms | at most 1,000 cycles | 911 cycles | bench, 4d31686 |
| Position load, 1,024 writes | about 2,700 cycles | 2,736 cycles | bench, 4d31686 |
| Cells in all, routed | about 178,000 | 279,278 (slice 31,120, top 30,318) | R22, R25 |
| SRAMs | 65 | 65 | R04 |
| SLVT share per level | at most 35% | slice 2.6%, top 0.7% | R22, R25 |
| Slice starting utilization | 52% | 51.3% of the row area | R16 |
| Slice global route | no overflow | none with M5 closed over each SRAM, 63 with a 2-um strip closed | R37, R40 |
| Slice detailed route | no violation | none with M5 closed over each SRAM, 14 M4 shorts at one term bank's pin edge with the strip | R37, R41 |
| Top global route | no overflow | none, before and after repair | R38, R39 |
| Top detailed route | no violation | none, after 6 iterations (route stage 60 minutes on 10 threads) | R25 |
| Channels between slices | at most 12 um | 11.95 um columns, 11.88 um rows | R25 |
| Block aspect | 1.5:1 | 1.50:1 (497.34 x 331.56 um) | R25 |
| Port-register skew | 5% of the period (45.5 ps) | slice 33.2 ps, top 117.5 ps at SS (sign-off's clocks check) | R22, R25 |
| Coverage, lines and branches | 90% | slice 100% and 98.4%, top 100% and 99.3% | 89be772 |
| Mutants | 26 of 30, 14 of 20 | slice 27 and 18, top 29 and 19 | 89be772 |
| Static IR drop | 1% slice, 2% top | slice 0.90%, top VDD 2.42% and VSS 58.3% | R22, R25 |
| Layer RC table against OpenRCX | 5% | slice 5 of 8 figures miss, top 6 of 12 | R22, R25 |
| Stage margins | at most 20 ps optimistic | placement and tree 128 ps (slice) and 446 ps (top) | R22, R25 |

The port-register skew is sign-off's figure, the largest distance of a port
register's clock arrival from the mean arrival of the registers on port paths,
at every corner. The layout figures script reports a wider figure as a
diagnostic only, with no limit applied. It takes every register whose D input
is reached from an input port, or whose output reaches an output port, through
combinational cells alone, times its clock pin midway between the early and
late arrival, and gives the spread from the earliest to the latest. On
sign-off's SS parasitics that spread is 56.8 ps in the slice (350.5 to
407.3 ps, R22) and 156.8 ps in the top (684.1 to 840.9 ps, R25).

## Status

The recorded sign-off runs are still R22 (slice) and R25 (top), and both fail.
`signoff run` also ran whole on the slice of R41 (commit 6c3c1b2, on a global
route taken on with `GRT_ALLOW_CONGESTION=1`, not recorded): SIGNOFF FAIL,
with 22 checks passed, ir and record failed, and routing, lvs, slack, clocks
and electrical open on their pending rows. Its layout is
`runs/images/tmu_slice_r41.png`. The project's RC table check passes on it,
every layer from M2 to M5 within 5% of OpenRCX. The top of R39 (on R22's slice
views) routed with no violation and had not reached sign-off at this commit. The figures of every run are in `runs/runs.rst`, and records R29 and
R32 give the causes and the tool's lines.

Closed: the specification, the RTL of every unit with all 65 SRAMs, the
self-checking testbench and its reference model (all runs passing under
`signoff run` at both levels, with coverage and mutants), constraints for the
func, capture and shift modes, and the flow's stages from synthesis to GDS,
now with the ECO in the chain (the final stage reads `5_eco.odb`). The size
check passes on R22 and R25 (202,954 cells in all against the plan as
corrected at RTL freeze, +0.0%; the original estimate was about 178,000,
+14.0%). `make handoff` writes the hand-off views of both levels (section
Building). The project's own checks ran on R22 and R25: scan shift passes
through all 41 chains, the four-state run passes, the cell count and SLVT share
pass, and the layout figures pass their channel limits.

Open, each with its figure in `signoff/pending`:

- Slice routing at the SRAM pins. A keep-out of M5 over each whole SRAM routed
  with no violation (R37, commit e5438a4), but the clock tree could then not
  cross the macro columns and ran round them on M2 and M3, so R37 read setup
  -246.7 ps and hold -250.5 ps on extracted wires. The keep-out now covers a
  2-um strip along each pin edge (commit 6c3c1b2). Its global route
  overflowed by 63 (R40), so R41 takes it on to detailed route as a trial
  (`GRT_ALLOW_CONGESTION=1`).
- Slice timing and clock pin slew. R41 reads setup -161.6 ps and hold -6.2 ps
  after its ECO, against -57.2 and -15.5 ps before it, and the cause of the
  setup lost in the ECO is not yet traced. 5 clock pins lie over 60 ps at TT,
  worst 88.0 ps (R22: 46, worst 139.1 ps), and the VSS drop is 1.36% against
  1%, also not yet traced. The slew comes from clock taps that stand at
  their tree net's driver, up to 150 um from the clock gate, and from leaf
  wires round the SRAM columns. Taps beside their sinks missed their delay
  targets by up to 75 ps (R33) and were withdrawn.
- The slice's insertion delay of about 400 ps against the plan's 250 ps. No
  option of the tree builder gave less than 357 ps.
- About 3,200 slice hold cells on scan inputs. Chains stitched by clock gate
  removed 2,700 buffers but overflowed the global route (R35) and were
  withdrawn.
- Top timing and skew (R25: setup -442.2 ps, hold -123.5 ps, port-register
  skew 117.5 ps at SS). With no M6 reserve in global routing (commit 1d04981)
  the top's first global route has no overflow and the stage's own repair
  finishes: on R29's tree, setup -92.1 ps and hold -7.0 ps after repair
  (trial R38), against -418.6 and -165.8 ps in R29. R39 takes the top to
  detailed route on the slice views of R22.
- The top's power grid (R25: VSS 58.3% at the row channel's outer rows, VDD
  2.42% against 2%). The row-channel straps and centred bumps of commit
  cfec905 have not had an IR run.
- Flat timing, the layer RC table and the stage margins. The flow now reads
  each level's own RC table, fitted to OpenRCX on R22 and R25 (commit
  9fa50fa), and the table is still to be measured on a final run.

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
| `make gds-tmu_slice` | the slice from synthesis to GDS in `build/flow/tmu_slice/` (stages `synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`) |
| `make eco-tmu_slice` | OpenRCX extraction of the routed slice in a session of its own, then timing repair and an incremental route (`5_eco.odb`), which `final` reads |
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
