# ============================================================================
# setup.tcl : pfe_partition flow settings
# ============================================================================

# ---------------------------------------------------------------- cells
set tap_cell            TAPCELL_ASAP7_75t_L
set lockup_cell         DLLx1_ASAP7_75t_L
set_dont_use            {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# ---------------------------------------------------------------- floorplan
# Outline at 54% routed utilization and about 1.5:1. The routed partition of
# run P06 held 6,191 um2 of cells, taps and macros, so the core is 11,460
# um2: 326 rows (88.02 um) by 130.2 um, and the die with its margins is
# 131.5 x 88.56 um. The two 42-um macro bands take 84.2 um of the height.
set core_width          131.5
set core_height         88.02
set utilization_target  0.54
set macro_channel       10.0
set macro_halo          2.0
set macro_orientation   MY
set tap_distance        25

# ---------------------------------------------------------------- pins
set pin_edge            east
set pin_layer           M4
set pin_length          0.24

# ---------------------------------------------------------------- power grid
set rail_width          0.018

# M5 pairs stand every 2.7 um. At 5.4 um the clock buffers at the ends of
# the short rows beside the macros read 0.40% of static drop, the limit, and
# at 2.7 um they read 0.17%.
set m5_width            0.12
set m5_spacing          0.072
set m5_pitch            2.7
set m5_offset           0.3
set m6_width            0.288
set m6_spacing          0.096
set m6_pitch            5.4
set m6_offset           0.513

# ---------------------------------------------------------------- scan
set scan_chains         16
set scan_balance        0.02
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_enable         scan_en
set sync_first_stage    {*sync*.stage_1*}

# ---------------------------------------------------------------- spare cells
# Clusters are added until every register lies within this reach (um) of
# a cluster's target; the check holds 35 um to each kind of spare in the
# routed layout, which leaves room for a kind's place in its cluster and for
# the registers that legalization moves.
set spare_reach_radius  24

# ---------------------------------------------------------------- placement
set place_density       0.60
set signal_layers       M2-M6

# ---------------------------------------------------------------- clock tree and routing
set port_buffer         BUFx4_ASAP7_75t_L
set clock_layers        M4-M6

# Hold is repaired at FF with room for the 4 to 6 ps that flat timing of the
# engine reads worse than the partition alone, and for the 3 ps that the
# routed partition read worse than the repair's margin (run P08: +6.8 ps
# at sign-off against a margin of 10 ps).
set setup_margin        20
set hold_margin         14

# Fill and decap come in both threshold voltages (LVT and SLVT), because a
# filler must match the implant of its neighbours.
set fill_cells {}
foreach vt {L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
