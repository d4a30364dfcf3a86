# Spare cell groups for metal-only ECOs

# One group, by row of its cluster from the bottom: name, master and the tie whose net takes the cell's
# inputs. Each tie takes 17 of the 34 inputs, the flops' clock, scan enable and scan input among them.
set spare_group_rows {
  {{flop0 SDFHx1_ASAP7_75t_R tie0} {flop1 SDFHx1_ASAP7_75t_R tie0}}
  {{aoi AOI22x1_ASAP7_75t_R tie0} {oai OAI22x1_ASAP7_75t_R tie0} {inv0 INVx1_ASAP7_75t_R tie0}
   {tie0 TIELOx1_ASAP7_75t_R {}} {inv1 INVx1_ASAP7_75t_R tie1} {xor XOR2x2_ASAP7_75t_R tie1}
   {ao AO22x1_ASAP7_75t_R tie1}}
  {{nand0 NAND2x1_ASAP7_75t_R tie1} {nand1 NAND2x1_ASAP7_75t_R tie1} {tie1 TIELOx1_ASAP7_75t_R {}}
   {nor0 NOR2x1_ASAP7_75t_R tie1} {nor1 NOR2x1_ASAP7_75t_R tie1} {buf0 BUFx2_ASAP7_75t_R tie1}
   {buf1 BUFx2_ASAP7_75t_R tie1}}
}
set spare_tie_fanout 17

# Places one group at each point of a uniform grid over the core, on the rows, clear of every placed cell, of
# the macros with their halos and pin edges, of placement blockages, of the block's pin areas and of a margin
# around placed cells under dont_touch. A group that does not fit at its point moves along its row by whole
# sites, at most max_nudge um, else the point is dropped. Grid rows never move, so every group's y is exactly
# on the grid. Options, in um: -macro_halo (for macros without a halo of their own), -pin_margin,
# -cell_margin and -max_nudge.
proc place_spare_groups {groups pitch args} {
  global spare_group_rows spare_tie_fanout
  array set option {-macro_halo 0.0 -pin_margin 5.0 -cell_margin 5.0 -max_nudge 5.0}
  array set option $args

  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [$block getRows]
  if {![llength $rows]} {
    error "spares: the block has no rows"
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spares: the block already holds [$inst getName]"
    }
  }
  set site [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]

  # Rows by their y
  set rows_at [dict create]
  foreach row $rows {
    set box [$row getBBox]
    if {[[$row getSite] getWidth] != $site || [$box dy] != $row_height} {
      error "spares: row [$row getName] has another site"
    }
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }

  # Cluster of one group, as offsets from its lower left corner
  set template {}
  set row_widths {}
  set level 0
  foreach cells $spare_group_rows {
    set x 0
    foreach cell $cells {
      lassign $cell name master_name tie
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      lappend template [list $name $master $tie $x $level]
      incr x [$master getWidth]
    }
    lappend row_widths $x
    incr level
  }
  set cluster_width [tcl::mathfunc::max {*}$row_widths]
  set cluster_rows [llength $row_widths]

  # Keep-outs: each macro with its halo, and the span of its signal pins grown by the pin margin, which keeps
  # the logic at its pin edge (an SRAM channel, the spine's edges at the top) clear of spares
  set keep_outs {}
  set halo [expr {round($option(-macro_halo) * $dbu)}]
  set pin_margin [expr {round($option(-pin_margin) * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set own [$inst getHalo]
    if {$own ne "NULL"} {
      lappend keep_outs [list [expr {[$box xMin] - [$own xMin]}] [expr {[$box yMin] - [$own yMin]}] \
        [expr {[$box xMax] + [$own xMax]}] [expr {[$box yMax] + [$own yMax]}]]
    } else {
      lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $pins]} {
      lappend keep_outs [list [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]] - $pin_margin}] \
        [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]] - $pin_margin}] \
        [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] + $pin_margin}] \
        [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]] + $pin_margin}]]
    }
  }

  # Blockages and the block's pin areas
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend keep_outs {*}[spare_pin_areas $pin_margin]

  # Placed cells under dont_touch (the top's H-tree) keep a margin clear, so that no group crowds their pins
  set margin [expr {round($option(-cell_margin) * $dbu)}]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  # Placed cells (taps, the H-tree's buffers), listed under each row they cover
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
      dict lappend taken $row_y [list [$box xMin] [$box xMax]]
    }
  }

  # Grid in whole sites and rows, centred on the core in x. Its rows take the phase that holds the most groups,
  # the centred one among equals, because a band of rows such as the top's spine may hold one grid row more
  # or less depending on where the grid starts.
  lassign $pitch pitch_x pitch_y
  set step_x [expr {max(1, round($pitch_x * $dbu / $site)) * $site}]
  set step_y [expr {max(1, round($pitch_y * $dbu / $row_height)) * $row_height}]
  set columns [expr {max(1, [$core dx] / $step_x)}]
  set grid_rows [expr {max(1, [$core dy] / $step_y)}]
  set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $step_x - $cluster_width) / 2}]
  set first_x [expr {[$core xMin] + round(double($first_x - [$core xMin]) / $site) * $site}]
  set centred_y [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $step_y - $cluster_rows * $row_height) / 2}]
  set centred_y [expr {[$core yMin] + round(double($centred_y - [$core yMin]) / $row_height) * $row_height}]
  set max_steps [expr {int($option(-max_nudge) * $dbu / $site)}]
  set phases [expr {$step_y / $row_height}]
  set best ""
  for {set phase 0} {$phase < $phases} {incr phase} {
    set first_y [expr {$centred_y + (($phase + 1) / 2) * ($phase % 2 ? 1 : -1) * $row_height}]
    set first_y [expr {[$core yMin] + ($first_y - [$core yMin]) % $step_y}]
    set rows_here [expr {([$core yMax] - $cluster_rows * $row_height - $first_y) / $step_y + 1}]
    set result [spare_grid_places $first_x $first_y $columns $rows_here $step_x $step_y $max_steps \
      $row_widths $row_height $rows_at $taken $keep_outs $site]
    if {$best eq "" || [llength [lindex $result 0]] > [llength [lindex $best 0]]} {
      set best $result
      set best_y $first_y
      set best_rows $rows_here
    }
  }
  lassign $best places dropped nudged largest
  set count [llength $places]
  set grid_text [format "%.3f x %.3f um grid of %d x %d points from (%.3f, %.3f)" \
    [expr {double($step_x) / $dbu}] [expr {double($step_y) / $dbu}] $columns $best_rows \
    [expr {double($first_x) / $dbu}] [expr {double($best_y) / $dbu}]]
  if {$count != $groups} {
    error "spares: $count groups fit on the $grid_text ($dropped points without room), but the level asks for $groups"
  }

  # Groups: cells, tie nets, then power and dont_touch
  set created {}
  set area 0
  set index 0
  foreach place $places {
    lassign $place x y orients
    set group [format g%02d $index]
    set nets [dict create]
    foreach tie {tie0 tie1} {
      # A net named like its tie cell would stop the netlist readers of sign-off
      set net [odb::dbNet_create $block spare_${group}_[string map {tie low} $tie]]
      dict set nets $tie $net
    }
    set fanout [dict create tie0 0 tie1 0]
    foreach cell $template {
      lassign $cell name master tie offset level
      set inst [odb::dbInst_create $block $master spare_${group}_$name]
      $inst setOrient [lindex $orients $level]
      $inst setLocation [expr {$x + $offset}] [expr {$y + $level * $row_height}]
      $inst setPlacementStatus FIRM
      lappend created $inst
      incr area [expr {[$master getWidth] * [$master getHeight]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$tie eq ""} {
          $iterm connect [dict get $nets $name]
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [dict get $nets $tie]
          dict incr fanout $tie
        }
      }
    }
    dict for {tie loads} $fanout {
      if {$loads > $spare_tie_fanout} {
        error "spares: $tie of $group drives $loads inputs, over $spare_tie_fanout"
      }
    }
    incr index
  }

  # Supplies are joined before dont_touch is set, since odb refuses to connect a pin of a dont_touch cell
  global_connect
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
  protect_spares

  set area_um2 [expr {double($area) / $dbu / $dbu}]
  set summary [format "spares: %d groups of %d cells on the %s, %d nudged by up to %.3f um, %d points without room,\
 %d cells, %.2f um2 (%.3f um2 a group)" $count [llength $template] $grid_text $nudged [expr {double($largest) / $dbu}] \
    $dropped [llength $created] $area_um2 [expr {$area_um2 / max(1, $count)}]]
  puts $summary
  return $summary
}

# dont_touch on every spare cell and tie net. A DEF does not carry dont_touch, so a session that starts from a
# DEF in place of a stage's database calls this again. An ECO clears it on the cells and tie nets it rewires.
proc protect_spares {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $count
}

# Free place for each grid point: the places, with the counts of dropped and nudged points and the largest
# nudge
proc spare_grid_places {first_x first_y columns grid_rows step_x step_y max_steps row_widths row_height rows_at taken
    keep_outs site} {
  set places {}
  set dropped 0
  set nudged 0
  set largest 0
  for {set j 0} {$j < $grid_rows} {incr j} {
    set y [expr {$first_y + $j * $step_y}]
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$first_x + $i * $step_x}]
      set found ""
      for {set k 0} {$k <= 2 * $max_steps} {incr k} {
        set shift [expr {($k + 1) / 2 * ($k % 2 ? 1 : -1) * $site}]
        set orients [spare_cluster_fits [expr {$x + $shift}] $y $row_widths $row_height $rows_at $taken $keep_outs \
          $site]
        if {$orients ne ""} {
          set found [list [expr {$x + $shift}] $y $orients]
          break
        }
      }
      if {$found eq ""} {
        incr dropped
        continue
      }
      if {$shift != 0} {
        incr nudged
        set largest [expr {max($largest, abs($shift))}]
      }
      lappend places $found
    }
  }
  return [list $places $dropped $nudged $largest]
}

# Row orientations for a cluster whose lower left corner is at (x, y), or "" where it does not fit
proc spare_cluster_fits {x y row_widths row_height rows_at taken keep_outs site} {
  set orients {}
  set level 0
  foreach width $row_widths {
    set row_y [expr {$y + $level * $row_height}]
    set left $x
    set right [expr {$x + $width}]
    if {![dict exists $rows_at $row_y]} {
      return ""
    }
    set orient ""
    foreach span [dict get $rows_at $row_y] {
      lassign $span row_left row_right row_orient
      if {$left >= $row_left && $right <= $row_right && ($left - $row_left) % $site == 0} {
        set orient $row_orient
        break
      }
    }
    if {$orient eq ""} {
      return ""
    }
    if {[dict exists $taken $row_y]} {
      foreach span [dict get $taken $row_y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
          return ""
        }
      }
    }
    foreach box $keep_outs {
      lassign $box box_left box_bottom box_right box_top
      if {$box_left < $right && $box_right > $left && $box_bottom < $row_y + $row_height && $box_top > $row_y} {
        return ""
      }
    }
    lappend orients $orient
    incr level
  }
  return $orients
}

# Signal pin boxes grown by the margin and merged along the die edge nearest each, so that a row of pins
# becomes one band. Supply pins are left out, since the grid's pins lie over the whole core.
proc spare_pin_areas {margin} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set edges [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set lx [expr {[$box xMin] - $margin}]
        set ly [expr {[$box yMin] - $margin}]
        set ux [expr {[$box xMax] + $margin}]
        set uy [expr {[$box yMax] + $margin}]
        set distances [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
          [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]]
        set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        # Along the west and east edges the boxes are merged by y, along the others by x
        if {$nearest < 2} {
          dict lappend edges $nearest [list $ly $uy $lx $ux]
        } else {
          dict lappend edges $nearest [list $lx $ux $ly $uy]
        }
      }
    }
  }
  set areas {}
  dict for {edge spans} $edges {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high across_low across_high
      if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lassign [lindex $merged end] last_low last_high last_across_low last_across_high
        lset merged end [list $last_low [expr {max($last_high, $high)}] \
          [expr {min($last_across_low, $across_low)}] [expr {max($last_across_high, $across_high)}]]
      } else {
        lappend merged $span
      }
    }
    foreach span $merged {
      lassign $span low high across_low across_high
      if {$edge < 2} {
        lappend areas [list $across_low $low $across_high $high]
      } else {
        lappend areas [list $low $across_low $high $across_high]
      }
    }
  }
  return $areas
}
