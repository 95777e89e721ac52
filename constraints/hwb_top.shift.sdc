# ============================================================================
# hwb_top.shift.sdc  Scan shift constraints of the write buffer top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 10000
set core_period  1111
set host_period  2222

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name host_clk -period $shift_period [get_ports host_clk]

set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -setup 67 [get_clocks host_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk host_clk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The journal SRAM and the FIFO register files have a typical view only, so
# their delays carry twice the margin of the standard cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Hold scan_en high because this mode times the shift through the chains.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Inputs are driven as by a mid-size buffer of the neighbouring block. An
# output sees 10 fF, the input of such a buffer (0.5 fF) and about 55 um of
# wire at 0.17 fF/um ahead of it.
set driver BUFx4_ASAP7_75t_R
set load   10

set_driving_cell -lib_cell $driver -pin Y [all_inputs]
set_load $load [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# host_clk: write stream and host chains
# ----------------------------------------------------------------------------
# The tester drives and samples every port at 100 MHz and takes 2,000 ps of
# each period at both ends.
set tester 2000

set host_side [at_mean_arrival host_clk]

set host_in  [get_ports {wr_tvalid wr_tdata* wr_tuser* wr_tlast scan_in[20] scan_in[21]}]
set host_out [get_ports {wr_tready scan_out[20] scan_out[21]}]

set_input_delay  {*}$host_side -max $tester $host_in
set_input_delay  {*}$host_side -min 0       $host_in
set_output_delay {*}$host_side -max $tester $host_out
set_output_delay {*}$host_side -min 0       $host_out

# ----------------------------------------------------------------------------
# core_clk: read lookup, drain port, status and core chains
# ----------------------------------------------------------------------------
set core_side [at_mean_arrival core_clk]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set core_in  [get_ports [concat {rd_req_valid rd_req_tag* rd_req_sector* rd_rsp_ready dr_req_valid dr_ready} $core_scan_in]]
set core_out [get_ports [concat {rd_req_ready rd_rsp_valid rd_rsp_hit rd_rsp_poison rd_rsp_data* rd_rsp_last} \
                                {dr_req_ready dr_valid dr_data* dr_user* dr_last st_*} $core_scan_out]]

set_input_delay  {*}$core_side -max $tester $core_in
set_input_delay  {*}$core_side -min 0       $core_in
set_output_delay {*}$core_side -max $tester $core_out
set_output_delay {*}$core_side -min 0       $core_out

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# The bounds are those of the functional mode, since the wires are the same.
# pf_n enters through two-flop synchronizers and has no clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports pf_n]
# The synchronizer absorbs any arrival of pf_n, so there is no hold relation.
set_false_path -hold -from [get_ports pf_n]

# Each reset enters a two-flop synchronizer of its own domain on both edges.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# The synchronizer absorbs any arrival of the reset, so there is no hold relation.
set_false_path -hold -from [get_ports core_rst_n]
# Bound host_rst_n to the host period at its own synchronizer.
set_max_delay -ignore_clock_latency $host_period -from [get_ports host_rst_n]
# The synchronizer absorbs any arrival of the reset, so there is no hold relation.
set_false_path -hold -from [get_ports host_rst_n]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Chains stay inside one domain, so the paths between the clocks are the
# functional ones: Gray pointers, reset status and power fail into
# synchronizers, and FIFO sideband words behind the synchronized pointer.
# Keep the functional bound of one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks host_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning at a synchronizer.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
# Read pointer, core reset status and power fail into the host domain.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks host_clk]
# Hold between asynchronous clocks has no meaning at a synchronizer.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
