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

set core_uncertainty 0.25
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk]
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
    set part_budgets [partition_input_budgets [file join [file dirname [info script]] .. fie_part func.sdc]]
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
