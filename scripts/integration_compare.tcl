# ----------------------------------------------------------------------------
# integration_compare.tcl : trial port slacks against the sign-off run
# ----------------------------------------------------------------------------
# Arguments: the trial folder and the sign-off run's timing folder. Prints, by interface, the worst
# port slacks of sign-off, of the hand-off netlist and of the chip trial, in ps, and writes them to
# TRIAL/summary.txt. Fails on a missing or unread result, or on a negative slack of the trial.

lassign $argv trial signoff
set corners {slow SS fast FF}

# interface of a port; the first match binds
set interfaces {
  {det_ready         output "det_ready"}
  {det_*             input  "det_valid, det_first, det_data, det_tag"}
  {res_ready         input  "res_ready"}
  {res_*             output "res_valid, res_data"}
  {ring_out_*        output "ring_out_data, ring_out_frame"}
  {ring_*            input  "ring_in_data, ring_in_frame, ring_rst_n"}
  {scan_in?16?       input  "scan_in[16] (ring chain)"}
  {scan_out?16?      output "scan_out[16] (ring chain)"}
  {scan_in*          input  "scan_in[15:0]"}
  {scan_out*         output "scan_out[15:0]"}
  {rst_n             input  "rst_n"}
  {scan_en           input  "scan_en"}
}
proc interface_of {port} {
  foreach entry $::interfaces {
    if {[string match [lindex $entry 0] $port]} { return [lindex $entry 2] }
  }
  error "integration compare: no interface for $port"
}

proc read_lines {path} {
  if {![file readable $path]} { error "integration compare: no file $path" }
  set handle [open $path]
  set lines [lsearch -all -inline -not -glob [split [string trim [read $handle]] \n] {#*}]
  close $handle
  if {![llength $lines]} { error "integration compare: $path is empty" }
  return $lines
}

# worst of a dictionary entry, none staying none
proc keep_worst {name key value} {
  upvar 1 $name table
  if {![string is double -strict $value]} { return }
  if {![dict exists $table $key] || $value < [dict get $table $key]} { dict set table $key $value }
}

proc show {table key} { expr {[dict exists $table $key] ? [format %.1f [dict get $table $key]] : "-"} }

set report {}
set failures {}

# ============================================================================
# Hand-off netlist against sign-off
# ============================================================================
# Sign-off lists the worst path of every endpoint, so an input's figure is the worst path that
# starts at it and is the worst of its endpoint; an output's figure is exact.
foreach mode {func shift} {
  foreach {corner signoff_corner} $corners {
    set signoff_table {}
    foreach line [read_lines $signoff/$mode/$signoff_corner/sta.tsv] {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "slack"} continue
      lassign $fields - side - - slack endpoint startpoint
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      foreach port [list $startpoint $endpoint] {
        if {[string first / $port] >= 0 || [string first . $port] >= 0 || $port in {clk ring_clk}} continue
        if {[catch {interface_of $port} interface]} continue
        keep_worst signoff_table [list $interface $check] [expr {$slack * 1000.0}]
      }
      if {$startpoint eq "" && $endpoint eq ""} { error "integration compare: unread line $line" }
    }
    set handoff_table {}
    set design {}
    foreach line [read_lines $trial/sta_${mode}_$corner.tsv] {
      lassign [split $line \t] port direction setup hold
      if {$port eq "reference"} { lappend design "$direction insertion [format %.1f $setup] ps"; continue }
      if {$port eq "design"} {
        lappend design "design setup $setup ps, hold $hold ps"
        foreach value [list $setup $hold] {
          if {[string is double -strict $value] && $value < 0} { lappend failures "$mode $corner design $value" }
        }
        continue
      }
      keep_worst handoff_table [list [interface_of $port] setup] $setup
      keep_worst handoff_table [list [interface_of $port] hold] $hold
    }
    lappend report "" "$mode mode, $corner corner: [join $design {; }]"
    lappend report [format "  %-40s %9s %9s %9s %9s" interface "s/o setup" "h/o setup" "s/o hold" "h/o hold"]
    foreach entry $interfaces {
      set interface [lindex $entry 2]
      lappend report [format "  %-40s %9s %9s %9s %9s" $interface \
                        [show $signoff_table [list $interface setup]] [show $handoff_table [list $interface setup]] \
                        [show $signoff_table [list $interface hold]] [show $handoff_table [list $interface hold]]]
      foreach check {setup hold} {
        if {[dict exists $handoff_table [list $interface $check]] && [dict get $handoff_table [list $interface $check]] < 0} {
          lappend failures "hand-off $mode $corner $interface $check"
        }
      }
    }
  }
}

# ============================================================================
# Chip trial at the block's budgets
# ============================================================================
foreach {corner signoff_corner} $corners {
  set chip {}
  set untimed {}
  foreach line [read_lines $trial/chip_$corner.tsv] {
    set fields [split $line \t]
    if {[lindex $fields 1] eq "none"} { lappend untimed [lindex $fields 0]; continue }
    lassign $fields port direction clock chip_setup chip_hold budget_setup budget_hold
    set interface [interface_of $port]
    foreach {key value} [list chip_setup $chip_setup chip_hold $chip_hold budget_setup $budget_setup budget_hold $budget_hold] {
      keep_worst chip [list $interface $key] $value
    }
  }
  lappend report "" "chip trial, $corner corner: ports without a timed path: [expr {[llength $untimed] ? [join $untimed] : "none"}]"
  lappend report [format "  %-40s %9s %9s %9s %9s" interface "chip set" "chip hold" "bud setup" "bud hold"]
  foreach entry $interfaces {
    set interface [lindex $entry 2]
    lappend report [format "  %-40s %9s %9s %9s %9s" $interface \
                      [show $chip [list $interface chip_setup]] [show $chip [list $interface chip_hold]] \
                      [show $chip [list $interface budget_setup]] [show $chip [list $interface budget_hold]]]
    foreach key {chip_setup chip_hold budget_setup budget_hold} {
      if {[dict exists $chip [list $interface $key]] && [dict get $chip [list $interface $key]] < 0} {
        lappend failures "chip $corner $interface $key"
      }
    }
  }
}

set handle [open $trial/summary.txt w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
if {[llength $failures]} {
  puts "\nINTEGRATION TRIAL FAIL: [join $failures {, }]"
  exit 1
}
puts "\nINTEGRATION TRIAL PASS"
