# Paths from each raw reset into the registers of the other clock domain. Only the first stage of a
# synchronizer may sample the other domain's reset, so every other path found here is a fault.

set report_file $::env(OWN_REPORT)

foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(OWN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(OWN_TOP)

# Ideal clocks, and no exceptions, so that every path is timed
create_clock -name array_clk -period 714 [get_ports array_clk]
create_clock -name fabric_clk -period 1000 [get_ports fabric_clk]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
set_input_delay 0 -clock array_clk [get_ports array_rst_n]

# Through the asynchronous clear and preset pins of the flops as well
set sta_preset_clear_arcs_enabled 1

set handle [open $report_file w]
set total 0
foreach {reset clock} {fabric_rst_n array_clk array_rst_n fabric_clk} {
  set endpoints {}
  set first_stages 0
  foreach pin [all_registers -clock $clock -data_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {_sync\.stage\[0\]} $cell]} {
      incr first_stages
      continue
    }
    lappend endpoints $pin
  }
  if {[llength $endpoints] == 0} {
    error "reset paths: no data pin of a register on $clock"
  }

  set paths [find_timing_paths -from [get_ports $reset] -to $endpoints -unconstrained \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  puts $handle "reset $reset clock $clock data_pins [llength $endpoints] first_stages_left_out $first_stages paths [llength $paths]"
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set through {}
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {/(RESETN|SETN)$} $name]} {
        lappend through $name
      }
    }
    puts $handle "path $reset -> $end through [expr {[llength $through] ? [join $through ,] : {logic}}]"
  }
  incr total [llength $paths]
}
puts $handle "total $total"
close $handle
