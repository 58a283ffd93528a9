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

set core_uncertainty 0.25
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk]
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
# Partition budgets: the top's share
# ----------------------------------------------------------------------------
# Each partition is signed off against the port budgets of its own SDC for
# this mode, in ns from the mean clock arrival R at its registers. With P the
# period and U' the partition's setup uncertainty, for a budget B:
#   the partition takes an input as reaching its pin at R + B: the top's
#     paths into the pin must arrive by R + B;
#   the partition makes an output leave its pin by R + P - U' - B: the
#     top's paths from the pin must keep their delay to the capture, its
#     setup and R less the capture clock's arrival within B (U' is the
#     uncertainty of the whole path).
# The top times the partitions by their Liberty view, whose setup at an
# input pin lies some 1 ns after the clk pin's edge, so a top path into a
# partition could take more than B unseen. Here R is the clock's arrival at
# the partition's clk pin plus L, the mean clock arrival at the partition's
# registers from its clk pin at the view's corner (the figure that the top's
# clock tree is balanced to); before the tree, with ideal clocks, it is the
# clock edge.
#
# Each input pin gets a data check against the rising edge at the clk pin,
# on the same edge, with a setup of -(L + B + U): the check takes off the
# top's setup uncertainty U, so that the required time is R + B. It adds to
# the view's setup and hold checks. An output delay at the pin would replace
# them, and set_max_delay counts from the launching clock and still takes
# the view's setup, negative and different at each pin, off the required
# time. The output side would need a startpoint at the partition's pin,
# apart from the view's clock-to-output arc: sign-off refuses an input
# delay on an inner pin, and set_max_delay -from the pin cuts the view's
# paths through it. Flat timing (make flat-timing) holds both sides.

# {patterns ns} of each -max input delay in a partition SDC, read in an
# interpreter of its own in which every other command does nothing
proc partition_input_budgets {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set reader [interp create -safe]
    $reader eval {
        set budgets {}
        proc unknown {args} {}
        proc get_ports {patterns} { return $patterns }
        proc set_input_delay {args} {
            set at [lsearch -exact $args -max]
            if {$at >= 0} { lappend ::budgets [list [lindex $args end] [lindex $args $at+1]] }
        }
    }
    $reader eval $text
    set found [$reader eval {set budgets}]
    interp delete $reader
    return $found
}

# L of the session's first corner, which the partition's flow writes beside
# its view (the view itself states only the least and most latency of the
# partition's clock tree, whose middle lies some 0.1 ns under the mean)
proc partition_insertion {master} {
    set library [lindex [split [get_full_name [lindex [get_lib_cells */$master] 0]] /] 0]
    set path [file rootname [get_property [get_libs $library] filename]].arrival
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set value [lindex $lines end]
    if {![string is double -strict $value]} {
        error "no mean clock arrival in $path"
    }
    return $value
}

# Synthesis keeps the partitions black boxes, without their view: their
# pins are timed only where the view is read.
if {[llength [get_lib_cells -quiet */fie_part]]} {
    set part_budgets [partition_input_budgets [file join [file dirname [info script]] .. fie_part shift.sdc]]
    set insertion 0.0
    if {"-reference_pin" in $core_outside} {
        set insertion [partition_insertion fie_part]
    }
    # the partitions run on clk
    foreach partition [get_cells -filter "ref_name == fie_part" *] {
        set name [get_full_name $partition]
        set clock_pin [get_pins $name/clk]
        foreach item $part_budgets {
            lassign $item patterns budget
            set setup [expr {-($insertion + $budget + $core_uncertainty)}]
            foreach pin [get_pins [lmap pattern $patterns { string cat $name/ $pattern }]] {
                # required at R + B
                set_data_check -rise_from $clock_pin -to $pin -setup $setup
            }
        }
    }
}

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
