# ============================================================================
# floorplan_check.tcl : placed design against floorplan and scan targets
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LAYOUT_VT) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# A kept bad case edits the design here, so that the check is seen to fail.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set failures 0
proc judge {name ok text} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} { incr failures }
}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc polygon_points {polygon} {
  set points [$polygon getPoints]
  set found {}
  if {[llength $points] > 1} {
    foreach point $points { lappend found [list [um [$point x]] [um [$point y]]] }
  } else {
    for {set i 0} {$i < [$points size]} {incr i} {
      set point [$points get $i]
      lappend found [list [um [$point x]] [um [$point y]]]
    }
  }
  return $found
}

# Routed segments and vias of a net, in um, with the layer that each ends on.
# The wire's own bounding box comes back as a type that Tcl cannot read.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      lappend shapes [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] [$piece cget -layer]]
    }
  }
  return $shapes
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set width  [um [$die xMax]]
set height [um [$die yMax]]
set notch_x [expr {$width * 3 / 4}]
set notch_y [expr {$height / 3}]
set outline [polygon_points [$block getDieAreaPolygon]]
if {[lindex $outline 0] eq [lindex $outline end]} { set outline [lrange $outline 0 end-1] }
set expected [list [list 0 0] [list $notch_x 0] [list $notch_x $notch_y] [list $width $notch_y] \
  [list $width $height] [list 0 $height]]
set same [expr {[llength $outline] == 6}]
foreach point $expected {
  set hit 0
  foreach corner $outline {
    if {abs([lindex $corner 0] - [lindex $point 0]) < 0.01 && abs([lindex $corner 1] - [lindex $point 1]) < 0.01} { set hit 1 }
  }
  set same [expr {$same && $hit}]
}
judge outline $same [format "%.3f x %.3f um, notch %.3f x %.3f um, corners %s" $width $height [expr {$width - $notch_x}] $notch_y $outline]

proc in_notch {x1 y1 x2 y2} {
  global notch_x notch_y width
  return [expr {$x2 > $notch_x && $x1 < $width && $y1 < $notch_y && $y2 > 0}]
}

# ----------------------------------------------------------------------------
# Nothing in the notch
# ----------------------------------------------------------------------------
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} { lappend intruders [$inst getName] }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} { lappend intruders [$row getName] }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} { lappend intruders [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        lappend intruders "[$net getName]/[[$box getTechLayer] getName]"
      }
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape x1 y1 x2 y2
    if {[in_notch $x1 $y1 $x2 $y2]} {
      lappend intruders [$net getName]
      break
    }
  }
}
judge notch [expr {[llength $intruders] == 0}] "[llength $intruders] shapes inside [lrange [lsort -unique $intruders] 0 4]"

# ----------------------------------------------------------------------------
# Utilization over the L-shaped core
# ----------------------------------------------------------------------------
# The DEF carries no core outline, so the core is the die inset by the
# flow's core margin. For any rectilinear outline that area is the die's less
# margin times perimeter plus four margin squares.
set margin $::env(CORE_MARGIN)
set die_area 0.0
set perimeter 0.0
for {set i 0} {$i < [llength $outline]} {incr i} {
  lassign [lindex $outline $i] x1 y1
  lassign [lindex $outline [expr {($i + 1) % [llength $outline]}]] x2 y2
  set die_area [expr {$die_area + $x1 * $y2 - $x2 * $y1}]
  set perimeter [expr {$perimeter + abs($x2 - $x1) + abs($y2 - $y1)}]
}
set core_area [expr {abs($die_area) / 2 - $perimeter * $margin + 4 * $margin * $margin}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set start $::env(CORE_UTILIZATION)
judge utilization [expr {$utilization >= $start - 1.0 && $utilization <= $::env(MAX_UTILIZATION)}] \
  [format "%.1f%% of %.1f um2 (start %s%%, at most %s%%)" $utilization $core_area $start $::env(MAX_UTILIZATION)]

# ----------------------------------------------------------------------------
# Macros: orientation, inside the die, apart, halos
# ----------------------------------------------------------------------------
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} { lappend bad "[$inst getName] $orient" }
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
      || [in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
    lappend bad "[$inst getName] outside"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps"
    }
  }
}
judge macros [expr {[llength $macros] == 19 && [llength $bad] == 0}] "[llength $macros] macros, R0 or MY, [llength $bad] faults [lrange $bad 0 3]"

set halo [expr {$::env(MACRO_HALO) * $dbu}]
set crowding {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax]
        && [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
      lappend crowding [$inst getName]
    }
  }
}
judge keep_outs [expr {[llength $crowding] == 0}] "[llength $crowding] cells within $::env(MACRO_HALO) um of a macro [lrange $crowding 0 2]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}
set centre [expr {$width / 2}]
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} { lappend misplaced "$name unplaced"; continue }
  lassign [pin_place $bterm] x y layer
  lappend layers $layer
  set south [expr {$y < 1.0}]
  set north [expr {$y > $height - 1.0}]
  set west  [expr {$x < 1.0}]
  switch -glob $name {
    hbm_a - hbm_b   { set ok [expr {$south && $x < $notch_x && $x > $notch_x - 10}] }
    dfi_*           { set ok [expr {$south && $x < $notch_x}] }
    noc_req_*       { set ok [expr {$north && $x < $centre}] }
    noc_rsp_*       { set ok [expr {$north && $x > $centre}] }
    noc_clk - noc_rst_n { set ok [expr {$north && abs($x - $centre) < 5}] }
    scan_* - ctl_rst_n  { set ok $west }
    default         { set ok 0 }
  }
  if {!$ok} { lappend misplaced "$name at [format %.2f,%.2f $x $y]" }
}
judge pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 3]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set limit [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach layer [lsort -unique $layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $limit} { lappend high $layer }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach shape [wire_shapes $net] {
    if {[[lindex $shape 4] getRoutingLevel] > $limit} { lappend high [$net getName] }
  }
}
judge routing_layers [expr {$top_signal <= $limit && [llength $high] == 0}] \
  "signals up to $::env(MAX_ROUTING_LAYER), pins on [lsort -unique $layers], [llength $high] shapes above M7"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set roots [dict create ctl u_clock_mux.u_scan_mux noc u_noc_clock_mux.u_scan_mux]
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc domain_of {inst} {
  global roots
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return none }
    set source [$driver getInst]
    dict for {domain root} $roots { if {[$source getName] eq $root} { return $domain } }
    set master [[$source getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} { return none }
    set net [[$source findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return none
}
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
      return [expr {[regexp {^(DFF|SDF)} $master] && [domain_of $source] ne [domain_of $inst]}]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# The next flop of a chain hangs on a flop's QN net, or behind the buffers
# and inverters that repair put on that net.
proc next_scan_flop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  if {$depth >= 8} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set found [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# The chain reaches its scan output from the last flop's QN net, through
# buffers and inverters at most.
proc reaches_port {net port {depth 0}} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  if {$depth >= 8} { return 0 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
set lengths {}
set chain_faults {}
set stitched 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set domains {}
  set last ""
  set seen [dict create]
  while {$net ne "NULL"} {
    set next [next_scan_flop $net]
    if {$next eq "" || [dict exists $seen [$next getName]]} break
    dict set seen [$next getName] 1
    incr length
    lappend domains [domain_of $next]
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set reaches [expr {$last ne "" && [reaches_port $net "scan_out\[$index\]"]}]
  set domains [lsort -unique $domains]
  if {!$reaches} { lappend chain_faults "chain $index does not reach scan_out\[$index\]" }
  if {[llength $domains] != 1 || $domains eq "none"} { lappend chain_faults "chain $index spans $domains" }
  if {$last ne "" && [first_stage $last]} { lappend chain_faults "chain $index ends on a first stage" }
  lappend lengths $length
  incr stitched $length
}
set chains [llength $lengths]
if {$chains} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set mean [expr {double($stitched) / $chains}]
} else {
  set longest 0
  set mean 1
}
judge scan_chains [expr {$chains == $::env(SCAN_CHAINS) && [llength $chain_faults] == 0 && $stitched == $scan_flops}] \
  "$chains chains, $stitched of $scan_flops scan flops stitched [lrange $chain_faults 0 2]"
judge scan_balance [expr {$chains > 0 && $longest <= $::env(MAX_CHAIN_SPREAD) * $mean}] \
  [format "longest %d, mean %.0f (at most %.2f times the mean)" $longest $mean $::env(MAX_CHAIN_SPREAD)]

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# Every feed point of the static IR analysis must lie on an M9 strap of its
# own rail, or the analysis has no source there.
set sources_file signoff/hbm_dcc.power.toml
set sources_text ""
if {[file readable $sources_file]} {
  set handle [open $sources_file]
  set sources_text [read $handle]
  close $handle
}
set feeds 0
set missed {}
foreach rail {VDD VSS} {
  if {![regexp -line "^sources\\.$rail = (.*)\$" $sources_text -> list_text]} {
    lappend missed "no $rail list in $sources_file"
    continue
  }
  set straps {}
  foreach wire [[$block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list_text] {
    incr feeds
    set hit 0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set hit 1; break }
    }
    if {!$hit} { lappend missed "$rail at $x,$y" }
  }
}
judge bumps [expr {$feeds > 0 && [llength $missed] == 0}] \
  "$feeds feed points, [llength $missed] off their rail's M9 straps [lrange $missed 0 3]"

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
