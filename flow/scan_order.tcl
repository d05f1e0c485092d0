# ============================================================================
# scan_order.tcl : chains stitched again in clock tree order
# ============================================================================

# Links between flops on far leaves of the tree see the full skew in shift
# and took most of the hold buffers (9,023 of 16,850 in run 12). The chains
# are stitched again in the order of the tree, so that most links join flops
# of one leaf net and the rest flops of neighbouring leaves.
proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour walk over the instances from the given point.
proc nearest_order {insts x y} {
  set located [lmap inst $insts { concat $inst [location_of $inst] }]
  set ordered {}
  while {[llength $located]} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $located {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $located $best] inst x y
    lappend ordered $inst
    set located [lreplace $located $best $best]
  }
  return $ordered
}

# Depth first from the root net: the flops of a leaf net in a row, then the
# nearest branch below it, and so on.
proc leaf_order {net domain} {
  global leaf_walk_x leaf_walk_y
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC)} $master_name]} {
      if {[scan_domain_of $inst] eq $domain} { lappend flops $inst }
    } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master_name] && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend branches $inst
    }
  }
  set order [nearest_order $flops $leaf_walk_x $leaf_walk_y]
  if {[llength $order]} { lassign [location_of [lindex $order end]] leaf_walk_x leaf_walk_y }
  while {[llength $branches]} {
    set next [lindex [nearest_order $branches $leaf_walk_x $leaf_walk_y] 0]
    set branches [lsearch -all -inline -not -exact $branches $next]
    foreach output [$next getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend order {*}[leaf_order [$output getNet] $domain]
      }
    }
  }
  return $order
}

# A buffer or inverter that drives nothing once the old links are gone is
# removed, and so is the one before it if that drives nothing then.
proc remove_idle_buffers {} {
  set block [scan_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  return $removed
}

# The scan output's buffer takes the new last flop. Nothing is removed here,
# since the old last flop's output may have no other load until every chain
# is stitched.
proc connect_tail {port net} {
  set bterm [[scan_block] findBTerm $port]
  set driver [driver_of [$bterm getNet]]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
}

# Net that feeds the first flop of chain INDEX from its scan input, behind
# the port buffer and any buffers or inverter pairs that repair added.
proc chain_head_net {index} {
  set net [[[scan_block] findBTerm "scan_in\[$index\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
      if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "scan.tcl: no scan flop found behind scan_in\[$index\]"
}

proc scan_restitch_by_tree {} {
  global scan_roots scan_chain_count leaf_walk_x leaf_walk_y
  set block [scan_block]

  set counts [dict create ctl 0 noc 0]
  foreach inst [$block getInsts] {
    set domain [scan_domain_of $inst]
    if {$domain ne ""} { dict incr counts $domain }
  }
  lassign [split_chains [dict get $counts ctl] [dict get $counts noc] $scan_chain_count] ctl_chains noc_chains

  set heads {}
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    lappend heads [chain_head_net $index]
  }

  set chains {}
  foreach {domain chain_count} [list ctl $ctl_chains noc $noc_chains] {
    set root [[[$block findInst [dict get $scan_roots $domain]] findITerm Y] getNet]
    lassign [location_of [$block findInst [dict get $scan_roots $domain]]] leaf_walk_x leaf_walk_y
    set order [leaf_order $root $domain]
    if {[llength $order] != [dict get $counts $domain] || [llength [lsort -unique $order]] != [llength $order]} {
      error "scan.tcl: the $domain tree reaches [llength $order] of [dict get $counts $domain] scan flops"
    }
    set count [llength $order]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      lappend chains [lrange $order [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
    }
  }

  foreach chain $chains {
    foreach inst $chain { [$inst findITerm SI] disconnect }
  }

  set index 0
  foreach chain $chains head $heads {
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
      if {![is_first_stage [lindex $chain $k]]} break
    }
    if {$k < [llength $chain] - 1} {
      set tail [lindex $chain $k]
      set chain [lreplace $chain $k $k]
      lappend chain $tail
    }

    set previous $head
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_tail "scan_out\[$index\]" $previous
    puts [format "scan: chain %2d, %s, %d flops, ends on %s" $index [scan_domain_of [lindex $chain 0]] [llength $chain] [[lindex $chain end] getName]]
    incr index
  }
  puts "scan: [remove_idle_buffers] idle buffers removed after stitching in leaf order"
}
