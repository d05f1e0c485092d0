# ============================================================================
# scan.tcl : scan flop replacement and chain stitching
# ============================================================================

# Clock roots of the two scanned domains. Flops clocked straight from hbm_a or
# hbm_b (the clock mux legs) see no scan clock and stay plain.
set scan_roots {
  ctl u_clock_mux.u_scan_mux
  noc u_noc_clock_mux.u_scan_mux
}
set scan_chain_count 16

proc scan_block {} { return [ord::get_db_block] }

proc is_flop {inst} {
  return [regexp {^(DFFHQN|SDFH)x[0-9]_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]
}

proc is_clock_feedthrough {inst} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Domain of a clock net: the scanned root that it comes from through buffers,
# inverters and clock gates, or "none".
proc clock_domain {net} {
  global scan_roots domain_of_net
  set path {}
  set domain none
  while {$net ne "NULL" && $net ne ""} {
    set key [$net getName]
    if {[info exists domain_of_net($key)]} { set domain $domain_of_net($key); break }
    lappend path $key
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set hit [lsearch -exact [dict values $scan_roots] [$inst getName]]
    if {$hit >= 0} { set domain [lindex [dict keys $scan_roots] $hit]; break }
    if {![is_clock_feedthrough $inst]} break
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  foreach key $path { set domain_of_net($key) $domain }
  return $domain
}

# ----------------------------------------------------------------------------
# Flop replacement, after the floorplan
# ----------------------------------------------------------------------------
# SDFHx1-3 carry QN only, as DFFHQNx1-3 do, so each flop keeps its name, place
# and polarity; the domain is kept as a property for the stitching step.
proc scan_replace_flops {} {
  set block [scan_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set counts [dict create ctl 0 noc 0 none 0]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]_ASAP7_75t_[A-Z]+)$} $master_name -> suffix]} continue
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    dict incr counts $domain
    if {$domain eq "none"} continue

    set scan_master [$db findMaster SDFH$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
    odb::dbStringProperty_create $scan_inst scan_domain $domain
  }
  global_connect
  puts "scan: replaced [dict get $counts ctl] ctl and [dict get $counts noc] noc flops,\
        left [dict get $counts none] flops outside the scanned domains"
}

# ----------------------------------------------------------------------------
# Chain stitching, after a first global placement
# ----------------------------------------------------------------------------
proc scan_domain_of {inst} {
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property eq "NULL"} { return "" }
  return [$property getValue]
}

# A synchroniser's first stage takes its D from a register of another domain,
# through buffers or inverters at most.
proc is_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    if {[regexp {^(DFF|SDF|ASYNC)} [[$source getMaster] getName]]} {
      return [expr {[scan_domain_of $source] ne [scan_domain_of $inst]}]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$source getMaster] getName]]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Chains per domain in proportion to the flops, so that the longest chain is
# as short as it can be.
proc split_chains {ctl_count noc_count total} {
  set best {}
  for {set noc 1} {$noc < $total} {incr noc} {
    set ctl [expr {$total - $noc}]
    set longest [expr {max(($ctl_count + $ctl - 1) / $ctl, ($noc_count + $noc - 1) / $noc)}]
    if {$best eq "" || $longest < [lindex $best 0]} { set best [list $longest $ctl $noc] }
  }
  return [lrange $best 1 2]
}

# Flops are cut into vertical strips of equal count, one strip a chain, and
# each strip is walked as a snake over bands of rows.
proc order_chains {flops chains} {
  set dbu [[scan_block] getDbUnitsPerMicron]
  set band [expr {5 * $dbu}]
  set located [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set by_x [lsort -integer -index 1 $located]
  set count [llength $by_x]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set strip {}
    foreach entry [lrange $by_x $first $last] {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend strip [list $inst $row $key]
    }
    set strip [lsort -integer -index 2 $strip]
    set strip [lsort -integer -index 1 $strip]
    lappend ordered [lmap entry $strip { lindex $entry 0 }]
  }
  return $ordered
}

proc connect_output {port net} {
  set block [scan_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $port_net
    $bterm disconnect
    $bterm connect $net
  }
  # The tie cell that held the port low is removed once it drives nothing.
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old
  }
}

proc scan_stitch_chains {} {
  global scan_chain_count
  set block [scan_block]
  set flops [dict create ctl {} noc {}]
  foreach inst [$block getInsts] {
    set domain [scan_domain_of $inst]
    if {$domain ne ""} { dict lappend flops $domain $inst }
  }
  lassign [split_chains [llength [dict get $flops ctl]] [llength [dict get $flops noc]] $scan_chain_count] ctl_chains noc_chains
  set chains [concat [order_chains [dict get $flops ctl] $ctl_chains] [order_chains [dict get $flops noc] $noc_chains]]

  set index 0
  foreach chain $chains {
    # Never end a chain on a synchroniser's first stage: the last such flop
    # trades places with the nearest ordinary flop before it.
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
      if {![is_first_stage [lindex $chain $k]]} break
    }
    if {$k < [llength $chain] - 1} {
      set tail [lindex $chain $k]
      set chain [lreplace $chain $k $k]
      lappend chain $tail
    }

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_output "scan_out\[$index\]" $previous
    puts [format "scan: chain %2d, %s, %d flops, ends on %s" $index [scan_domain_of [lindex $chain 0]] [llength $chain] [[lindex $chain end] getName]]
    incr index
  }
}
