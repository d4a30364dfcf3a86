# Timing repair of the whole top in both modes on the routed ECO layout: scan_en is free, as in the release
# flow, so that shift paths and functional paths are repaired together. Only new and repaired cells move;
# their nets are listed for the held route.

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
restore_stage [file rootname [file tail $::env(ECO_FROM)]]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
load_extracted repair_start
refresh_constraints extracted
report_timing_stage repair_start

set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental -allow_congestion
# Repair sizes, swaps thresholds and buffers the new logic, but moves no cell, places nothing again and
# leaves the clock tree alone, and release 1.0's cells are not touched: free, a first repair changed 639
# of them and added 2,149 buffers across the die for 188 failing ends in the new logic (eco-repair-2).
set handle [open $out_dir/start_cells.txt]
set released {}
while {[gets $handle line] >= 0} {
  set inst [$block findInst [lindex [split $line " "] 0]]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
    lappend released $inst
  }
}
close $handle
puts "eco repair: [llength $released] cells of release 1.0 held"
set before [cell_states]
repair_timing -setup -repair_tns 100 -setup_margin 3 -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -hold -hold_margin 3

foreach inst $released {
  $inst setDoNotTouch 0
}
# The repair's own legalizing of its buffers can still shift a held cell by a site (one cell with the
# patch's delay synthesis, eco-cells-3): every release 1.0 cell goes back to where it was, so that only new
# cells move in the legalizer below
set put_back 0
foreach inst $released {
  lassign [dict get $before [$inst getName]] x y
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    $inst setLocation $x $y
    incr put_back
  }
}
puts "eco repair: $put_back release 1.0 cells put back where they were"
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    lappend moved $inst
  }
}
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets of every cell that repair added, resized or that the legalizer moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
puts "eco repair: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $moved] cells changed, [dict size $touched] nets to route"
estimate_parasitics -global_routing
report_timing_stage repair
write_net_list $out_dir/repair.nets [dict keys $touched]
write_net_list $out_dir/repair.cells [lmap inst $moved { $inst getName }]
global_route -end_incremental
write_guides $out_dir/repair.guide
global_connect
save_stage repair
