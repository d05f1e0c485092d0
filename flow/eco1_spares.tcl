# ============================================================================
# eco1_spares.tcl : spare cell groups seeded over the core
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set spare_distance [expr {round($::env(SPARE_DISTANCE) * $dbu)}]
set spare_spread   [expr {round($::env(SPARE_SPREAD) * $dbu)}]
set spare_tie      [$db findMaster $::env(SPARE_TIE_CELL)]
set macro_halo     [expr {round($::env(MACRO_HALO) * $dbu)}]
if {$spare_tie eq "NULL"} { error "spare tie cell $::env(SPARE_TIE_CELL) not found" }
set spare_mix {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] role cell
  set master [$db findMaster $cell]
  if {$master eq "NULL"} { error "spare cell $cell not found" }
  lappend spare_mix $role $master
}

# ----------------------------------------------------------------------------
# Rows and taken space
# ----------------------------------------------------------------------------
set first_row  [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_base   [lindex [$first_row getOrigin] 1]
set segments   [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set step [$row getSpacing]
  dict lappend segments $y [list $x [expr {$x + [$row getSiteCount] * $step}] $step [$row getOrient] [$row getName]]
}
set row_ys [lsort -integer [dict keys $segments]]

set taken [dict create]
proc take {x1 y1 x2 y2} {
  global taken row_base row_height
  set first [expr {max(0, ($y1 - $row_base) / $row_height)}]
  set last  [expr {($y2 - $row_base - 1) / $row_height}]
  for {set k $first} {$k <= $last} {incr k} {
    dict lappend taken [expr {$row_base + $k * $row_height}] [list $x1 $x2]
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $macro_halo : 0}]
  take [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Soft blockages keep the macros' pin channels open, so no spare goes there.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free gaps on the site grid, by row
set gaps [dict create]
foreach y $row_ys {
  set used [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
  set free {}
  foreach segment [dict get $segments $y] {
    lassign $segment start end step orient
    set x $start
    foreach interval $used {
      lassign $interval x1 x2
      if {$x2 <= $x || $x1 >= $end} continue
      set gap_end [expr {$start + (min($x1, $end) - $start) / $step * $step}]
      if {$gap_end > $x} { lappend free [list $x $gap_end $start $step $orient] }
      set x [expr {max($x, $start + ($x2 - $start + $step - 1) / $step * $step)}]
    }
    if {$end > $x} { lappend free [list $x $end $start $step $orient] }
  }
  dict set gaps $y $free
}

# ----------------------------------------------------------------------------
# Placing one cell
# ----------------------------------------------------------------------------
# The cell goes into the free gap nearest to the target point, and the gap
# is split around it.
proc place_near {inst target_x target_y} {
  global gaps row_ys row_height
  set width [[$inst getMaster] getWidth]
  set rows [lsort -integer -index 1 [lmap y $row_ys {list $y [expr {abs($y + $row_height / 2 - $target_y)}]}]]
  set best {}
  set best_distance inf
  foreach entry $rows {
    lassign $entry y dy
    if {$dy >= $best_distance} break
    set index 0
    foreach gap [dict get $gaps $y] {
      lassign $gap x1 x2 origin step orient
      if {$x2 - $x1 >= $width} {
        set x [expr {min(max($target_x - $width / 2, $x1), $x2 - $width)}]
        set x [expr {$origin + ($x - $origin) / $step * $step}]
        set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $y $index $x $orient]
        }
      }
      incr index
    }
  }
  if {$best eq ""} { error "no free site for [$inst getName]" }
  lassign $best y index x orient
  lassign [lindex [dict get $gaps $y] $index] x1 x2 origin step
  set pieces {}
  if {$x > $x1} { lappend pieces [list $x1 $x $origin $step $orient] }
  if {$x2 > $x + $width} { lappend pieces [list [expr {$x + $width}] $x2 $origin $step $orient] }
  dict set gaps $y [lreplace [dict get $gaps $y] $index $index {*}$pieces]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $best_distance
}

# ----------------------------------------------------------------------------
# One group
# ----------------------------------------------------------------------------
# Every input, the flop's clock pin included, is tied low by the group's own
# tie cell, and every output is left open. Connections are made before
# dont_touch is set, since the database refuses them afterwards.
set groups {}
proc add_group {name target_x target_y} {
  global block spare_tie spare_mix groups
  set tie [odb::dbInst_create $block $spare_tie spare_${name}_tie]
  set low [odb::dbNet_create $block spare_${name}_low]
  set cells [list $tie]
  foreach mterm [$spare_tie getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      [$tie findITerm [$mterm getName]] connect $low
    }
  }
  foreach {role master} $spare_mix {
    set inst [odb::dbInst_create $block $master spare_${name}_$role]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    lappend cells $inst
  }
  set reach 0
  foreach inst $cells {
    set reach [expr {max($reach, [place_near $inst $target_x $target_y])}]
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  lappend groups [list $name $target_x $target_y $reach]
}

# ----------------------------------------------------------------------------
# Grid over the core
# ----------------------------------------------------------------------------
# Distances are Manhattan, as a metal change is wired. A point of a square
# grid of pitches px by py reaches every site of its own cell within
# (px + py) / 2, and SPARE_SPREAD of that is left for the group's own cells.
# Of the column and row counts that fit, the one with the fewest points is
# taken. A checkerboard would need half the points, but the square grid
# leaves most sites, all but some along the outline and the macros, within
# reach of two groups.
set core         [$block getCoreArea]
set core_width   [expr {[$core xMax] - [$core xMin]}]
set core_height  [expr {[$core yMax] - [$core yMin]}]
set grid_reach   [expr {$spare_distance - $spare_spread}]
set grid_columns 0
for {set columns 1} {$core_width / $columns > $grid_reach / 4} {incr columns} {
  set pitch_x [expr {double($core_width) / $columns}]
  if {$pitch_x >= 2 * $grid_reach} continue
  set rows [expr {int(ceil($core_height / (2.0 * $grid_reach - $pitch_x)))}]
  if {$grid_columns == 0 || $columns * $rows < $grid_columns * $grid_rows} {
    set grid_columns $columns
    set grid_rows    $rows
  }
}
set pitch_x [expr {double($core_width) / $grid_columns}]
set pitch_y [expr {double($core_height) / $grid_rows}]

# A point whose grid cell holds no row, as in the PHY notch, is dropped. A
# point on a macro keeps its group at the macro's edge.
proc has_rows {x1 y1 x2 y2} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} { return 1 }
  }
  return 0
}

for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x1 [expr {[$core xMin] + $column * $pitch_x}]
    set y1 [expr {[$core yMin] + $row * $pitch_y}]
    if {![has_rows $x1 $y1 [expr {$x1 + $pitch_x}] [expr {$y1 + $pitch_y}]]} continue
    add_group c${column}r$row [expr {round($x1 + $pitch_x / 2)}] [expr {round($y1 + $pitch_y / 2)}]
  }
}
set grid_groups [llength $groups]

# ----------------------------------------------------------------------------
# Sites out of reach
# ----------------------------------------------------------------------------
# Each row is sampled every micron, so the limit is half a micron short.
# Sites that the grid leaves out of reach, where a group was pushed to a
# macro's edge, get a group of their own at the worst one.
set sample [expr {$dbu}]
set limit  [expr {$spare_distance - $sample / 2}]
proc worst_site {} {
  global segments row_ys row_height groups sample spare_distance
  set worst {0 0 0}
  foreach y $row_ys {
    set centre_y [expr {$y + $row_height / 2}]
    set near {}
    foreach group $groups {
      lassign $group name x gy reach
      set lift [expr {abs($centre_y - $gy) + $reach}]
      if {$lift < $spare_distance} { lappend near [list $x $lift] }
    }
    foreach segment [dict get $segments $y] {
      lassign $segment start end step
      for {set x [expr {$start + $step / 2}]} {$x < $end} {incr x $sample} {
        set distance inf
        foreach group $near {
          set distance [expr {min($distance, abs($x - [lindex $group 0]) + [lindex $group 1])}]
        }
        if {$distance > [lindex $worst 0]} { set worst [list $distance $x $centre_y] }
      }
    }
  }
  return $worst
}

set added 0
set worst [worst_site]
while {[lindex $worst 0] > $limit} {
  if {$added >= 50} { error "spare groups: sites still [expr {[lindex $worst 0] / double($dbu)}] um from a group" }
  incr added
  add_group a$added [lindex $worst 1] [lindex $worst 2]
  set worst [worst_site]
}

global_connect

set cells 0
foreach group $groups { incr cells [expr {[llength $spare_mix] / 2 + 1}] }
puts [format "spares: pitch %.2f x %.2f um (%d x %d), %d groups on the grid and %d added, %d cells, worst %.2f um before legalization" \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $grid_columns $grid_rows $grid_groups $added $cells \
  [expr {[lindex $worst 0] / double($dbu)}]]
