# -----------------------------------------------------------------------------
# config.tcl : flow settings of the slice
# -----------------------------------------------------------------------------

# =============================================================================
# Synthesis
# =============================================================================

set top_module        tmu_slice
set blackbox_modules  {}
set clock_period_ps   909

# =============================================================================
# Floorplan and routing
# =============================================================================

set min_routing_layer M2
set max_routing_layer M5
set place_density     0.60

# =============================================================================
# Global route
# =============================================================================
# M6 gets no capacity and carries no wire. It only keeps the router from
# closing M5 over the SRAMs.

set grt_guard_layer   M6

# The vertical layers keep a smaller reserve, because the lane channels are
# vertical bundles. With 0.3 on every layer, channel A was left with 200
# overflow on the steps of nets forced over the columns.
set grt_adjustments   {M2 0.3 M3 0.2 M4 0.3 M5 0.2}

# =============================================================================
# Outline
# =============================================================================

# Each lane channel must carry the vertical wiring of its lanes. At 15.97 um,
# 547 nets crossed channel B at the height of the term banks, against about
# 540 tracks on M3 and M5 after the router's reserve.
set core_utilization    0.52
set channel_width_min   18.0
set channel_width_max   20.0
set strip_height_min    18.0
set strip_height_max    24.0
set outline_step_y      2.16

# Routing corridor between the two macros of every column. It carries the nets
# between the channels at the height of the term banks, which would otherwise
# turn down to the strip.
set corridor_height     15.12

# Registers fixed in a box that the floorplan keeps on the block: box name
# and instance pattern
set fixed_groups        {departing_stage u_dep_buffer.u_stage.*}

# The core is inset by one row height on every side. The outer rails and their
# vias then lie inside the die, and no rail end touches the edge, where pdngen
# would make it a supply pin.
set core_inset          0.27

# Macro origins sit on the M4 pitch, which keeps the macro pins on M4 tracks.
set macro_grid_y        0.048

# =============================================================================
# Macros
# =============================================================================

set term_macro          fakeram_256x128
set bank_macro          fakeram_256x64
set macro_halo_x        2.0
set macro_halo_y        2.16

# M5 is closed over 8 um of every macro on its pin side, and this far beyond
# the pin edge. A V4 closer to the edge would put its M4 pad within the
# wide-metal spacing of the macro (0.072 um), and half a pad is 0.023 um.
# Nothing crosses a macro on M4, so a global route that runs north or south
# on M5 over the macro near its pins, and then turns to a pin, takes a step
# on a layer with no tracks there. With a strip of 2 um such steps left 63
# gcells of overflow and with 0.3 um 100 (R40, R42), and the detailed router
# turned them into M4 shorts (R41). The far half of each macro stays open on
# M5 for nets and clock wires that run north or south over it.
set macro_route_margin  0.096
set macro_route_strip   8.0

# The strip under the inner column pair carries the nets between the two
# channels that do not take the corridor, so its density is capped just under
# the starting utilization.
set crossing_density    50

# =============================================================================
# Taps and pins
# =============================================================================

set tap_distance        25
set pin_layer           M5
set pin_size            {0.024 0.240}
set pin_corner_space    1.0
set pin_strap_space     0.096

# =============================================================================
# Power grid
# =============================================================================

set rail_width          0.018
set strap_layer         M5
set strap_width         0.12
set strap_pitch         4.32

# Offset of the first strap's centre from the die's west edge, on an M5 track.
set strap_offset        1.068

# =============================================================================
# Clock tree and repair
# =============================================================================
# Margins are in ps. The hold margin covers the few ps by which flat timing
# across the levels reads worse than the level alone. Global route read
# setup 10.7 and 12.8 ps and hold 14.8 and 11.2 ps more optimistic than
# OpenRCX on the routed slice (R55, R57), so its repair adds 15 ps to the
# setup margin. A hold margin of 25 ps gave 2,628 hold cells, mostly on scan
# inputs, and the global route then overflowed 157 gcells (R64). At 15 ps the
# global route read setup -12.2 ps (R65), against +0.2 ps at 10 ps (R66).

set clock_wire_layer       M5
set clock_root_buffer      BUFx12f_ASAP7_75t_R
set clock_cluster_diameter 40
set sram_clock_buffer      BUFx6f_ASAP7_75t_R
set clock_gate_cell        ICGx4_ASAP7_75t_R
set cts_setup_margin       0
set grt_setup_margin       15
set hold_margin            10
set grt_hold_margin        10

# Of R66's 33 data pins over the slew limit on OpenRCX's wires before its
# ECO (0.352 to 0.538 ns), 28 read 0.264 to 0.299 ns on the global route and
# 5 read up to 0.647 ns on the new route of the global route's second
# session, which no repair saw. Repair on the global route therefore keeps
# a slew margin in percent, in both sessions.
set grt_slew_margin        20

# =============================================================================
# Detailed route
# =============================================================================

set route_iterations       64

# =============================================================================
# Scan
# =============================================================================
# One entry a chain: clock and scan port bit.

set scan_chains {
  {clk 0}
  {clk 1}
  {clk 2}
  {clk 3}
}
