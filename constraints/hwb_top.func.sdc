# ============================================================================
# hwb_top.func.sdc  Functional-mode constraints of the write buffer top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 1111
set host_period 2222

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]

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
# Hold scan_en low because this mode times the functional capture paths only.
set_case_analysis 0 [get_ports scan_en]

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
# host_clk: write stream
# ----------------------------------------------------------------------------
set host_side [at_mean_arrival host_clk]

set wr_in  [get_ports {wr_tvalid wr_tdata* wr_tuser* wr_tlast}]
set wr_out [get_ports wr_tready]

set_input_delay  {*}$host_side -max 1000 $wr_in
set_input_delay  {*}$host_side -min 0    $wr_in

# The stream's sender samples wr_tready across the same distance that its
# data comes, so wr_tready takes the inputs' 1,000 ps as well.
set_output_delay {*}$host_side -max 1000 $wr_out
set_output_delay {*}$host_side -min 0    $wr_out

# ----------------------------------------------------------------------------
# core_clk: read lookup, drain port, status
# ----------------------------------------------------------------------------
set core_side [at_mean_arrival core_clk]

set rd_in  [get_ports {rd_req_valid rd_req_tag* rd_req_sector* rd_rsp_ready}]
set rd_out [get_ports {rd_req_ready rd_rsp_valid rd_rsp_hit rd_rsp_poison rd_rsp_data* rd_rsp_last}]

set_input_delay  {*}$core_side -max 445 $rd_in
set_input_delay  {*}$core_side -min 0   $rd_in
set_output_delay {*}$core_side -max 445 $rd_out
set_output_delay {*}$core_side -min 0   $rd_out

set dr_in  [get_ports {dr_req_valid dr_ready}]
set dr_out [get_ports {dr_req_ready dr_valid dr_data* dr_user* dr_last}]

set_input_delay  {*}$core_side -max 610 $dr_in
set_input_delay  {*}$core_side -min 0   $dr_in
set_output_delay {*}$core_side -max 610 $dr_out
set_output_delay {*}$core_side -min 0   $dr_out

set st_out [get_ports st_*]

set_output_delay {*}$core_side -max 500 $st_out
set_output_delay {*}$core_side -min 0   $st_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains idle in this mode but their pins share the south edge with the
# status port, so they take its 500 ps in both directions. Chains 20 and 21
# belong to host_clk, the others to core_clk.
set scan_budget 500

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_side -max $scan_budget [get_ports $core_scan_in]
set_input_delay  {*}$core_side -min 0            [get_ports $core_scan_in]
set_output_delay {*}$core_side -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0            [get_ports $core_scan_out]

set host_scan_in  [get_ports {scan_in[20] scan_in[21]}]
set host_scan_out [get_ports {scan_out[20] scan_out[21]}]

set_input_delay  {*}$host_side -max $scan_budget $host_scan_in
set_input_delay  {*}$host_side -min 0            $host_scan_in
set_output_delay {*}$host_side -max $scan_budget $host_scan_out
set_output_delay {*}$host_side -min 0            $host_scan_out

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# pf_n has no clock and enters through two-flop synchronizers. Bound its wire
# to one core period and leave hold to the synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_ports pf_n]
# The synchronizer absorbs any arrival of pf_n, so there is no hold relation.
set_false_path -hold -from [get_ports pf_n]

# Each reset enters a two-flop synchronizer of its own domain on both edges,
# as pf_n does. Bound each wire to the period of its own domain.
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
# The clocks are asynchronous. Every path between them ends at a synchronizer
# (Gray pointers, reset status, power fail) or at a FIFO sideband word that
# the synchronized write pointer qualifies. Bound each to one core period, so
# the bits of a Gray pointer never arrive a whole sampling period apart.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks host_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning at a synchronizer.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
# Read pointer, core reset status and power fail into the host domain.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks host_clk]
# Hold between asynchronous clocks has no meaning at a synchronizer.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
