# ============================================================================
# func.sdc : partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 7.81
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift off and the reset bypass of the reset wrapper off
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
# Starting budgets: half the period on each side of the partition edge,
# counted from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set input_share  0.50
set output_share 0.50

# control, window, pixel and crossbar inputs, and the registered reset
set port_inputs [get_ports {rst_n ctl_op* ctl_start ctl_arg* win_coef* pix_* xin_data* xin_valid}]
set_input_delay {*}$outside -max [expr {$input_share * $period}] $port_inputs
set_input_delay {*}$outside -min 0.0                             $port_inputs

# status and crossbar outputs
set port_outputs [get_ports {sts_busy xout_data* xout_valid*}]
set_output_delay {*}$outside -max [expr {$output_share * $period}] $port_outputs
set_output_delay {*}$outside -min 0.0                              $port_outputs

# scan chains: idle here, but a chain's last flop still drives its output
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max [expr {$input_share * $period}]  $scan_inputs
set_input_delay  {*}$outside -min 0.0                              $scan_inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] $scan_outputs
set_output_delay {*}$outside -min 0.0                              $scan_outputs
