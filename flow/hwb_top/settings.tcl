# ============================================================================
# settings.tcl  Layout settings of the top by stage
# ============================================================================

set design hwb_top
set vts    {LVT RVT}

set blocks {hwb_bank}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set aspect         1.6
set bank_master    hwb_bank
set bank_pattern   {u_bank_(\d+)}
set bank_channel   12.0
set west_strip     50.0
set east_least     18.0
set fifo_master    fakeregfile_64x64
set fifo_column    14.0
set fifo_gap       2.0
set journal_master fakeram_256x64
set row_halo       2.0
set pin_margin     2.0
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25

set west_pins      {wr_* rd_* host_clk}
set east_pins      {dr_*}
set south_pins     {st_* pf_n scan_* core_rst_n host_rst_n}
set clock_pin      core_clk

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set strap_width    0.216
set strap_spacing  0.120
set strap_pitch    5.376
set strap_offset   1.200
set mesh_width     1.6
set mesh_spacing   1.6
set m8_pitch       21.6
set m9_pitch       43.2
set macro_halo     1.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M4-M7
set place_density  0.75
set layer_adjust   {M2 0.5 M3 0.3 M4 0.3 M5 0.3 M6 0.2 M7 0.2}
