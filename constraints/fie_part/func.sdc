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
# Each budget is the time that the logic outside the partition may take,
# counted from the mean clock arrival at the partition's registers. The
# starting budgets were half the period each way (3.905 ns). They are set
# from flat timing of both levels (budget record): for each port group, the
# worst outside delay of the four instances at the slow corner, plus a
# margin of 0.5 ns, rounded up to 0.1 ns. Release 1.1 set them from run F4,
# the four placed contexts of its floorplan (the top's stage eco with its
# placement's estimates, the routed partition with its sign-off
# parasitics), and once more from run F5, flat timing of the layouts built
# with those budgets, on sign-off parasitics at both levels. The hold side
# stays 0 ns: the least outside delay seen is under any margin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ports                                               budget (ns)
set input_budgets {
    {ctl_op* ctl_start ctl_arg*}                        1.7
    {win_coef*}                                         1.6
    {pix_*}                                             1.6
    {xin_data* xin_valid}                               1.3
    {rst_n}                                             1.9
    {scan_in*}                                          4.9
}
# Worst outside delays of run F5 at the slow corner, in ns: ctl 1.132,
# win 1.037, pix 1.083, xin 0.755, rst_n 1.327 (the registered reset),
# scan_in 4.394 (the top's chain segment; idle in this mode, but the
# first flop of each chain still checks its scan data pin)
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
# Worst outside delays of run F5 at the slow corner, in ns: sts 1.621,
# xout 4.741 (the crossbar and the routes to the far partitions),
# scan_out 3.191
foreach {patterns budget} $output_budgets {
    set ports [get_ports $patterns]
    set_output_delay {*}$outside -max $budget $ports
    set_output_delay {*}$outside -min 0.0     $ports
}
