# Hand-off LEF abstract and gate netlists of a level's final database

source [file join [file dirname [info script]] .. common setup.tcl]

read_kit
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
if {[$block getName] ne $::env(HANDOFF_TOP)} {
  error "handoff: the database holds [$block getName], not $::env(HANDOFF_TOP)"
}

# Abstract: pins, supply pins and every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $out_dir/$::env(HANDOFF_TOP).lef

# Physical-only cells are those without a signal pin: taps, fill and decap
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

# Counts of the left-out cells, for the manifest
set counts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr counts $name
  }
}
set report [open $out_dir/physical_cells.rpt w]
dict for {name count} $counts {
  puts $report "$name $count"
}
close $report

write_verilog $out_dir/$::env(HANDOFF_TOP).physical.v
write_verilog -remove_cells $physical $out_dir/$::env(HANDOFF_TOP).v
