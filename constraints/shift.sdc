# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------
# Times in ps and capacitances in fF, as the ASAP7 libraries give them.

# ============================================================================
# Clocks
# ============================================================================
set shift_period 10000.0

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8.0                            [get_clocks {clk ring_clk}]

# ============================================================================
# Mode
# ============================================================================
set_case_analysis 1 [get_ports scan_en] ;# scan shift mode, every chain shifts

# ============================================================================
# Drivers and loads
# ============================================================================
# The block's timing views are written without the port driver, which would otherwise be counted into
# every arc of the model.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0  [get_ports {det_ready ring_out_data[*] ring_out_frame scan_out[*]}]
set_load 10.0 [get_ports {res_valid res_data[*]}]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files come with a typical view only, so their arcs get a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]

# ============================================================================
# Compute clock ports
# ============================================================================
source /opt/signoff/sdc.tcl
set compute_clock [at_mean_arrival clk]

# Layout may ask for hold margin at the ports (port_hold_margin, in ps), because the port budgets count
# from a reference register and get no credit for a common clock path; sign-off reads them as written.
set port_min [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0.0}]

set compute_inputs [get_ports {rst_n det_valid det_first det_data[*] det_tag[*] res_ready scan_en
                               scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                               scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
                               scan_in[13] scan_in[14] scan_in[15]}]
set compute_outputs [get_ports {det_ready res_valid res_data[*]
                                scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$compute_clock -max [expr {0.40 * $shift_period}]    $compute_inputs
set_input_delay  {*}$compute_clock -min $port_min                        $compute_inputs
set_output_delay {*}$compute_clock -max [expr {0.50 * $shift_period}]    $compute_outputs
set_output_delay {*}$compute_clock -min $port_min                        $compute_outputs

# ============================================================================
# Ring clock ports
# ============================================================================
set ring_clock [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_rst_n ring_in_data[*] ring_in_frame scan_in[16]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[16]}]
set_input_delay  {*}$ring_clock -max [expr {0.40 * $shift_period}]    $ring_inputs
set_input_delay  {*}$ring_clock -min $port_min                        $ring_inputs
set_output_delay {*}$ring_clock -max [expr {0.50 * $shift_period}]    $ring_outputs
set_output_delay {*}$ring_clock -min $port_min                        $ring_outputs

# ============================================================================
# Clock domain crossings
# ============================================================================
# The handshake paths between the asynchronous clocks stay bounded as in functional mode. No scan chain
# crosses a domain.
set_max_delay 952.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 952.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk] ;# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk] ;# asynchronous clocks, bounded above
