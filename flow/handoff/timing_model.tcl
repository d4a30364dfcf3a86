# Hand-off timing model of a level at one corner, from its routed netlists and sign-off's extracted parasitics

set top $::env(HANDOFF_TOP)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# Libraries of the corner only. With several corners loaded the fast model takes the slow clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# Quadrant netlists are linked under their instances, so the model's arcs run through them
set block_spefs $::env(HANDOFF_BLOCK_SPEFS)
foreach {instance spef} $block_spefs {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    error "handoff: $instance holds no cells, so its netlist is not linked in"
  }
}

proc read_parasitics {} {
  foreach {instance spef} $::block_spefs {
    read_spef -path $instance $spef
  }
  read_spef $::env(HANDOFF_SPEF)
}

# The SDC picks its reference registers from the extracted arrivals, and the loads that it sets count only once
# the parasitics are read again after it.
read_parasitics
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Loaded nets without parasitics. Constant nets and ports that drive nothing have no delay to model.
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
    error "handoff: no pin or port $name from the annotation report"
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
if {[llength $missing]} {
  error "handoff: [llength $missing] loaded nets have no parasitics, first [lrange $missing 0 4]"
}

set library ${top}_${mode}_[string tolower $corner]
write_timing_model -library_name $library -cell_name $top $::env(HANDOFF_LIBERTY)
puts "handoff: $library written, [llength [get_cells -hierarchical *]] cells, every loaded net annotated"
