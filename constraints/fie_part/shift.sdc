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
# The budgets of the functional mode (func.sdc, from flat run F5): the same
# ports and wires, so the same time outside. The scan enable and scan inputs
# take their shift-mode figure: the top's own budget of half the 50 ns
# period on its scan ports, and its buffering, 27.780 ns in the worst
# instance of F5, plus 0.5 ns. The reset has no timed path in this mode (the
# reset wrappers take rst_n straight through) and keeps the functional
# budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ports                                               budget (ns)
set input_budgets {
    {ctl_op* ctl_start ctl_arg*}                        1.7
    {win_coef*}                                         1.6
    {pix_*}                                             1.6
    {xin_data* xin_valid}                               1.3
    {rst_n}                                             1.9
    {scan_en scan_in*}                                  28.3
}
foreach {patterns budget} $input_budgets {
    set ports [get_ports $patterns]
    set_input_delay  {*}$outside -max $budget $ports
    set_input_delay  {*}$outside -min 0.0     $ports
}

set output_budgets {
    {sts_busy}                                          2.2
    {xout_data* xout_valid*}                            5.3
    {scan_out*}                                         3.7
}
foreach {patterns budget} $output_budgets {
    set ports [get_ports $patterns]
    set_output_delay {*}$outside -max $budget $ports
    set_output_delay {*}$outside -min 0.0     $ports
}
