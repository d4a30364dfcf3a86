# The stamped hand-off views of a level read back as the chip would read them

set top $::env(HANDOFF_TOP)

# Every timing model parses and holds the level's cell
foreach lib $::env(HANDOFF_MODELS) {
  read_liberty $lib
}
set models [llength [get_lib_cells -quiet */$top]]
if {$models != [llength $::env(HANDOFF_MODELS)]} {
  error "handoff: $models of [llength $::env(HANDOFF_MODELS)] models hold the cell $top"
}

# The netlist with its physical-only cells links against the kit's LEF and the blocks' hand-off LEF, so every
# master and every pin that it connects exists
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
set instances [llength [[ord::get_db_block] getInsts]]
if {$instances == 0} {
  error "handoff: the netlist of $top links no instance"
}
puts "handoff: $top read back, $models models, $instances instances linked"
