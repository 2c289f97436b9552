# ----------------------------------------------------------------------------
# integration_sta.tcl : hand-off netlist timed with its SPEF and SDC
# ----------------------------------------------------------------------------
# One mode and one corner a session, from the hand-off files alone: TRIAL_MODE (func, shift) and
# TRIAL_CORNER (slow, fast). Writes the worst setup and hold slack of every port and the insertion
# delay of each clock, from the pin and from the port driver, to TRIAL_DIR/sta_MODE_CORNER.tsv, in ps.

set top    $::env(DESIGN_TOP)
set views  $::env(VIEW_DIR)
set out    $::env(TRIAL_DIR)
set mode   $::env(TRIAL_MODE)
set corner $::env(TRIAL_CORNER)
file mkdir $out

# ============================================================================
# Design
# ============================================================================
foreach lib $::env([dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$corner.spef
set sdc $views/${top}_$mode.sdc
read_sdc $sdc

# ============================================================================
# Slacks
# ============================================================================
# A port's slack is that of the worst path through its pin. A port held by case analysis is constant,
# and one that no path reaches is none.
proc port_slack {port side} {
  set pin [sta::get_port_pin [get_ports $port]]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} { return constant }
  set slack [get_property $pin slack_$side]
  expr {abs($slack) > 1e20 ? "none" : [format %.1f $slack]}
}
proc design_slack {side} {
  set end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  format %.1f [get_property $end slack]
}

set table [open $out/sta_${mode}_$corner.tsv w]
puts $table "# $top, $mode mode, $corner corner: [file tail $sdc] with [file tail $views/${top}_$corner.spef]"
puts $table [join [list design - [design_slack max] [design_slack min]] \t]
foreach direction {input output} {
  set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
  foreach port [lsort [lmap pin $ports { get_full_name $pin }]] {
    if {$port in {clk ring_clk}} continue
    puts $table [join [list $port $direction [port_slack $port max] [port_slack $port min]] \t]
  }
}

# The budgets count from the reference registers. Their clock arrival, less the arrival at the first
# pin behind the clock port (the port driver of the constraints), is the insertion delay from the pin.
set handle [open $sdc]
set text [read $handle]
close $handle
proc mean_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
foreach clock {clk ring_clk} {
  set key "-clock $clock -reference_pin \[get_pins \{"
  set start [string first $key $text]
  if {$start < 0} { error "integration sta: no reference register for $clock in $sdc" }
  set start [expr {$start + [string length $key]}]
  set pin [string range $text $start [expr {[string first "\}" $text $start] - 1}]]
  set reference [mean_arrival [get_pins $pin]]
  set root ""
  foreach load [get_pins -of_objects [get_nets $clock]] {
    if {[get_property $load direction] eq "input"} { set root [mean_arrival $load] }
  }
  if {$root eq ""} { error "integration sta: no load on the clock port $clock" }
  puts $table [join [list reference $clock [format %.1f [expr {$reference - $root}]] \
                       [format %.1f $reference] $pin] \t]
}
close $table
puts "integration sta: $out/sta_${mode}_$corner.tsv"
