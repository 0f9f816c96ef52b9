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

<img src="runs/images/tmu_slice_place.png" alt="placed slice" width="200">

The placed slice (run R05): three term banks and the departing buffer above the
four position banks with a routing corridor between them, two lane channels,
and the port strip along the pin edge. The placed top is in
`runs/images/tmu_top_place.png`.

## Targets and results

The block is **not signed off**. The table compares the specification's targets
with the latest measured figures and names the run of each (`runs/runs.rst`).
Figures of R08 to R12 come from commits e87c0e0 to d1bcee3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed slice | 909 ps, WNS at most 45 ps short | WNS +1.0 ps | R11 |
| Core clock at SS, slice after the clock tree | 909 ps | WNS -8.3 ps, hold at FF -13.2 ps | R11 |
| Core clock at SS, placed top | 909 ps, WNS at most 45 ps short | WNS +4.2 ps | R12 |
| Core clock at SS, top after the clock tree | 909 ps | WNS -40.6 ps, hold at FF -110.5 ps | R12 |
| Migration of 6,144 terms | at most 1,000 cycles | 911 cycles | bench, b3771f0 |
| Position load, 1,024 writes | about 2,700 cycles | 2,736 cycles | bench, 298116b |
| Cells in all, synthesis | about 178,000 | 198,235 (+11%) | R04 |
| Cells in all, after the clock trees | about 178,000 | 264,844 (slice 29,329, top 30,212) | R11, R12 |
| SRAMs | 65 | 65 | R04 |
| SLVT share per level | at most 35% | slice 0.8%, top 1.5% | R11, R12 |
| Slice starting utilization | 52% | 50.3% of the row area | R11 |
| Slice global route | no overflow | 2,404 overflow | R11 |
| Slice detailed route | no violation | 1,299 at iteration 8, not ended | R13 |
| Top global route | no overflow | 16,350 in a trial, before the via stack fix | R09 |
| Channels between slices | at most 12 um | 11.95 um columns, 11.88 um rows | R12 |
| Block aspect | 1.5:1 | 1.50:1 (516.78 x 344.52 um) | R12 |
| Coverage, lines and branches | 90% | slice 100% and 98.4%, top 100% and 99.3% | b3771f0 |
| Mutants | 26 of 30, 14 of 20 | slice 27 and 18, top 29 and 19 | b3771f0 |
| Static IR drop | 1% slice, 2% top | not run | |

## Status

Closed: the specification, the RTL of every unit with all 65 SRAMs, the
self-checking testbench and its reference model (twelve runs, all passing under
`signoff run` at both levels, with coverage and mutants), constraints for the
func, capture and shift modes, and the flow's stages from synthesis to GDS:
clock tree with the SRAMs balanced against the registers, global and detailed
route, fillers, final database with OpenRCX extraction, and GDS from KLayout.
The project's own checks are written, each seen to fail on a bad input: scan
shift through every chain, four-state outputs after reset, cell counts and
SLVT share, flat timing across the levels, the layer RC table, stage margins,
and utilization, channels and port-register skew.

Open, each with its figure in `signoff/pending`:

- the slice overflows in global routing (2,404, R11), from the arrival word's
  bits to lane 2 over the inner columns; a copy of the arrival storage for
  lane 2 is the next RTL change, so RTL freeze is not declared;
- the top's clock tree leaves -110.5 ps of hold at the multicast inputs (R12);
- the slice's first detailed route (R13) still had 1,299 violations at its
  eighth iteration, and the top's first global route (R14) had not ended, so
  neither level has a routed database, GDS or a whole `signoff run` verdict;
- the cell total after the clock trees is 49% over the estimate, mostly hold
  buffers on the slice's shift paths and the top's departing buffers.

## Building

The project needs the installed tools: `signoff` (the sign-off command, which
alone decides sign-off), `openroad`, `yosys` with `read_slang`, `verilator`,
`klayout`, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
`build/` holds every result and can be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks at both levels, the slice flow through global placement, the early sign-off runs and the floorplan check |
| `make gds-tmu_slice` | the slice from synthesis to GDS in `build/flow/tmu_slice/` (stages `synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `final`, `gds`) |
| `make views-tmu_slice` | the slice's abstract and one Liberty a corner for the top, from its final database (`VIEW_SOURCE=4_cts` for an early top) |
| `make gds-tmu_top` | the top from synthesis to GDS in `build/flow/tmu_top/` |
| `make signoff` | both levels to GDS, `signoff run` at each level, and the project's own checks (`make own-checks`) |

A trial may go through global routing with overflow and without repair on
routed estimates (`GRT_ALLOW_CONGESTION=1 GRT_REPAIR=0`). Such settings are
not part of a stage's inputs, and the first routes of R11 and R12 use them.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | specification: design, clocks, units, memories, constraints, floorplans |
| `doc/interface.rst` | ports, words, registers, resets and rates, to verify from |
| `doc/design_review.rst` | review findings, fixes and covering runs |
| `doc/verification.rst` | test plan of the testbench, coverage and mutants |
| `doc/integration.rst` | integration notes |
| `runs/` | run table and records |
