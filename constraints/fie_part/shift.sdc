# ============================================================================
# shift.sdc : partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 50.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode: clock gates open and every reset taken straight from the rst_n pin
set_case_analysis 1 [get_ports test_mode]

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
set outside      [at_mean_arrival clk]
set input_share  0.50
set output_share 0.50

# scan enable and chains, and the reset that the tester holds while shifting
set port_inputs [get_ports {scan_en scan_in* rst_n ctl_op* ctl_start ctl_arg* win_coef* pix_* xin_data* xin_valid}]
set_input_delay {*}$outside -max [expr {$input_share * $period}] $port_inputs
set_input_delay {*}$outside -min 0.0                             $port_inputs

set port_outputs [get_ports {scan_out* sts_busy xout_data* xout_valid*}]
set_output_delay {*}$outside -max [expr {$output_share * $period}] $port_outputs
set_output_delay {*}$outside -min 0.0                              $port_outputs
