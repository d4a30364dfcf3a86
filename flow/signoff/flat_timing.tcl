# Flat timing of the block with the quadrant netlists inside, one mode and one corner a session: slack,
# register clock latencies over all levels and, where the SDC limits it, clock slew

set report_file $::env(OWN_REPORT)
regsub {\.rpt(\.tmp)?$} $report_file "" details
set quads $::env(OWN_QUADS)

# Libraries of the corner; the quadrant's own timing model stays out, since its netlist is linked in
foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
read_verilog $::env(OWN_QUAD_NETLIST)
read_verilog $::env(OWN_TOP_NETLIST)
link_design $::env(OWN_TOP)

set cell_count [llength [get_cells -hierarchical *]]
foreach quad $quads {
  set inside($quad) [llength [get_cells -quiet $quad/*]]
  if {$inside($quad) == 0} {
    error "flat timing: $quad holds no cells, so the quadrant netlist is not linked in"
  }
}

# Parasitics: each quadrant copy under its instance, then the top
foreach quad $quads {
  read_spef -path $quad $::env(OWN_QUAD_SPEF)
}
read_spef $::env(OWN_TOP_SPEF)

# Clock slew limits are noted as the SDC sets them, so that only limits on clocks are measured below
set clock_slew_limits {}
rename ::set_max_transition ::flat_set_max_transition
proc ::set_max_transition {args} {
  set objects [lindex $args end]
  set value ""
  set clock_path [expr {"-clock_path" in $args}]
  foreach word [lrange $args 0 end-1] {
    if {[string is double -strict $word]} {
      set value $word
    }
  }
  set clocks {}
  foreach object $objects {
    if {![catch {get_property $object period}]} {
      lappend clocks [get_name $object]
    }
  }
  if {$clock_path && ![llength $clocks]} {
    set clocks [lmap clock [all_clocks] { get_name $clock }]
  }
  foreach clock $clocks {
    lappend ::clock_slew_limits $clock $value
  }
  uplevel 1 [list ::flat_set_max_transition {*}$args]
}

# The SDC's slot budgets follow the corner's role, which sign-off gives it in the same variable
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $::env(OWN_CORNER)]
set ::clock_tree_built 1
foreach sdc $::env(OWN_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Loaded nets without parasitics. Tie cells, constant nets and ports that drive nothing have no delay to time.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    error "flat timing: no pin or port $name from the annotation report"
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    continue
  }
  lappend missing $name
}

# Slack
set report [open $report_file w]
puts $report "mode $::env(OWN_MODE)"
puts $report "corner $::env(OWN_CORNER)"
puts $report "cells $cell_count"
foreach quad $quads {
  puts $report "quadrant_cells $quad $inside($quad)"
}
puts $report "unannotated_nets [llength $missing]"
foreach side {max min} name {setup hold} {
  puts $report [format "%s_wns_ps %.2f" $name [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts $report [format "%s_tns_ps %.2f" $name [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# Register latencies from each clock's edge at its port. Memories are no registers of the tree.
proc quadrant_of {name} {
  foreach quad $::quads {
    if {[string first "$quad/" $name] == 0} {
      return $quad
    }
  }
  return top
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lassign [lmap edge [$clock waveform] { sta::time_sta_ui $edge }] rise fall
  set count 0
  array unset level_count
  set latest ""
  set earliest ""
  foreach edge {rise fall} {
    set edge_time [expr {$edge eq "rise" ? $rise : $fall}]
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock $clock_name] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        continue
      }
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival]} {
        error "flat timing: no $clock_name arrival at [get_full_name $pin]"
      }
      set latency [expr {$arrival - $edge_time}]
      set name [get_full_name $pin]
      if {$latest eq "" || $latency > [lindex $latest 0]} {
        set latest [list $latency $name]
      }
      if {$earliest eq "" || $latency < [lindex $earliest 0]} {
        set earliest [list $latency $name]
      }
      incr level_count([quadrant_of $name])
      incr count
    }
  }
  if {$count == 0} {
    puts $report "clock $clock_name registers 0"
    continue
  }
  set quadrant_registers 0
  foreach quad $quads {
    if {[info exists level_count($quad)]} {
      incr quadrant_registers $level_count($quad)
    }
  }
  puts $report [format "clock %s registers %d quadrant_registers %d insertion_ps %.2f skew_ps %.2f earliest_ps %.2f" \
    $clock_name $count $quadrant_registers [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $earliest 0]]
  puts $report "latest $clock_name [lindex $latest 1]"
  puts $report "earliest $clock_name [lindex $earliest 1]"
}

# Clock slew on every pin of each limited clock's tree, from its source to the register clock pins. The walk
# keeps names, since the timer's pin objects do not outlive the query that made them, and goes into a quadrant
# by the net that bears its port's name.
proc tree_pins {clock} {
  set found {}
  set pending {}
  foreach source [get_property $clock sources] {
    lappend pending [get_full_name [get_nets -of_objects $source]]
  }
  while {[llength $pending]} {
    set net [get_nets [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    foreach load [lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] { get_full_name $pin }] {
      if {[info exists seen($load)]} {
        continue
      }
      set seen($load) 1
      set cell [get_cells -of_objects [get_pins $load]]
      if {[get_property $cell is_hierarchical]} {
        lappend pending $load
        continue
      }
      lappend found $load
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      foreach output [lmap pin $outputs { get_full_name $pin }] {
        if {![info exists seen($output)] && [sta::is_clock [get_pins $output]]} {
          set seen($output) 1
          lappend found $output
          lappend pending [get_full_name [get_nets -of_objects [get_pins $output]]]
        }
      }
    }
  }
  return $found
}

if {![llength $clock_slew_limits]} {
  puts $report "clock_slew_limit none"
}
foreach {clock_name limit} $clock_slew_limits {
  if {![string is double -strict $limit]} {
    error "flat timing: no value read from the clock slew limit of $clock_name"
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins [tree_pins [get_clocks $clock_name]]
  foreach name $pins {
    set slew [expr {max([get_property [get_pins $name] slew_max_rise], [get_property [get_pins $name] slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      incr over
    }
  }
  puts $report [format "clock_slew %s limit_ps %s pins %d worst_ps %.2f over %d worst_pin %s" \
    $clock_name $limit [llength $pins] $worst $over [expr {$worst_pin eq "" ? "-" : $worst_pin}]]
}

puts $report "end"
close $report

# Worst paths, for reading beside the figures
set paths $details.paths.rpt
report_checks -path_delay max -group_path_count 10 -format end > $paths
report_checks -path_delay min -group_path_count 10 -format end >> $paths
report_checks -path_delay max -fields {cap slew} >> $paths
report_checks -path_delay min -fields {cap slew} >> $paths
if {[llength $missing]} {
  set handle [open $details.unannotated.rpt w]
  puts $handle [join $missing "\n"]
  close $handle
}
