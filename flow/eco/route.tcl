# Detailed route of an ECO stage's changed nets (ECO_NETS) on its database (ECO_FROM), along the global routes
# that the stage wrote. The other nets keep their wires unless the router moves one to make room, and the
# frozen check counts every net whose wires differ from the start's.

source [file join [file dirname [info script]] .. common setup.tcl]

set ::clock_tree_built 1
restore_stage [file rootname [file tail $::env(ECO_FROM)]]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

set handle [open $::env(ECO_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set count 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the layout"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr count
  }
}
puts "eco: wires of $count of [llength $names] changed nets taken up"

# A call that ends with violations left goes on from its wires in the next one (release 1.1's route left
# 135, 14 and 10 violations after three calls)
proc router_violations {} {
  set handle [open $::env(ECO_DRC)]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
set eco_route_options {}
flow_hook eco_route
for {set call 1} {$call <= 6} {incr call} {
  detailed_route -output_drc $::env(ECO_DRC) -verbose 1 {*}$eco_route_options
  set violations [router_violations]
  puts "eco: route call $call leaves $violations violations"
  if {$violations == 0} {
    break
  }
}
if {$violations > 0} {
  save_stage $::env(ECO_STAGE).unfinished
  error "eco: $violations router violations are left"
}
save_stage $::env(ECO_STAGE)
load_extracted $::env(ECO_STAGE)
refresh_constraints extracted
report_timing_stage $::env(ECO_STAGE)
