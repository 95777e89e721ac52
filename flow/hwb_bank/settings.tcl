# ============================================================================
# settings.tcl  Layout settings of the bank by stage
# ============================================================================

set design hwb_bank
set vts    {LVT RVT}
set blocks {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization    0.52
set sram_master    fakeram_256x64
set slot_pattern   {(\d+)[^0-9]*\.u_sram_(low|high)}
set slot_registers {(\d+)[^0-9]*\.u_slot\.slot_(addr|ce|we)_q}
set slots_per_row  4
set slot_channel   13.5
set slot_gap       0.5
set row_halo       2.0
set mouth_depth    6.0
set mouth_margin   4.0
set pin_margin     0.5
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25

set west_pins      {wr_* ct_* lk_* lo_* core_rst_n scan_*}
set east_pins      {dc_* do_*}
set clock_pin      core_clk
set clock_pin_size {0.024 1.0}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set strap_layer    M5
set strap_width    0.216
set strap_spacing  0.120
set strap_pitch    5.376
set strap_offset   1.200
set sram_halo      1.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers  M2-M5
set clock_layers   M4-M5
set place_density  0.60
set layer_adjust   {M2 0.5 M3 0.3 M4 0.3 M5 0.3}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains    {core_clk {0 1 2 3}}
set scan_first     {\.meta[\[$_]}
set scan_band      10.0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set repair_corners {SS FF}
set clock_wire     M5
set clock_buffers  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root     BUFx12f_ASAP7_75t_L
set max_skew       30
set hold_margin    10

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
set route_threads  8
set fill_cells     {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                    DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
                    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set gds_empty      {fakeram.*}
