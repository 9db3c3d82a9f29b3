# Layout settings of feu_kf256, read by the layout stages and by scripts/check_floorplan.py

# Outline
# The 256-keyframe part takes the slot of the specification's part, so its
# die and notch are release 2.1's. Its deeper macros fill about 66% of the L
# core at the floorplan, so the band is the compact part's. Utilization counts
# cells, taps and macros over the L-shaped core.
set layout(die_width) 311.040
set layout(die_height) 207.360
set layout(notch_width_um) 108.864
set layout(notch_height_um) 82.080
set layout(utilization_band) {0.60 0.70}
set layout(aspect) 1.5
set layout(notch_width) 0.35
set layout(notch_height) 0.40
set layout(core_margin) 2.16
set layout(die_grid_x) 0.432
set layout(die_grid_y) 2.16

# Macros
# The accumulator's four 256x256 macros stand in a row along the north edge
# of the northwest part, in two pairs that face a channel each, behind a
# strip for the AXI4-Lite logic. The pose store and the factor buffer take
# the two ends of the south leg. Trial A puts the pose store at the east end,
# with the front end in the strip above it, trial B at the west end beside
# the inbound strip.
set layout(macro_masters) {fakeram7_64x256 fakeram7_256x256}
set layout(macro_plan) row
set layout(pose_store_end) east
set layout(macro_orientations) {R0 MY}
# The 256x256 has its address, enable and clock pins at the top of its west
# edge. The accumulator's row is turned upside down (R180 and MX instead of
# MY and R0), so that those pins face its loop in the band under the row.
set layout(macro_orientations_fakeram7_256x256) {R0 MY MX R180}
set layout(row_orientations) {R180 MX}
set layout(channel) 25.0
set layout(row_channel) 23.0
# The 256x256's obstructions cover M1 to M4 over its whole outline, and its
# pins stand on M4 at one edge only, so the pinless edges of u_acc_1 and
# u_acc_2 meet at the seam. Snapped to the grid they stood 14 nm apart,
# under the 18 nm of M1 to M3 and the 72 nm that M4's spacing table gives a
# wide shape. Abutted, the two obstructions make one shape. The east pair
# then stands 14 nm off the x grid, which moves its M4 pins along their
# tracks only (doc/plan.rst, Release 4.1).
set layout(row_pairs_abut) 1
set layout(channel_min) 20.0
set layout(inbound_width) 25.0
set layout(csr_width) 12.0
set layout(macro_halo) 2.0
# At 30% the factor buffer's channel took 698 um2 of the operand register
# file, which then straddled the buffer's east column, and ended 46% full
# routed. At 20% the file keeps to the lanes' side and the block's global
# route overflow falls from 2,373 to 655 tracks.
set layout(channel_density) 20
set layout(channel_keepouts) {u_factor_buf.* u_pose_store.*}

# Pins
set layout(west_pins) {s_axis_* s_axil_* irq clk rst_n lite_clk lite_rst_n scan_en scan_in*}
set layout(south_pins) {m_axis_* scan_out*}
set layout(west_layers) {M4 M6}
set layout(south_layers) {M5 M7}
# Every pin stands at its place in release 1.2's routed layout, where the
# chip top wires it in this slot.
set layout(pin_table) flow/pin_places_1_2.csv

# Taps
set layout(tap_master) TAPCELL_ASAP7_75t_R
set layout(tap_distance) 25

# Power grid
set layout(rail_width) 0.018
set layout(m5_width) 0.504
set layout(m5_pitch) 5.4
set layout(m6_width) 0.544
set layout(m6_pitch) 10.0
set layout(m7_width) 0.544
set layout(m7_pitch) 10.0
set layout(max_track_share) 0.15
set layout(feed_pitch) 50.0
set layout(macro_mw) 2.5

# Scan
set layout(scan_chains) 8
set layout(scan_balance) 0.02
set layout(lockup_latch) DLLx1_ASAP7_75t_R

# Spares
# Groups of spare cells for metal-only fixes, sized and placed as
# doc/plan.rst derives under Spare cells. Every register lies within
# spare_reach of a group and every control register outside the macro
# channels within spare_control_reach, as Manhattan distances between cell
# centres. Inputs go to the group's own tie cells, outputs stay open.
set layout(spare_prefix) spare_g
set layout(spare_mix) {
  flop SDFHx1_ASAP7_75t_R 4 lo
  nand2 NAND2x1_ASAP7_75t_R 2 hi
  nor2 NOR2x1_ASAP7_75t_R 2 lo
  aoi21 AOI21x1_ASAP7_75t_R 1 hi
  oai21 OAI21x1_ASAP7_75t_R 1 lo
  aoi22 AOI22x1_ASAP7_75t_R 1 hi
  oai22 OAI22x1_ASAP7_75t_R 1 hi
  ao22 AO22x1_ASAP7_75t_R 2 hi
  xor2 XOR2x1_ASAP7_75t_R 1 lo
  xnor2 XNOR2x1_ASAP7_75t_R 1 lo
  and2 AND2x2_ASAP7_75t_R 1 hi
  or2 OR2x2_ASAP7_75t_R 1 lo
  inv INVx2_ASAP7_75t_R 2 hi
  buf BUFx6f_ASAP7_75t_R 1 lo
}
set layout(spare_ties) {lo TIELOx1_ASAP7_75t_R hi TIEHIx1_ASAP7_75t_R}
set layout(spare_reach) 60.0
# The control reach is 3 um inside earlier releases' 25 um, as the floorplan's
# stability bar asks (doc/plan.rst, Release 4.1).
set layout(spare_control_reach) 22.0
set layout(spare_control_registers) {
  ^u_csr[.]
  ^u_axis_in[.](parse_state|boundary|factor_beat|head_valid|head_last|pose_read_pending|poses_good|ready|spare_valid|spare_last|take_seen)
  ^u_front[.](s[012]_|decode_cycle|fetch_cycle|decoded|period_cycle|taken|opcode|issue_|second_period|lane_half)
  ^u_acc[.]((read|write|add1|add2)_(pose|slice|slots|tag|valid|captured)|read_slice_valid|queue_(count|head|tail)|beat_counter|acc_hold|drain_|event_drain)
}
# The pin strip along the west edge leaves only 4.3 um of the AXI4-Lite
# strip at 8 um, too little for a group 6.5 um wide, and the CSR's registers
# then lay up to 68 um from a group. At 4 um a group fits beside them.
set layout(spare_pin_margin) 4.0
# The pose store's macros are 84 um high, and the front end's registers at
# the south end of their channel lay up to 64.9 um from the nearest clear
# site outside it (R33). Groups may stand in that channel's middle, between
# the pin-face strips.
set layout(spare_open_channels) {u_pose_store.*}
# The front end's guide ends on the pose store's west macro, where global
# placement left six header registers. The legalizer then moved one of them
# 52 um west, 38 um from a group against the control reach of 25 um.
set layout(spare_after_legalization) 1
# The improvement pass then carried header registers 35 to 50 um west of the
# groups sited for them (R35), so it runs before the siting, and afterwards
# the cells are only legalized, none by more than spare_allowance.
set layout(spare_after_improvement) 1
set layout(spare_allowance) 4.0

# Placement
# Repairs in placement may size and buffer, but never with the cells that
# the platform bars, nor with new flops, latches or clock gates.
set layout(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set layout(threads) 4
set layout(density) 0.62
# The global placements hold the front end inside the pose store's channel
# and the strip above it, where its room is planned, since it reads the
# pose store's 512 data pins. Unguided, it took 1,500 to 1,900 um2 of the
# lanes' room beside the pose store and pushed the Hessian former up into
# the band under the accumulator's row. The pose store's write stage goes
# to the lanes' box, halfway along its 250 um path from the inbound port.
# Unguided, it sat in the factor buffer's channel (6.8% of it, R33).
set layout(guides) {u_front pose_store u_pose_store.g_write_stage lanes u_hessian.u_orf lanes}

# Repair
set layout(max_fanout) 32
set layout(slew_margin) 10
set layout(cap_margin) 10

# Clock trees
# Trees of LVT buffers on the clock layers M4 to M7. The upper half of the
# tree's levels gets the tree builder's rule of double spacing at default
# width. The final stage adds the kit's layers above M7 to the rule in the
# DEF, which sign-off reads against the full stack. Each SRAM clock pin has a
# buffer of its own, fed from the register tree so that the SRAM is clocked
# about 30 ps before the flops that launch into it, and its 50 ps hold needs
# fewer buffers.
set layout(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set layout(clock_root_buffer) BUFx16f_ASAP7_75t_L
set layout(clock_wire_layer) M5
set layout(clock_max_skew) 30
set layout(clock_cluster_size) 24
set layout(clock_cluster_diameter) 40
set layout(clock_ndr) half
set layout(ram_clock_lead) 45
set layout(ram_clock_buffer) BUFx8_ASAP7_75t_L
set layout(ram_clock_buffer_offset) 2.0
set layout(ram_gate_cell) ICGx3_ASAP7_75t_L
set layout(ram_clock_levels) 8
# Each SRAM's buffer stands beside the driver of the tree net it joins, so
# that its long wire stays off the tree, and takes the size that lands the
# SRAM nearest its lead.
set layout(ram_clock_tap) 1
set layout(ram_clock_buffer_sizes) {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set layout(gate_collapse_margin) 10
set layout(gate_sizes) {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set layout(leaf_trim_margin) 15
set layout(leaf_climb_levels) 2
set layout(leaf_sizes) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set layout(leaf_climb_limit) 20
# Routed, pass B's core mean came out 26.2 ps earlier than the tree stage
# estimates and the lite mean 2.1 ps, so the lite tree aims 24 ps low.
set layout(tree_balance_target) 24
set layout(tree_balance_step) 14
set layout(tree_balance_trim) {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set layout(tree_balance_cell) BUFx4_ASAP7_75t_L
set layout(tree_balance_buffers) 40
set layout(hold_margin) 10
# The global route's estimate put register pairs 2.4 ps further apart than
# their routed clocks in the median (R32), so the hold repairs at global
# route time on the placement's estimate, which the trees were balanced on.
set layout(hold_placement_estimate) 1
# Inbound bits whose registers all miss hold share a chain of hold buffers
# behind the port buffer, at most port_hold_chain long. The hold repair that
# follows can still spend setup slack on the same paths, so a chain stops
# where the port's setup slack at SS would fall under port_hold_setup.
set layout(port_hold_buffer) BUFx2_ASAP7_75t_R
set layout(port_hold_chain) 8
set layout(port_hold_setup) 50
set layout(scan_hold_rounds) 3
set layout(scan_hold_buffer) BUFx2_ASAP7_75t_R
set layout(setup_margin) 10

# Routing
set layout(route_adjustments) {M2 0.45 M3 0.3 M4 0.2 M5 0.2 M6 0.15 M7 0.15}
set layout(pin_face_strip) 3.0
set layout(pin_face_adjustments) {M3 0.6 M4 0.7}
set layout(eco_pin_reach) 2.0
set layout(hold_trim_floor) 15
# On the extracted wires the lite tree's balance buffers and the SRAMs'
# clock buffers and gates may change threshold voltage, which keeps their
# routes, to bring the lite mean to the core mean and each SRAM's lead to
# ram_clock_lead. A swap that takes the worst setup or hold slack under
# trim_slack_floor, or under its value before where that is lower, is not kept.
set layout(routed_tree_trim) 1
set layout(trim_slack_floor) 5
set layout(trim_fillers) {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
# Decap cells fill the wider gaps, so the rows close with about 80,000
# cells instead of 800,000 one-site fillers, and the grid gains capacitance.
set layout(fillers) {DECAPx10_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_R DECAPx6_ASAP7_75t_L DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_R DECAPx4_ASAP7_75t_L DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_R DECAPx2_ASAP7_75t_L DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_R DECAPx1_ASAP7_75t_L DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
