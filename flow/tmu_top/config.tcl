# -----------------------------------------------------------------------------
# config.tcl : flow settings of the top level
# -----------------------------------------------------------------------------

# =============================================================================
# Synthesis
# =============================================================================

set top_module        tmu_top
set blackbox_modules  {tmu_slice}
set clock_period_ps   909

# One reset register a slice, each placed beside its slice
set kept_registers    {*slice_rst_n}

# =============================================================================
# Floorplan and routing
# =============================================================================

set min_routing_layer M2
set max_routing_layer M7

# Signal wires are estimated with the table's fitted mean, which is the
# median of every routed net over 20 um. M6's own values are those of its
# nets over the slices, with no wires beside them (0.091 fF/um in R59), and
# placement repair then gave a BUFx2 the multicast's 276 um between its
# stages, which R59's route took through the row channel at 78.6 fF.
set place_density     0.60

# =============================================================================
# Outline
# =============================================================================
# The spine holds the top's cells beside the hash SRAM. Until synthesis gives a
# larger figure, cell_area_estimate (about 10,000 cells) sizes it.

set die_aspect         1.5
set column_channel_max 12.0
set row_channel        12.0
set spine_utilization  0.50
set cell_area_estimate 2500.0
set macro_halo         1.08
set tap_distance       25

# =============================================================================
# Pins
# =============================================================================

set pin_layer_x        M6
set pin_layer_y        M7
set pin_length         0.50
set pin_corner_space   2.0
set pin_clearance      0.10

# =============================================================================
# Power grid
# =============================================================================
# Pitches run from one strap to the next strap of the same net. M8 straps come
# in VDD and VSS pairs, m8_pair_gap apart, and the pitch is adjusted so that a
# pair crosses the middle of every slice's supply pins. The cut pitches are
# wider than pdngen's own, whose V5 to V8 arrays break the kit's cut spacing.

set rail_width         0.018
set strap_width        0.12
set strap_pitch        4.32
set strap_offset       1.068
set m8_strap_width     2.0
set m8_pair_pitch      10.0
set m8_pair_gap        1.0
set m9_strap_width     3.6
set m9_strap_pitch     10.0
set stack_cut_pitch    0.078
set stack_max_rows     2
set m8_m9_cut_pitch    0.114

# =============================================================================
# Global route
# =============================================================================

# FastRoute halves M6 as a transition layer over every gcell that a slice
# obstructs on M5, which leaves it 4 of its 9 tracks there, and a reserve of
# 10% rounded that down to 3. The slice buses then crowded into the row
# channel, where M4 and M6 overflowed (R29). M6 keeps no reserve, because the
# halving already holds back more than half of it over the slices. A reserve
# kept in the channels alone still overflowed there.
# The M8 via stacks cut M6 to 1 or 2 tracks in single gcells only, one per
# supply pin and strap.
set grt_adjustments   {M2 0.3 M3 0.3 M4 0.3 M5 0.3 M6 0.0 M7 0.1}

# The multicast gates and their enables are kept from the repairs on the
# incremental global route, where OpenROAD stops on them (GRT-0229, R45).
set keep_clock_gates  1

# =============================================================================
# Clock tree and repair
# =============================================================================
# Margins are in ps. The hold margin covers the few ps by which flat timing
# across the levels reads worse than the level alone.

set clock_wire_layer       M5
set clock_root_buffer      BUFx12f_ASAP7_75t_R
set clock_cluster_diameter 40
set sram_clock_buffer      BUFx6f_ASAP7_75t_R

# Gates that share one balanced buffer tree: a name and an instance pattern
# each. Every multicast channel's gates form one trunk.
set clock_trunks {
  west u_mc_pipe.g_group*.u_gate_1.*
  east u_mc_pipe.g_group*.u_gate_2.*
}
set cts_setup_margin       0
set grt_setup_margin       0
set hold_margin            10
set grt_hold_margin        10

# R63 ended with 273 data pins over the slew limit at SS (0.32 to 0.42 ns),
# 250 of them on seven nets of 65 to 91 loads that placement repair gave a
# BUFx10 or BUFx16f in the spine. The top now keeps the slice's slew margin
# in both global-route sessions, which took R69's slice from 15 slew pins on
# the new route to none.
set grt_slew_margin        20

# The spine's select and enable nets of the wide words (u_arr_path,
# u_dep_merge) reach 65 to 158 loads within 25 to 92 um. Placement repair
# gave each a single BUFx5 to BUFx16f, and seven such nets held 250 of
# R63's 273 slew pins, so the repairs split every data net of more loads.
set repair_max_fanout      32

# =============================================================================
# Detailed route
# =============================================================================

set route_iterations       64

# The top's detailed route takes hours (R71: 9,865 s on 14 threads), so its
# ECO routes only the nets that the repair changed, among the wires that
# stay. Its threshold-voltage rounds alone had left R63's and R71's routed
# hold misses (-16.4 and -22.0 ps at FF) without a hold cell.
set eco_route_changed_only 1
# The ECO repairs setup to 3 ps, for the difference between the two-corner
# session's port reference and sign-off's one-corner choice (1.1 ps on R76).
set eco_setup_margin       3

# =============================================================================
# Scan
# =============================================================================
# One entry a chain: clock and scan port bit. Bits 0 to 31 belong to the
# slices' own chains.

set scan_chains {
  {clk     32}
  {clk     33}
  {clk     34}
  {clk     35}
  {reg_clk 36}
}
