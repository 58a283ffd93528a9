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
# starting budgets were half the period each way (3.905 ns). They were set
# once from flat timing of both levels (budget record, sections 3 and 5):
# for each port group, the worst outside delay of the four placed instances
# at the slow corner, plus a margin of 0.5 ns, rounded up to 0.1 ns. The
# hold side stays 0 ns: the least outside delay seen is 0.014 ns, less than
# any margin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ports                                               budget (ns)
set input_budgets {
    {ctl_op* ctl_start ctl_arg*}                        2.5
    {win_coef*}                                         2.5
    {pix_*}                                             2.4
    {xin_data* xin_valid}                               1.8
    {rst_n}                                             3.3
    {scan_in*}                                          6.1
}
# Worst outside delays of flat run F2 at the slow corner, in ns: ctl 1.940,
# win 1.915, pix 1.895, xin 1.234, rst_n 2.727 (the registered reset),
# scan_in 5.567 (the top's chain segment; idle in this mode, but the
# first flop of each chain still checks its scan data pin)
foreach {patterns budget} $input_budgets {
    set ports [get_ports $patterns]
    set_input_delay  {*}$outside -max $budget $ports
    set_input_delay  {*}$outside -min 0.0     $ports
}

set output_budgets {
    {sts_busy}                                          2.8
    {xout_data* xout_valid*}                            5.1
    {scan_out*}                                         3.2
}
# Worst outside delays of flat run F2 at the slow corner, in ns: sts 2.243,
# xout 4.519 (the crossbar and the routes to the far partitions),
# scan_out 2.609
foreach {patterns budget} $output_budgets {
    set ports [get_ports $patterns]
    set_output_delay {*}$outside -max $budget $ports
    set_output_delay {*}$outside -min 0.0     $ports
}
