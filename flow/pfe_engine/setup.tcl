# ============================================================================
# setup.tcl : pfe_engine flow settings
# ============================================================================

# ---------------------------------------------------------------- cells
set tap_cell             TAPCELL_ASAP7_75t_L
set lockup_cell          DLLx1_ASAP7_75t_L
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# The header inputs need about 50 ps of hold padding at FF, because the
# port registers are clocked later than the mean arrival that their budget
# counts from. Delay cells pad them with a third of the buffers.
unset_dont_use {HB*xp67_ASAP7*}

# ---------------------------------------------------------------- partitions
# The outline follows the size in the partition's LEF.
set partition_master     pfe_partition
set partition_count      8

# ---------------------------------------------------------------- floorplan
# Every gap between partitions, the spine included, and every margin to the
# outline must stay within gap_limit. Partition positions snap down to the
# grids below, so the spine and channels never grow past their targets.
# y_grid holds both the M4 and the M6 tracks, so that the partitions' pins
# land on the top's tracks in both orientations.
set gap_limit            10.0
set spine_gap            10.0
set channel_gap          10.0
set edge_margin          5.0
set x_grid               0.108
set y_grid               0.192
set core_inset           0.54
set row_halo_x           0.54
set row_halo_y           0.27
set tap_distance         25

# The broadcast runs on M7 over a strip along each partition's pin edge,
# which the partition straps leave free. Each strip takes half of the 529
# shared broadcast bits (17 um of M7 tracks), and the gap to the next strap
# pair the rest. The strip is kept that narrow because the partition's M6
# supply pins under it reach the grid only through the nearest strap pair.
set broadcast_strip      16.0

# Depth at the pin edge that the top's wires may enter below M6 to reach the
# partition's pins, which reach 0.24 um into the partition.
set pin_column           0.3

# Room for the core_clk trunk, from the south edge up the spine axis to the
# middle of the engine.
set trunk_width          2.16
set trunk_density        50

# ---------------------------------------------------------------- pins
set pin_layers_h         {M4 M6}
set pin_layers_v         {M5}
set pin_inset            0.5
set clock_pin_layer      M5

# Header bits per band on the west edge: the south margin, the three west
# channels and the north margin. The handshake, reset and tuser pins go with
# the middle channel.
set header_bands {
  {0   63}
  {64  191}
  {192 319}
  {320 447}
  {448 511}
}

# ---------------------------------------------------------------- power grid
# M8 at a 3 um pitch puts both rails over every margin and channel, so the
# M5 straps there reach M8 directly.
set bump_pitch           50.0
set pad_size             16.0
set rail_width           0.018
set m5_width             0.12
set m5_spacing           0.072
set m5_pitch             2.7
set m5_offset            0.3
set m7_width             0.544
set m7_spacing           0.096
set m7_pitch             10.8
set m7_edge              1.0
set m8_width             0.6
set m8_pitch             3.0
set m8_offset            0.5
set m9_width             2.0
set m9_pitch             10.0

# Wider cut pitches than pdngen's own, which break the V6 and V8 spacing
# rules above M6.
set cut_pitch_m6_m7      0.078
set cut_pitch_m7_m8      0.078
set cut_pitch_high       0.114

# ---------------------------------------------------------------- scan
# The TAP controls test, so its flops stay out of the chains.
set scan_chains          16
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_enable          scan_en
set scan_first_partition u_partition_0
set scan_last_partition  u_partition_7
set scan_excluded        {u_tap.*}
set scan_test_clock      tck
set sync_first_stage     {*sync*.stage_1*}

# ---------------------------------------------------------------- spare cells
# One cluster beside the TAP's state and instruction registers, one beside
# the test controller, and as many more over the registers of the spine and
# the header bands as bring every register within this reach (um) of a
# cluster's target; the check holds 50 um to each kind of spare in the
# routed layout, where the crowded spine beside the TAP leaves some
# clusters farther from their targets. The revision field stands beside
# the identification register.
set spare_reach_radius   36
set spare_tap_cells      {u_tap.state* u_tap.instruction*}
set spare_test_cells     u_test_ctrl.*
set spare_revision_cells *u_revision*

# ---------------------------------------------------------------- placement
set place_density        0.55
set signal_layers        M2-M7
set clock_layers         M4-M7

# ---------------------------------------------------------------- clock tree
# Clock wires are estimated on M5, whose resistance is a third of the
# platform's default clock wire. The partitions' registers are brought to
# at most 560 ps of insertion (late, SS), one delay stage of about 26 ps at
# a time, and the top's registers are balanced to them. On global routes the
# partitions' clock pins are brought to within 6 ps of the latest one that
# has no delay stage of its own. The port registers then get branches of
# their own into 565 to 590 ps, the specification's
# window of 565 to 595 ps less 5 ps below the insertion limit, aimed 5 ps
# inside its edges on the placement and brought into it on extracted wires
# after the first detailed route. Placed wires read the branches about 15 ps
# later than extraction does.
set clock_wire_layer     M5
set trunk_cell           BUFx16f_ASAP7_75t_L
set trunk_stages         4
set trunk_delay_cell     BUFx4_ASAP7_75t_L
set trunk_delay_pitch    1.0
set trunk_step           26
set trunk_delay_limit    20
set partition_pin_sizes  {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
                          BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L
                          BUFx2_ASAP7_75t_L}
set partition_pin_guard  6
set partition_pin_rounds 8
set tree_root_cell       BUFx16f_ASAP7_75t_L
set tree_cells           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_cluster_size    24
set tree_max_skew        30
set view_slew            30
set insertion_target     560
set insertion_limit      595
set port_window          {565 590}
set port_guard           5
set port_estimate_offset 15
set port_rounds          8
set port_route_rounds    16
set port_group_size      8
set port_delay_cell      BUFx4_ASAP7_75t_L
set port_delay_sizes     {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                          BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set port_size_step       6
# Leaves of other registers that arrive later than this on extracted
# wires get a faster size, slowest first.
set late_leaf_limit      585
set late_leaf_sizes      {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                          BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set port_buffer_step     20
set port_inputs          {hdr_tvalid hdr_tdata[*] hdr_tuser[*] vrd_tready core_rst_n}
set port_outputs         {hdr_tready vrd_tvalid vrd_tdata[*]}

# ---------------------------------------------------------------- repair
# The routed top's last slew misses are mended by resizing their drivers,
# aimed 20 ps below the 320-ps limit (the router's extraction and sign-off's
# differed by up to 12 ps on one spine net, run R08).
set slew_eco_limit       300
set slew_eco_rounds      4
set slew_eco_sizes       {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                          BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                          BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set port_buffer          BUFx4_ASAP7_75t_L
set slew_margin          25
set setup_margin         20

# Sign-off reads hold at the header inputs about 15 ps worse than the flow,
# with its own extraction and the minimum RC at FF.
set hold_margin          25

# ---------------------------------------------------------------- fill
# A filler must match the implant of its neighbours, so fill and decap come
# in every threshold voltage in use.
set fill_cells {}
foreach vt $vt_list {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_[vt_tag $vt]
  }
}
