# ============================================================================
# shift.sdc : engine top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester shifts every chain at 20 MHz on both clock pins.
set shift_period 50.0

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name acq_clk -period $shift_period [get_ports acq_clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.45 [get_clocks acq_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk acq_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode: clock gates open and every reset taken straight from its pin
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while shifting.
set_case_analysis 1 [get_ports {rst_n acq_rst_n}]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set acq_outside  [at_mean_arrival acq_clk]
set shift_budget [expr {0.5 * $shift_period}]

# scan enable reaches the flops of both clocks
set_input_delay {*}$core_outside -max $shift_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0           [get_ports scan_en]
set_input_delay {*}$acq_outside  -max $shift_budget [get_ports scan_en] -add_delay
set_input_delay {*}$acq_outside  -min 0.0           [get_ports scan_en] -add_delay

# chains 0 to 8 shift on clk, chain 9 on acq_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core_outside -max $shift_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0.0           $core_scan_in
set_output_delay {*}$core_outside -max $shift_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0           $core_scan_out

set_input_delay  {*}$acq_outside -max $shift_budget [get_ports {scan_in[9]}]
set_input_delay  {*}$acq_outside -min 0.0           [get_ports {scan_in[9]}]
set_output_delay {*}$acq_outside -max $shift_budget [get_ports {scan_out[9]}]
set_output_delay {*}$acq_outside -min 0.0           [get_ports {scan_out[9]}]

# the tester drives and strobes the stream ports at the shift rate too
set acq_inputs [get_ports {acq_tdata* acq_tvalid acq_tlast}]
set_input_delay  {*}$acq_outside -max $shift_budget $acq_inputs
set_input_delay  {*}$acq_outside -min 0.0           $acq_inputs
set_output_delay {*}$acq_outside -max $shift_budget [get_ports acq_tready]
set_output_delay {*}$acq_outside -min 0.0           [get_ports acq_tready]

set result_outputs [get_ports {res_tdata* res_tvalid res_tlast}]
set_output_delay {*}$core_outside -max $shift_budget $result_outputs
set_output_delay {*}$core_outside -min 0.0           $result_outputs
set_input_delay  {*}$core_outside -max $shift_budget [get_ports res_tready]
set_input_delay  {*}$core_outside -min 0.0           [get_ports res_tready]

# ----------------------------------------------------------------------------
# Crossings between clk and acq_clk (input FIFO)
# ----------------------------------------------------------------------------
# The clocks of the tester are not those of the system, so the FIFO keeps the
# bounds of functional mode: one core period on the Gray pointers into their
# synchronizers and on the words read under the synchronized write pointer.
set core_period 7.81
set write_pointer_sync [get_pins {u_in_fifo.u_sync_wr_ptr.*meta_q*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks acq_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks acq_clk] -to $write_pointer_sync

# Gray read pointer into its synchronizer in acq_clk, likewise.
set read_pointer_sync [get_pins {u_in_fifo.u_sync_rd_ptr.*meta_q*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk] -to $read_pointer_sync

# FIFO words read in clk, likewise.
set fifo_read_data [get_pins {u_in_fifo.rd_data*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks acq_clk] -to $fifo_read_data
set_false_path -hold -from [get_clocks acq_clk] -to $fifo_read_data
