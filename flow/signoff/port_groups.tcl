# Worst slack at each quadrant port group, one level, mode and corner a session
source [file join [file dirname [info script]] .. common setup.tcl]

# A flat session links the quadrant's netlist under each copy with the quadrant's SPEF, in place of the
# quadrant's timing model, so that paths through the copies' pins run from register to register.
set flat [expr {[info exists ::env(OWN_FLAT)] && $::env(OWN_FLAT) eq "1"}]
if {$flat} {
  set inputs [list $::env(OWN_QUAD_NETLIST) $::env(OWN_TOP_NETLIST) $::env(OWN_QUAD_SPEF)]
} else {
  set inputs [list $::env(OWN_DB)]
}
foreach input [list {*}$inputs $::env(OWN_SPEF) $::env(OWN_SDC)] {
  if {![file isfile $input]} {
    error "port groups: no file $input"
  }
}
set report_file $::env(OWN_REPORT)
regsub {\.rpt(\.tmp)?$} $report_file "" details
set quads [expr {[info exists ::env(OWN_QUADS)] ? $::env(OWN_QUADS) : {}}]
set check $::env(OWN_CHECK)
set path_delay [dict get {setup max hold min} $check]

# The SDC's slot budgets follow the corner's role, which sign-off gives it in the same variable
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $::env(OWN_CORNER)]
set ::clock_tree_built 1
if {$flat} {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(OWN_QUAD_NETLIST)
  read_verilog $::env(OWN_TOP_NETLIST)
  link_design $::env(OWN_TOP)
  foreach quad $quads {
    if {[llength [get_cells -quiet $quad/*]] == 0} {
      error "port groups: $quad holds no cells, so the quadrant netlist is not linked in"
    }
  }
} else {
  read_kit
  read_db $::env(OWN_DB)
  set_wires
}
proc read_parasitics {} {
  if {$::flat} {
    foreach quad $::quads {
      read_spef -path $quad $::env(OWN_QUAD_SPEF)
    }
  }
  read_spef $::env(OWN_SPEF)
}
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# The SDC picks the register that its budgets count from as it is read, so it is read again once the wires
# have parasitics, as sign-off reads it, and then the SPEF again, since loads set after it are timed wrongly
# until it is read anew.
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Loaded nets without parasitics. Constant nets and outputs that drive nothing have no delay to time.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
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
    error "port groups: no pin or port $name from the annotation report"
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    continue
  }
  incr unannotated
}

# Ports of the quadrant, or the pins of its copies at the top
proc group_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    if {[llength $::quads]} {
      foreach quad $::quads {
        lappend pins {*}[get_pins -quiet $quad/$pattern]
      }
    } else {
      lappend pins {*}[get_ports -quiet $pattern]
    }
  }
  return $pins
}

set handle [open $report_file w]
puts $handle "level $::env(OWN_LEVEL)"
puts $handle "mode $::env(OWN_MODE)"
puts $handle "corner $::env(OWN_CORNER)"
puts $handle "check $check"
puts $handle "unannotated_nets $unannotated"
close [open $details.paths.rpt w]

foreach {group patterns} $::env(OWN_GROUPS) {
  set pins [group_pins $patterns]
  if {![llength $pins]} {
    close $handle
    error "port groups: $group matches no pin ($patterns)"
  }

  foreach direction {input output} {
    set chosen {}
    foreach pin $pins {
      if {[get_property $pin direction] eq $direction} {
        lappend chosen $pin
      }
    }
    if {![llength $chosen]} {
      continue
    }

    # A quadrant input ends in the copy's model at the top, and an output starts at the copy's clock pin.
    # Flat, both pass through the copy's pin.
    if {![llength $quads]} {
      set where [expr {$direction eq "input" ? "-from" : "-to"}]
    } elseif {$flat} {
      set where "-through"
    } else {
      set where [expr {$direction eq "input" ? "-to" : "-through"}]
    }
    set paths [find_timing_paths $where $chosen -path_delay $path_delay \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts $handle [format "group %s %s pins %d endpoints 0" $group $direction [llength $chosen]]
      continue
    }

    set worst ""
    set negative 0
    foreach path $paths {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $path]
      }
      if {$slack < 0} {
        incr negative
      }
    }
    set path [lindex $worst 1]
    puts $handle [format "group %s %s pins %d endpoints %d negative %d worst_ps %.2f from %s to %s" \
      $group $direction [llength $chosen] [llength $paths] $negative [lindex $worst 0] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

    set paths_report [open $details.paths.rpt a]
    puts $paths_report "== $group $direction"
    close $paths_report
    report_checks $where $chosen -path_delay $path_delay -fields {cap slew} >> $details.paths.rpt
  }
}
puts $handle "end"
close $handle
