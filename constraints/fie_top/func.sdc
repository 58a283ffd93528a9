# ============================================================================
# func.sdc : engine top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 7.81
set acq_period  16.0

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name acq_clk -period $acq_period  [get_ports acq_clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.45 [get_clocks acq_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk acq_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift off and the reset bypasses of the reset wrappers off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# acquisition stream, west edge: the front end is adjacent
set acq_inputs [get_ports {acq_tdata* acq_tvalid acq_tlast}]
set_input_delay  {*}$acq_outside -max 6.4 $acq_inputs
set_input_delay  {*}$acq_outside -min 0.0 $acq_inputs
set_output_delay {*}$acq_outside -max 6.4 [get_ports acq_tready]
set_output_delay {*}$acq_outside -min 0.0 [get_ports acq_tready]

# result stream, east edge: the DMA is across the die
set result_outputs [get_ports {res_tdata* res_tvalid res_tlast}]
set_output_delay {*}$core_outside -max 3.9 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs
set_input_delay  {*}$core_outside -max 3.9 [get_ports res_tready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports res_tready]

# scan chains: idle here, but a chain's last flop still drives its output;
# chains 0 to 8 shift on clk, chain 9 on acq_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay  {*}$core_outside -min 0.0                         $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0                         $core_scan_out

set_input_delay  {*}$acq_outside -max [expr {0.5 * $acq_period}] [get_ports {scan_in[9]}]
set_input_delay  {*}$acq_outside -min 0.0                        [get_ports {scan_in[9]}]
set_output_delay {*}$acq_outside -max [expr {0.5 * $acq_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$acq_outside -min 0.0                        [get_ports {scan_out[9]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and acq_rst_n are asserted asynchronously and reach only the first
# stages of their reset synchronizers, which release them synchronously in
# each domain. The pin to flop delay is bounded to one core period, and has
# no hold check.
set reset_ports [get_ports {rst_n acq_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Crossings between clk and acq_clk (input FIFO)
# ----------------------------------------------------------------------------
# Gray write pointer into its two-flop synchronizer in clk: only one bit
# changes a write, so the bits may skew by up to one core period.
set write_pointer_sync [get_pins {u_in_fifo.u_sync_wr_ptr.*meta_q*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks acq_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks acq_clk] -to $write_pointer_sync

# Gray read pointer into its two-flop synchronizer in acq_clk, likewise.
set read_pointer_sync [get_pins {u_in_fifo.u_sync_rd_ptr.*meta_q*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk] -to $read_pointer_sync

# FIFO words are read in clk only after the synchronized write pointer shows
# them, two clk edges after the write: the word must settle within one core
# period.
set fifo_read_data [get_pins {u_in_fifo.rd_data*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks acq_clk] -to $fifo_read_data
set_false_path -hold -from [get_clocks acq_clk] -to $fifo_read_data
