# Layout settings, by stage

# Floorplan: outline
# The core is sized for 52% utilization with macros counted, at the cell
# area that placement will hold. Placement grows the netlist by its buffers
# and sizing, and the scan flops are wider than the plain ones; both are
# allowed for in floorplan.tcl before the outline is fixed.
set floorplan_utilization 0.52
set floorplan_aspect_ratio 1.5
set utilization_tolerance 0.03
set aspect_tolerance 0.02
set floorplan_placement_growth 0.04
set floorplan_site asap7sc7p5t
set floorplan_core_margin_y 1.35
set floorplan_core_margin_x [expr {$floorplan_aspect_ratio * $floorplan_core_margin_y}]

# Floorplan: macros
# Each entry: master, rank among its instances by name, orientation, place.
# MY turns the pins to the east, R0 leaves them on the west.
set macro_halo 2.0
set macro_plan {
    {fakeram7_256x32 0 MY delay_a}
    {fakeram7_256x32 1 MY delay_b}
    {fakeram_32x46 0 MY table_a}
    {fakeram_32x46 1 R0 table_b}
    {fakeregfile_64x64 0 R0 history_north_west}
    {fakeregfile_64x64 1 R0 history_north_east}
    {fakeregfile_64x64 2 R0 history_south_west}
    {fakeregfile_64x64 3 R0 history_south_east}
    {fakeram7_64x28 0 R0 reversal_upper}
    {fakeram7_64x28 1 R0 reversal_lower}
}
# Channel east of each delay buffer for its pins, gap between the response
# tables for the adaptation logic, channel west of each history bank for
# its 210 pins and their hold buffers, gap between the reversal buffers.
set macro_delay_channel 12.0
set macro_table_gap 20.0
set macro_history_channel 20.0
set macro_reversal_gap 4.0

# Floorplan: ECO room
# Between the tables and below them, the placer may fill at most this
# density, so that the ECO's cells find room beside the write enables.
set eco_depth 12.0
set eco_max_density 30

# Floorplan: pins
# West and east pins on horizontal M4, north and south on vertical M5.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
    {west  {fe_*}}
    {east  {dec_*}}
    {north {s_axi_*}}
    {south {clk axi_clk_en rst_n axi_rst_n scan_en scan_in* scan_out*}}
}
# West pins stay this far clear of the delay buffers, so that their port
# registers can sit within 20 um of them.
set pin_west_clearance 20.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
# Rails on M1 and M2, straps on M5 and M6 that cross the macros to their M4
# supply pins, M7 straps up to a mesh on M8 and M9, supply pins on M9.
set pdn_rail_width 0.018
set pdn_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# The upper mesh is twice as dense as the lower one needs, because a
# 21.6 um mesh left the edges of the die and the SRAMs along them 4.5% low
# on VDD (runs/first_full_pass.rst).
set pdn_m7 {width 0.544 spacing 0.544 pitch 5.4 offset 1.0}
set pdn_m8 {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set pdn_m9 {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
# pdngen's default cut pitch on V6 and V8 breaks the deck's via spacing.
set pdn_cut_pitch_m6_m7 0.078
set pdn_cut_pitch_m8_m9 0.114

# Scan
set scan_chains 5
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_max_length 1200
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
# A chain never ends on a synchronizer, whose instances match these.
set scan_synchronizer_patterns {*sync*}
# Columns of the snake inside each chain's stripe, in microns.
set scan_column_width 8.0

# Spare cells
# A cluster holds what a late functional change in this block tends to need
# (the threshold ECO took 24 gates and 4 registers), beside a tie cell that
# holds every spare input low until a metal change frees it. Clusters stand
# on a grid over the core and twice at each piece of control logic, found by
# its registers' names. The spare flop is a scan flop on the clock tree.
set spare_cells {
    INVx2_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    AOI22x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1
    BUFx4_ASAP7_75t_L 1
    HB4xp67_ASAP7_75t_L 1
    SDFHx1_ASAP7_75t_L 1
    TIEHIx1_ASAP7_75t_L 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_grid {6 4}
set spare_control {
    axi_registers {u_axi.* u_registers.*}
    table_write_enables {u_back.u_adaptation.*}
    decision_output {u_back.u_output.*}
    slot_control {u_slot_control.*}
}
set spare_control_clusters 2
set spare_search_step 2.0
# A change the size of the threshold ECO (4 registers, 24 gates) must find
# its cells within this reach of each group's registers.
set spare_reach 30.0
set spare_reach_need {4 24}

# Placement
# The registers on the west pins are fenced within this depth from the
# core's west edge, and this far above and below the pins. The placer keeps
# other cells out of the fence, so it is kept small.
set west_fence_depth 5.0
set west_fence_margin 3.0
set place_density 0.62
set place_seed 1

# Routing layers
# Clock wires are estimated as M5, where the router puts most of them.
set route_signal_layers M2-M7
set route_clock_layers M4-M7
set route_top_signal_layer M7
set route_clock_rc_layer M5

# Repair at placement
set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0
set repair_slvt_max_share 0.32

# Clock tree
# The SRAMs have 25 fF clock pins (50 fF for a history bank), so each gets
# a stronger leaf buffer than the registers' clusters do.
set clock_port clk
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_macro_buffer BUFx6f_ASAP7_75t_L
set cts_macro_buffer_double BUFx8_ASAP7_75t_L
set cts_macro_candidates 12
set cts_max_skew 25
set cts_max_slew 40

# Repair behind the tree
# Hold is padded past zero, because routing and extraction move the early
# ends by a few picoseconds, and the channel top's flat timing reads hold
# inside a block some picoseconds worse than the block alone. Setup aims
# further than it did before the spares and the chains along the tree,
# which cost the critical paths 10 to 15 ps.
set cts_setup_margin 25
set cts_hold_margin 15

# The kit's delay cells pad hold in fewer cells than buffers do, so hold
# repair alone may take them.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Repair on the global routes
set groute_setup_margin 15
set groute_hold_margin 15
set groute_max_setup_miss 20

# Hold repair on the extracted routes
# Each end that the router leaves under the margin gets the smallest hold
# cell whose delay at the fast corner (about 1 fF of load) covers the
# shortfall. The margin is the repairs' own, because the repairs leave
# many ends right at it. Func and shift are repaired in turn, each with
# its own constraints.
set hold_eco_margin 15
set hold_eco_input_margin 19
set hold_eco_rounds 3
set hold_eco_cells {
    10 HB1xp67_ASAP7_75t_L
    15 HB2xp67_ASAP7_75t_L
    21 HB3xp67_ASAP7_75t_L
    28 HB4xp67_ASAP7_75t_L
}

# Detailed route
# A route that has not closed within the hour is stopped and fails.
set route_time_limit 3600

# Finish
# Each threshold voltage has its own fillers, since a gap takes the implant
# of the cells beside it. The one-site filler closes the gaps that the
# wider one leaves.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat $fill_cells TAPCELL_ASAP7_75t_L]

# Targets of the final layout
# The threshold ECO adds a compare in front of both table write enables,
# which must find this much setup slack at the slow corner.
set table_write_enable_pins {u_back.u_adaptation.u_table_*.u_ram/we_in}
set table_write_enable_margin 250
