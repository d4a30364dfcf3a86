# Clock arrivals that the port budgets count from, on the top's final database with the parasitics of its
# sign-off run, at one corner: the array clock's mean over the top's registers and the register that the SDC
# takes for it, the mean over the edge stations' slot port registers, and the fabric clock's mean
source [file join [file dirname [info script]] .. common setup.tcl]

set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $::env(OWN_CORNER)]
set ::clock_tree_built 1
read_kit
read_db $::env(OWN_DB)
read_sdc $::env(FLOW_SDC)
set_wires
set_propagated_clock [all_clocks]
read_spef $::env(OWN_SPEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(OWN_SPEF)

proc mid_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "arrivals: no clock arrival at [get_full_name $pin]"
  }
  expr {($late + $early) / 2}
}

set reference [lindex [at_mean_arrival array_clk] end]
if {[llength [get_pins -quiet $reference]] != 1} {
  error "arrivals: the SDC names no reference register"
}
set edge_total 0.0
set edge_count 0
foreach pin [get_pins -of_objects [all_registers -clock array_clk -edge_triggered] -filter "direction == input && is_clock"] {
  if {[string match g_edge* [get_full_name $pin]]} {
    set edge_total [expr {$edge_total + [mid_arrival $pin]}]
    incr edge_count
  }
}
if {$edge_count == 0} {
  error "arrivals: no edge-station registers"
}
set report [open $::env(OWN_REPORT) w]
puts $report "corner $::env(OWN_CORNER)"
puts $report [format "mean_ps %.1f" [mean_clock_arrival array_clk]]
puts $report [format "reference %s %.1f" [get_full_name $reference] [mid_arrival $reference]]
puts $report [format "edge_registers %d mean_ps %.1f" $edge_count [expr {$edge_total / $edge_count}]]
puts $report [format "fabric_mean_ps %.1f" [mean_clock_arrival fabric_clk]]
close $report
puts [exec cat $::env(OWN_REPORT)]
