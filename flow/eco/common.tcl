# Helpers of the ECO scripts

# A register's name without the synthesis suffix and escapes, as the cone list gives it
proc plain_name {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} plain
  return $plain
}

# Bus brackets in a flat name are escaped in the database, as read_verilog leaves them
proc escape_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc nearest_inst {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set nearest ""
  foreach other $candidates {
    if {$other eq $inst} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($x - $ox) + abs($y - $oy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  return $nearest
}

proc mean_location {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# The scan flop whose SI the flop's QN drives, or "" at a chain's end
proc chain_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A net and the nets that its buffers drive, which carry the same value
proc buffered_family {net} {
  set family [list $net]
  for {set index 0} {$index < [llength $family]} {incr index} {
    foreach iterm [[lindex $family $index] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} $master]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend family [$output getNet]
        }
      }
    }
  }
  return $family
}

proc write_net_list {path names} {
  set handle [open $path w]
  foreach name [lsort $names] {
    puts $handle $name
  }
  close $handle
}

# Every cell but fill, with its place and master, for the comparison at the fill stage
proc write_cell_states {path} {
  set handle [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} {
      puts $handle "[$inst getName] $master [join [$inst getLocation]]"
    }
  }
  close $handle
}

proc write_cell_counts {path new_insts swept} {
  set kinds [dict create]
  foreach inst $new_insts {
    dict incr kinds [[$inst getMaster] getName]
  }
  set handle [open $path w]
  puts $handle "added [llength $new_insts]"
  puts $handle "swept [llength $swept]"
  dict for {master count} $kinds {
    puts $handle "  $master $count"
  }
  close $handle
}
