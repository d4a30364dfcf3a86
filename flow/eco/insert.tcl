# Functional ECO on a routed level: the new and changed registers' cones from synthesis of the changed RTL
# (scripts/eco_cones.py), the dead gates swept, the new cells placed in free sites among the locked cells, hung
# on existing clock leaves and stitched into a scan chain before anything is routed.
# Environment: ECO_START (the routed database), ECO_CONES (cone data), ECO_CLOCK_NETS (pattern of the clock
# leaves that new flops may join), ECO_CHAIN_AFTER (pattern of the registers after which the new flops enter
# a chain), ECO_WINDOW (optional: x1 y1 x2 y2 in um).
# Release 1.1 ran it with ECO_CLOCK_NETS *_spine_clk and ECO_CHAIN_AFTER u_ahb.u_config.* (runs/eco_conflict_stamp.rst).

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_kit
read_db $::env(ECO_START)
read_constraints
set_wires
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)
write_cell_states $out_dir/start_cells.txt

# Global routes of every net, from which the edits' session routes the changed nets at its end. Their
# guides take the short way, as if capacity had no limit, and the detailed router makes room on them.
set_routing_layers -signal M2-M7 -clock M2-M7
set eco_route_options {-allow_congestion}
flow_hook eco_insert
global_route -start_incremental {*}$eco_route_options

# Registers by their names without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
    dict set registers [plain_name [$inst getName]] $inst
  }
}

# Fill comes out; the fill stage puts back each filler whose site stays free, under its own name
set handle [open $out_dir/fillers.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    puts $handle "[$inst getName] $master [join [$inst getLocation]] [$inst getOrient]"
  }
}
close $handle
remove_fillers

# Nets of the cones: new ones by name, the rest by the register, macro pin or port that drives them
proc cone_net {reference} {
  global block registers
  lassign $reference kind name pin
  switch -- $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    reg {
      set net [[[dict get $registers $name] findITerm $pin] getNet]
    }
    macro {
      set net [[[$block findInst $name] findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $reference"
  }
  return $net
}

# New cells; the new registers are scan flops from the start
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master kind
  if {$kind eq "register"} {
    set master [scan_twin $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [escape_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  lappend new_insts $inst
}
foreach entry $eco_pins {
  lassign $entry name pin reference
  [[$block findInst [escape_name $name]] findITerm $pin] connect [cone_net $reference]
}

# Changed registers take their new cones; the old ones are swept back from their former data nets
set touched [dict create]
set candidates {}
foreach entry $eco_rewired {
  lassign $entry base pin reference
  set iterm [[dict get $registers $base] findITerm $pin]
  lappend candidates [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [cone_net $reference]
}
set swept {}
while {[llength $candidates]} {
  set name [lindex $candidates end]
  set candidates [lrange $candidates 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[net_loads $net] > 0} {
    dict set touched $name 1
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isOutputSignal] || [string match SDFH* $master] || [string match DFF* $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net && [net_loads [$output getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {$input_net ne "NULL" && ![$input isOutputSignal] && [$input_net getSigType] ni {POWER GROUND}} {
        lappend candidates [$input_net getName]
      }
    }
    lappend swept "[$inst getName] $master"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set handle [open $out_dir/swept.txt w]
puts $handle [join $swept "\n"]
close $handle
puts "eco: [llength $new_insts] cells added, [llength $swept] swept"

# First places: each new cell at the mean of the cells it connects to, new ones as they get places
set neighbours [dict create]
set placed [dict create]
foreach inst $new_insts {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend list [$other getInst]
      }
    }
  }
  dict set neighbours $inst $list
}
foreach inst $new_insts {
  dict set placed $inst 0
}
for {set round 0} {$round < 30} {incr round} {
  set places [dict create]
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $placed $other] && ![dict get $placed $other]} {
        continue
      }
      lassign [$other getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      dict set places $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
  dict for {inst place} $places {
    $inst setLocation {*}$place
    dict set placed $inst 1
  }
}
foreach inst $new_insts {
  if {![dict get $placed $inst]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  $inst setPlacementStatus PLACED
}

# With a window given (x1 y1 x2 y2 in um), the first places are shifted and scaled into it as a whole, so
# that cells that connect stay together. Clamped one by one, every gate west of the window landed on its
# edge and the legalizer spread them into a column 45 um tall (eco-route-3).
if {[info exists ::env(ECO_WINDOW)] && $::env(ECO_WINDOW) ne ""} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value $::env(ECO_WINDOW) { expr {round($value * $dbu)} }] window_x1 window_y1 window_x2 window_y2
  set xs [lmap inst $new_insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $new_insts { lindex [$inst getLocation] 1 }]
  set low_x [tcl::mathfunc::min {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set scale_x [expr {min(1.0, double($window_x2 - $window_x1) / max(1, [tcl::mathfunc::max {*}$xs] - $low_x))}]
  set scale_y [expr {min(1.0, double($window_y2 - $window_y1) / max(1, [tcl::mathfunc::max {*}$ys] - $low_y))}]
  foreach inst $new_insts {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$window_x1 + round(($x - $low_x) * $scale_x)}] [expr {$window_y1 + round(($y - $low_y) * $scale_y)}]
  }
}

# Legal sites for the new cells: a free run of sites in a row nearest to the cell's first place, under which
# no existing wire or via lies on M1, and for a flop, whose pins and blockages reach M2, none on M2 either.
# The spine there is about 35% full of cells but dense with wires, and cells dropped under them gave 739
# shorts and a route that did not close (19,511 router violations, eco-route-1). Each cell takes its row's
# orientation.
set site_width 54
set row_height 270
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set blocked [dict create]
set blocked_m2 [dict create]
proc block_box {map x1 y1 x2 y2} {
  upvar #0 $map blocked
  global site_width row_height
  for {set y [expr {($y1 / $row_height) * $row_height}]} {$y < $y2} {incr y $row_height} {
    for {set x [expr {($x1 / $site_width) * $site_width}]} {$x < $x2} {incr x $site_width} {
      dict set blocked "$x $y" 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  block_box blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer eq "M1"} {
      block_box blocked [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    } elseif {$layer eq "M2"} {
      block_box blocked_m2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

proc free_run {x y width flop} {
  global blocked blocked_m2 rows site_width
  if {![dict exists $rows $y]} {
    return 0
  }
  lassign [dict get $rows $y] row_start row_end
  if {$x < $row_start || $x + $width > $row_end} {
    return 0
  }
  for {set site $x} {$site < $x + $width} {incr site $site_width} {
    if {[dict exists $blocked "$site $y"] || ($flop && [dict exists $blocked_m2 "$site $y"])} {
      return 0
    }
  }
  return 1
}

set sorted [lsort -command {apply {{a b} { expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]} }}} $new_insts]
set total_move 0
set worst_move 0
foreach inst $sorted {
  lassign [$inst getLocation] ideal_x ideal_y
  set width [[$inst getMaster] getWidth]
  set flop [string match SDFH* [[$inst getMaster] getName]]
  set ideal_x [expr {($ideal_x / $site_width) * $site_width}]
  set ideal_y [expr {($ideal_y / $row_height) * $row_height}]
  set found ""
  for {set reach 0} {$reach < 1000 && $found eq ""} {incr reach} {
    set best ""
    for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy} {
      set y [expr {$ideal_y + $dy * $row_height}]
      set span [expr {($reach - abs($dy)) * 2}]
      foreach dx [list [expr {-$span}] $span] {
        set x [expr {$ideal_x + $dx * $site_width}]
        if {[free_run $x $y $width $flop]} {
          set cost [expr {abs($x - $ideal_x) + abs($y - $ideal_y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y]
          }
        }
      }
    }
    set found $best
  }
  if {$found eq ""} {
    error "eco: no free place near [$inst getName]"
  }
  lassign $found cost x y
  $inst setOrient [lindex [dict get $rows $y] 2]
  $inst setLocation $x $y
  block_box blocked $x $y [expr {$x + $width}] [expr {$y + $row_height}]
  set total_move [expr {$total_move + $cost}]
  set worst_move [expr {max($worst_move, $cost)}]
}
puts [format "eco: cells placed %.1f um from their first places on average, %.1f um at most" \
  [expr {$total_move / 1000.0 / [llength $new_insts]}] [expr {$worst_move / 1000.0}]]
check_placement

# Clock and scan enable of a nearby register on a leaf of ECO_CLOCK_NETS, so that each new flop hangs on a
# leaf of a tree that is already balanced. A leaf or an enable net takes at most 16 new loads,
# since one leaf with 64 more loads slowed its edge to 105 ps (eco-route-e).
set leaf_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [string match $::env(ECO_CLOCK_NETS) [$clock getName]]} {
    lappend leaf_flops $inst
  }
}
set anchor_flops {}
dict for {base inst} $registers {
  if {[string match $::env(ECO_CHAIN_AFTER) $base] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend anchor_flops $inst
  }
}
set new_flops {}
foreach inst $new_insts {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
set added_loads [dict create]
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set ranked {}
  foreach other $leaf_flops {
    lassign [$other getLocation] ox oy
    lappend ranked [list [expr {abs($x - $ox) + abs($y - $oy)}] $other]
  }
  set chosen ""
  foreach entry [lsort -integer -index 0 $ranked] {
    set other [lindex $entry 1]
    set clock [[$other findITerm CLK] getNet]
    set enable [[$other findITerm SE] getNet]
    if {[dict exists $added_loads $clock] && [dict get $added_loads $clock] >= 16} {
      continue
    }
    if {[dict exists $added_loads $enable] && [dict get $added_loads $enable] >= 16} {
      continue
    }
    set chosen $other
    break
  }
  if {$chosen eq ""} {
    error "eco: no clock leaf left for [$inst getName]"
  }
  foreach pin {CLK SE} {
    set net [[$chosen findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict incr added_loads $net
    dict set touched [$net getName] 1
  }
}
puts "eco: new flops on [llength [lsort -unique [lmap inst $new_flops { [[$inst findITerm CLK] getNet] getName }]]] clock leaves"

# Stitch: the new flops go into the chain after the ECO_CHAIN_AFTER flop nearest to them, in a walk from
# that flop to each next nearest new flop
lassign [mean_location $new_flops] centre_x centre_y
set anchor ""
set best ""
foreach inst $anchor_flops {
  set next [chain_successor $inst]
  if {$next eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set anchor $inst
  }
}
if {$anchor eq ""} {
  error "eco: no $::env(ECO_CHAIN_AFTER) flop with a scan successor"
}
set successor [chain_successor $anchor]
set net [[$anchor findITerm QN] getNet]
dict set touched [$net getName] 1
[$successor findITerm SI] disconnect
set left $new_flops
set current $anchor
while {[llength $left]} {
  set next [nearest_inst $current $left]
  set left [lsearch -all -inline -not -exact $left $next]
  [$next findITerm SI] connect $net
  set net [[$next findITerm QN] getNet]
  set current $next
}
[$successor findITerm SI] connect $net
dict set touched [$net getName] 1
puts "eco: [llength $new_flops] flops stitched after [$anchor getName], before [$successor getName]"

# Loads that joined the root of a buffered net move to the copy of it whose driver is nearest
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set family [buffered_family $net]
    if {[llength $family] < 2} {
      continue
    }
    set best ""
    set choice $net
    lassign [$inst getLocation] x y
    foreach member $family {
      set driver [net_driver $member]
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set choice $member
      }
    }
    if {$choice ne $net} {
      $iterm disconnect
      $iterm connect $choice
      dict set touched [$choice getName] 1
    }
  }
}

# Nets to route: every net of a new cell and every net whose pins changed
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
# A net that the sweep listed can have gone since
set names {}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    lappend names $name
  }
}
write_net_list $out_dir/insert.nets $names
write_net_list $out_dir/insert.cells [lmap inst $new_insts { $inst getName }]
global_route -end_incremental
write_guides $out_dir/insert.guide
global_connect
save_stage insert
write_cell_counts $out_dir/insert.cells.rpt $new_insts $swept
