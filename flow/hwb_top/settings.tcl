# ============================================================================
# settings.tcl  Layout settings of the top by stage
# ============================================================================

set design hwb_top

# SLVT cells are read for timing but barred until the repair on extracted
# parasitics, so that they go only where routed paths still fail.
set vts        {LVT RVT SLVT}
set barred_vts {SLVT}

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
set strip_width    0.544
set strip_spacing  0.480
set m6_pitch       5.376
set m7_pitch       5.120
set strip_offset   2.000
set mesh_width     2.0
set mesh_spacing   1.2
set m9_pitch       10.8
set m9_offset      10.8
set landing_lines  6
set stack_rows     7
set channel_rows   3
set memory_pitch   1.344
set memory_offset  0.600
set macro_halo     1.0
set pin_keepout    0.5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M4-M7
set place_density  0.75
set layer_adjust   {M2 0.5 M3 0.3 M4 0.3 M5 0.3 M6 0.2 M7 0.2}

# Widest group of registers behind one clock gate
set gate_reach     60.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 15 run through the banks, as the RTL connects them.
set scan_chains    {core_clk {16 17 18 19} host_clk {20 21}}
set bank_chains    {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set scan_first     {\.(meta|capture_n)[\[$_]}
set scan_band      10.0

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------
set repair_corners {SS FF}
set clock_wire     M5
set clock_buffers  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root     BUFx12f_ASAP7_75t_L
set max_skew       40
set hold_margin    10

# Each timer takes its own reference register for the port budgets, and
# sign-off read the drain port's inputs 7 ps later than the layout's timer
# on the routed top (signoff-11). The ECO stage repairs to port budgets
# tightened by this margin.
set port_margin    10

set bank_clock     core_clk

# Trunk from the southwest pin up the west strip to the middle channel, and
# an H from there to the four bank clock pins
set trunk_x        20.0
set trunk_step     70.0
set delay_buffer   BUFx2_ASAP7_75t_L
set delay_limit    12

# Half the delay of one delay buffer at SS, about 22 ps
set balance_tolerance 12.0

# Once routed, the bank registers came 70 ps after the top's, against a
# balance on placement estimates (top-signoff-4): the trunk and the H were
# 50 ps slower than estimated, and the banks' trees 19 ps longer than their
# Liberty views give. The balance adds this to the bank side.
set trunk_allowance   69.0

# Setup repair on global routes stopped 205 ps short at the table's clock
# gate enables in the build of 10a5efe, with free room of 275 % of the cell
# area, because each further step cost more area than the default price of
# speed allowed (1.2 % of area for 1 % of the period). Cell area is small
# beside the macros here, so repair may spend 20 % of area for each percent.
set repair_area_per_period 20

# Skew of the top's own registers on routed wires. The banks' registers lie
# within 35 ps of each other, and the flat limit is 100 ps.
set routed_skew       50.0

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
set route_threads  8
set port_buffer    BUFx4_ASAP7_75t_L
set fill_cells     {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                    DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
                    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
                    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
                    DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
