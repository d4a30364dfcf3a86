# Fill of the ECO layout: each release 1.0 filler whose site no new, moved or resized cell takes comes back
# under its own name, and the gaps that swept cells left get new fillers

source [file join [file dirname [info script]] .. common setup.tcl]

set ::clock_tree_built 1
restore_stage [file rootname [file tail $::env(ECO_FROM)]]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

set start [dict create]
set handle [open $out_dir/start_cells.txt]
while {[gets $handle line] >= 0} {
  lassign [split $line " "] name master x y
  dict set start $name [list $master $x $y]
}
close $handle

# Sites that changed cells now cover
set site_width 54
set taken [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set taken "$x $y" 1
    }
  }
}

# Release 1.0's cells that are gone or changed, for the frozen check's exceptions
set removed {}
set moved {}
dict for {name state} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
  } elseif {$state ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend moved $name
  }
}
set handle [open $out_dir/cells_removed.txt w]
puts $handle [join $removed "\n"]
close $handle
set handle [open $out_dir/cells_changed.txt w]
puts $handle [join $moved "\n"]
close $handle
puts "eco fill: [llength $removed] release 1.0 cells removed, [llength $moved] changed"

set restored 0
set dropped {}
set handle [open $out_dir/fillers.txt]
while {[gets $handle line] >= 0} {
  lassign [split $line " "] name master x y orient
  if {[dict exists $taken "$x $y"]} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $handle
set handle [open $out_dir/fillers_removed.txt w]
puts $handle [join $dropped "\n"]
close $handle
puts "eco fill: $changed cells new or changed, $restored fillers restored, [llength $dropped] removed"

filler_placement -prefix ECO_FILLER_ {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage final
write_verilog $out_dir/final.v
report_cell_counts $out_dir/final.counts.rpt
