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

<img src="runs/images/tmu_slice_r54.png" alt="routed slice" width="200">

The routed slice (run R54): three term banks and the departing buffer above the
four position banks, with the corridor between them, the two lane channels,
and the port strip along the pin edge. M5 is closed over the pin side of each
SRAM. The routed top (run R25) is in `runs/images/tmu_top_final.png`.

## Targets and results

The block is **not signed off**. The table compares the specification's targets
with the latest measured figures and names the run of each (`runs/runs.rst`).
The slice's sign-off figures come from R43 (flow of commit 4e7c689, signed off
and recorded at 77cccbc) and the top's from R25 (commit c0444bb, with the slice
views of R22). Both levels' recorded `signoff run` figures are in
`runs/signoff.csv`. The top has not been routed on R43's slice, so top and
flat figures still rest on R22's slice.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed slice | 909 ps, WNS at most 45 ps short | WNS +4.0 ps | R16 |
| Core clock at SS, slice on routed estimates | 909 ps | WNS -135.4 ps, hold at FF -6.1 ps | R20 |
| Core clock, routed slice on OpenRCX before its ECO | 909 ps, hold at FF | WNS -83.6 ps, hold at FF -7.0 ps | R54 |
| Core clock at SS, slice global route after repair, route in a session of its own | 909 ps | WNS -15.0 ps, hold at FF +6.4 ps | R55 |
| Core clock, routed slice at sign-off | 909 ps, hold at FF | WNS -101.7 ps, hold passes (R43: -83.9 ps) | R54 |
| Core clock at SS, placed top | 909 ps, WNS at most 45 ps short | WNS +4.0 ps | R25 |
| Core clock at SS, top after the clock tree | 909 ps | WNS +0.3 ps, hold at FF +5.2 ps | R50 |
| Core clock at SS, top on routed estimates after repair | 909 ps, hold at FF | WNS -17.6 ps, hold at FF -30.5 ps | R50 |
| Core clock, routed top at sign-off | 909 ps, hold at FF | WNS -442.2 ps, hold at FF -123.5 ps, without repair after global route | R25 |
| Core clock, flat across both levels | 909 ps, hold at FF | WNS -495.2 ps, hold at FF -178.5 ps, skew between levels 306.8 ps | R22, R25 |
| Migration of 6,144 terms | at most 1,000 cycles | 911 cycles | bench, 4d31686 |
| Position load, 1,024 writes | about 2,700 cycles | 2,736 cycles | bench, 4d31686 |
| Cells in all, routed | about 178,000 | 280,838 (slice 31,315, top 30,318) | R43, R25 |
| SRAMs | 65 | 65 | R04 |
| SLVT share per level | at most 35% | slice 1.9%, top 0.7% | R43, R25 |
| Slice starting utilization | 52% | 51.3% of the row area | R16 |
| Slice global route | no overflow | none, with M5 closed over 8 um of each SRAM's pin side | R43 |
| Slice detailed route | no violation | none after the route stage (R54); sign-off's routing and LVS checks pass | R54, R43 |
| Top global route | no overflow | none, before and after repair | R50 |
| Top detailed route | no violation | none, after 6 iterations (route stage 60 minutes on 10 threads) | R25 |
| Channels between slices | at most 12 um | 11.95 um columns, 11.88 um rows | R25 |
| Block aspect | 1.5:1 | 1.50:1 (497.34 x 331.56 um) | R25 |
| Port-register skew | 5% of the period (45.5 ps) | slice 57.2 ps at one register, top 117.5 ps at SS (sign-off's clocks check) | R43, R25 |
| Clock pin slew at TT | 60 ps | slice 107.6 ps, 3 of 5,457 pins over, all at one register | R43 |
| Coverage, lines and branches | 90% | slice 100% and 98.4%, top 100% and 99.3% | 89be772 |
| Mutants | 26 of 30, 14 of 20 | slice 27 and 18, top 29 and 19 | 89be772 |
| Static IR drop | 1% slice, 2% top | slice VSS 1.39%, VDD passes; top VDD 2.42% and VSS 58.3% | R43, R25 |
| Layer RC table against OpenRCX | 5% | slice passes, every layer from M2 to M5 within 1.5%; top 6 of 12 figures miss | R43, R25 |
| Stage margins | at most 20 ps optimistic | placement and tree 86.1 and 84.6 ps (slice), 446 ps (top); global route passes | R43, R25 |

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

The recorded sign-off runs are R54 (slice, recorded at commit fd3a464 on the
flow of commit 2479c3e) and R25 (top), and both fail. R54 passes 24 checks,
clocks among them, and stays open on slack (-101.7 ps), electrical (4 pins,
worst 0.41 ns) and IR (VSS 1.42% at the same row-end clock buffer as R43).
R50, the top routed on R43's views without violation, read setup -115.4 ps
and hold -26.1 ps; its sign-off run had not ended at this landing. The
paragraph on R43 below is kept for its checks that R54 did not rerun.

R43 is the slice rebuilt on the flow of commit 4e7c689, with its SRAM
keep-out drawn on its tree database by a trial script (record r42), and
signed off and recorded at commit 77cccbc. `signoff run` gives SIGNOFF FAIL,
with 22 checks passed. Routing, LVS and record failed only because their
pending rows no longer fail, and those rows are removed. Slack, clocks,
electrical and IR stay open on their pending rows. The project's own checks
ran on R43 only for the RC table, which passes with every layer from M2 to
M5 within 1.5% of OpenRCX, and the stage margins, which fail at placement
(86.1 ps optimistic) and the tree (84.6 ps) and pass at global route. Scan
shift, the four-state run, the cell count, the layout figures and flat timing
did not run on R43, and their figures in the table are from the runs named
there.

The top's global-route repair now runs through. OpenROAD's incremental
router had stopped it at the first multicast gate (GRT-0229, an edge usage of
65,535) on 9, 6 and 3 threads (R45, R49). The top now keeps its clock gates
and their enable nets from the repairs on the incremental route, and the
worst tenth of the nets is routed first on the layers of least resistance
(commit 9c15225). R50 took the top from its floorplan on R43's slice views
with these changes and read setup -17.6 ps and hold -30.5 ps at its global
route stage, against R25's -442.2 ps and -123.5 ps at sign-off. Its detailed
route was still running at this landing. R51, which also moves the multicast
valid pins to the middle of their edges, read -69.4 ps at the same stage.

The slice's global route has been split into two sessions (commit 0ed8839).
The end of the incremental route after the repair had put repaired nets back
on M2 and M3, and R53's stage read -272.6 ps after a repair to +0.1 ps. Routed
again in a session of its own, the same database reads -15.0 ps (R55), which
has not yet been taken to detailed route. R54 is the slice on the flow before
that split (commit 2479c3e). Its detailed route ended without violation, and
OpenRCX read -83.6 ps before the ECO. The run record is
`runs/r47_rebuild_and_top_repair.rst`.

Closed: the specification, the RTL of every unit with all 65 SRAMs, the
self-checking testbench and its reference model (all runs passing under
`signoff run` at both levels, with coverage and mutants), constraints for the
func, capture and shift modes, and the flow's stages from synthesis to GDS,
with the ECO in the chain (the final stage reads `5_eco.odb`). The slice's
routing and LVS pass at sign-off (R43). The size check passes on R22 and R25
(202,954 cells in all against the plan as corrected at RTL freeze, +0.0%; the
original estimate was about 178,000, +14.0%). `make handoff` writes the
hand-off views of both levels (section Building). The project's own checks
ran on R22 and R25: scan shift passes through all 41 chains, the four-state
run passes, the cell count and SLVT share pass, and the layout figures pass
their channel limits.

Open, each with its figure in `signoff/pending`:

- Slice setup, -83.9 ps at SS (R43). The worst path runs from lane 0's
  current term register to lane 1's next term register, with its launch leaf
  92 ps after its capture leaf and two stages of about 150 ps each on long
  wires. Hold passes.
- Slice clocks. One register, `u_io.term_in_taken_reg`, was left by the tree
  builder on a level-2 tree net 27 um from its other loads, and gives both
  misses: 107.6 ps of clock slew at TT and 57.2 ps of port-register skew. The
  tree stage now moves such registers to the nearest leaf (commit db02cfe),
  which R54's tree did for this register. R54 has not been signed off.
- Slice IR, VSS 1.39% against 1% (R43), at two level-2 clock buffers at the
  west end of a lane channel B row, whose VSS rail is fed from its east side
  only, 3.9 um away. The tree stage now keeps clock buffers 2 um from row
  ends (commit 6cba737, R54), not yet signed off.
- Slice data slew, 6 pins over 0.32 ns at SS, worst 0.352 ns (R43). The
  ECO's design repair now keeps a 10% slew margin (commit 323de39, R54).
- The slice's insertion delay of about 420 ps against the plan's 250 ps. The
  tree builder puts seven delay buffers (about 200 ps) at the root of the
  ungated register tree to match the subtrees behind the clock gates. Held
  off the tree, the gates leave a register tree of 223 ps, but no tap reached
  them in time, and a tree of their own needs a second tree run that stopped
  in OpenROAD (CTS-0065, R48).
- About 3,200 slice hold cells on scan inputs. Chains stitched by clock gate
  removed 2,700 buffers but overflowed the global route (R35) and were
  withdrawn.
- Top timing and skew at sign-off (R25: setup -442.2 ps, hold -123.5 ps,
  port-register skew 117.5 ps at SS). R50 reads -17.6 ps and -30.5 ps on
  routed estimates and has not been signed off.
- The top's power grid (R25: VSS 58.3% at the row channel's outer rows, VDD
  2.42% against 2%). The row-channel straps and centred bumps of commit
  cfec905 have not had an IR run.
- Flat timing, the layer RC table at the top, and the stage margins at both
  levels. The placement and tree stages read setup near zero while the routed
  slice reads -83.9 ps, and no setup margin is set yet.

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
| `make eco-tmu_slice` | OpenRCX extraction of the routed slice in a session of its own, then timing repair and a new detailed route of every net on its guides (`5_eco.odb`), which `final` reads |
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
