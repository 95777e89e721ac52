# ============================================================================
# hwb_bank.shift.sdc  Scan shift constraints of one write buffer bank
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The slot SRAMs have a typical view only, so their delays carry twice the
# margin of the standard cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Hold scan_en high because this mode times the shift through the chains.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Inputs are driven as by a mid-size buffer of the top. An output sees
# 10 fF, the input of the top's first repeater (0.5 fF) and about 55 um of
# wire at 0.17 fF/um ahead of it.
set driver BUFx4_ASAP7_75t_R
set load   10

set_driving_cell -lib_cell $driver -pin Y [all_inputs]
set_load $load [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk: every data port
# ----------------------------------------------------------------------------
# The tester takes 2,000 ps of the 10,000 ps shift period at the top ports,
# and the top adds up to 1,000 ps of wire and buffers to the bank edge.
set outside 3000

set core_side [at_mean_arrival core_clk]

set bank_in  [get_ports {core_rst_n scan_in* wr_* ct_* dc_valid dc_slot* dc_hold lk_valid lk_slot* lk_sector* lk_hold}]
set bank_out [get_ports {scan_out* dc_ready do_* lk_ready lo_*}]

set_input_delay  {*}$core_side -max $outside $bank_in
set_input_delay  {*}$core_side -min 0        $bank_in
set_output_delay {*}$core_side -max $outside $bank_out
set_output_delay {*}$core_side -min 0        $bank_out
