# ============================================================================
# eco1_gates.tcl : gate change of ECO 1 on the routed database
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set form   $::env(ECO_FORM)
set added   {}
set removed {}
set touched {}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Register names carry the synthesized suffix, and brackets are escaped in
# the database, so registers are found by their plain names.
set register_of [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z_]+$} $name -> register]} {
    dict set register_of $register $inst
  }
}

proc register {name} {
  global register_of
  if {![dict exists $register_of $name]} { error "eco1: no register $name" }
  return [dict get $register_of $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc is_chain_cell {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Supply nets are never rerouted.
proc touch {net} {
  global touched
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} return
  dict set touched [$net getName] $net
}

proc add_cell {master_name name x y} {
  global block db added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco1: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $name
  return $inst
}

# A net never takes a cell's name, since both share the netlist's one name
# space.
proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
  touch $net
}

# Moves a load pin to another net.
proc move_load {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Scan inputs that a net reaches through buffers and inverters. Such a
# buffer can also drive logic.
proc scan_successors {net depth} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[is_chain_cell $inst] && $depth < 8} {
      lappend found {*}[scan_successors [output_net $inst] [expr {$depth + 1}]]
    }
  }
  return $found
}

# Centre of the load pins of a set, where a new driver goes.
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ----------------------------------------------------------------------------
# Uncorrectable flag of the unit
# ----------------------------------------------------------------------------
# The unit is uncorrectable when either half is. Synthesis already forms the
# inverse from the two flag registers with one AND gate, and an inverter of
# that gate's output gives the flag itself.
set flag0 [[[register u_read_path.unc0_q] findITerm QN] getNet]
set flag1 [[[register u_read_path.unc1_q] findITerm QN] getNet]
set correctable ""
foreach iterm [loads_of $flag0] {
  set inst [$iterm getInst]
  if {![string match AND2* [[$inst getMaster] getName]]} continue
  foreach other [loads_of $flag1] {
    if {[$other getInst] eq $inst} { set correctable [output_net $inst] }
  }
}
if {$correctable eq ""} { error "eco1: no gate joins the two uncorrectable flags" }

proc find_inverse {net depth} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} { return [output_net $inst] }
    if {[regexp {^(BUF|HB)} $master] && $depth < 3} {
      set found [find_inverse [output_net $inst] [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}
set uncorrectable [find_inverse $correctable 0]
if {$uncorrectable eq ""} {
  lassign [centre_of [loads_of $correctable]] x y
  set inverter [add_cell INVx1_ASAP7_75t_R eco1_unit_unc $x $y]
  set uncorrectable [add_net eco1_unit_unc_y]
  connect $inverter A $correctable
  connect $inverter Y $uncorrectable
}
puts "eco1: unit flag [$uncorrectable getName], its inverse [$correctable getName]"

# ----------------------------------------------------------------------------
# Raw check bits select on the flag
# ----------------------------------------------------------------------------
# s5_raw keeps the check bits as read. It now also waits for the flag, so a
# correctable unit in raw mode is re-encoded. The flag is a register output,
# and the late raw_mode net keeps its loads.
set raw_flop [register u_merge_path.s5_raw]
set raw_mode [[$raw_flop findITerm D] getNet]
set box [$raw_flop getBBox]
set gate [add_cell AND2x2_ASAP7_75t_R eco1_s5_raw_and [$box xMin] [$box yMin]]
set raw_next [add_net eco1_s5_raw_d]
connect $gate A $raw_mode
connect $gate B $uncorrectable
connect $gate Y $raw_next
move_load [$raw_flop findITerm D] $raw_next

# ----------------------------------------------------------------------------
# Raw payload leg
# ----------------------------------------------------------------------------
# Raw register of each payload bit and the corrected register that holds the
# same bit. Codewords 0 and 1 come from beat 0 (tag bits from meta_q), 2 and
# 3 from beat 1, whose bit 134 is a pad that no corrected register keeps.
proc corrected_register {beat bit} {
  set half [expr {$bit / 144}]
  set position [expr {$bit % 144}]
  if {$beat == 0} {
    if {$position < 122} { return "u_read_path.data0_q\[[expr {122 * $half + $position}]\]" }
    if {$position < 135} { return "u_read_path.meta_q\[[expr {13 * $half + $position - 122}]\]" }
  } else {
    if {$position < 134} { return "u_read_path.data1_q\[[expr {134 * $half + $position}]\]" }
    if {$position == 134} { return pad }
  }
  return check
}

set payload {}
set pads {}
foreach beat {0 1} {
  for {set bit 0} {$bit < 288} {incr bit} {
    set source [corrected_register $beat $bit]
    if {$source eq "check"} continue
    set raw [register "u_read_path.raw${beat}_q\[$bit\]"]
    if {$source eq "pad"} {
      lappend pads $raw
    } else {
      lappend payload $raw [register $source]
    }
  }
}
puts [format "eco1: %d payload bits, %d pad bits" [expr {[llength $payload] / 2}] [llength $pads]]

# The pad's raw leg is the pad as read only in an uncorrectable unit. The
# loads take the flop's QN, so the new leg is QN or the inverse flag.
foreach raw $pads {
  set read_net [[$raw findITerm QN] getNet]
  set successors [scan_successors $read_net 0]
  foreach iterm $successors { move_load $iterm $read_net }
  set loads {}
  foreach iterm [loads_of $read_net] {
    if {[lsearch -exact $successors $iterm] < 0} { lappend loads $iterm }
  }
  lassign [centre_of $loads] x y
  set name eco1_pad_[llength $added]
  set gate [add_cell OR2x2_ASAP7_75t_R $name $x $y]
  set leg [add_net ${name}_y]
  connect $gate A $read_net
  connect $gate B $correctable
  connect $gate Y $leg
  foreach iterm $loads { move_load $iterm $leg }
}

# Form a selects between the raw and the corrected register of each payload
# bit on the flag. Form b takes the corrected register alone, because the
# decoder flips no payload bit of an uncorrectable codeword, removes the raw
# register and joins its chain neighbours, so each chain loses the flop and
# one inversion. The chain successor is taken off any buffer that it shares
# with logic first.
foreach {raw corrected} $payload {
  set read_net  [[$raw findITerm QN] getNet]
  set fixed_net [[$corrected findITerm QN] getNet]
  set scan_net  [expr {$form eq "a" ? $read_net : [[$raw findITerm SI] getNet]}]
  set successors [scan_successors $read_net 0]
  if {[llength $successors] != 1} { error "eco1: [$raw getName] has [llength $successors] chain successors" }
  foreach iterm $successors { move_load $iterm $scan_net }

  set loads {}
  foreach iterm [loads_of $read_net] {
    if {[lsearch -exact $successors $iterm] < 0} { lappend loads $iterm }
  }
  if {[llength $loads] == 0} { error "eco1: [$raw getName] has no load outside the scan path" }
  if {$form eq "a"} {
    lassign [centre_of $loads] x y
    set name eco1_leg_[llength $added]
    set gate [add_cell AO22x1_ASAP7_75t_R $name $x $y]
    set leg [add_net ${name}_y]
    connect $gate A1 $uncorrectable
    connect $gate A2 $read_net
    connect $gate B1 $correctable
    connect $gate B2 $fixed_net
    connect $gate Y $leg
    foreach iterm $loads { move_load $iterm $leg }
    continue
  }

  foreach iterm $loads { move_load $iterm $fixed_net }
  foreach iterm [$raw getITerms] { touch [$iterm getNet] }
  lappend removed [$raw getName]
  odb::dbInst_destroy $raw
}

# Cells that the removal leaves without a load go too, net by net back from
# the removed inputs, so a buffer chain in front of one goes with it.
# Registers stay, since synthesis keeps every register of the RTL.
proc is_register_cell {inst} {
  return [regexp {^(DFF|SDF|ICG|DLL|DHL)} [[$inst getMaster] getName]]
}

set worklist [dict keys $touched]
while {[llength $worklist] > 0} {
  set net [$block findNet [lindex $worklist end]]
  set worklist [lrange $worklist 0 end-1]
  if {$net eq "NULL" || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [is_register_cell $driver] || [$driver isDoNotTouch]} continue
  if {[[$driver getMaster] getType] ne "CORE"} continue
  set loaded 0
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net && [llength [loads_of $other]] > 0} { set loaded 1 }
  }
  if {$loaded} continue
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$iterm isInputSignal]} {
      touch $other
      lappend worklist [$other getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { dict unset touched $name; continue }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Chains as stitched now
# ----------------------------------------------------------------------------
# The same lines as the stitching step's, for the scan shift check.
proc next_flops {net} {
  set flops {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[is_chain_cell $inst]} {
      lappend flops {*}[next_flops [output_net $inst]]
    }
  }
  return $flops
}

for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {1} {
    set next [next_flops $net]
    if {[llength $next] != 1} break
    lappend chain [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  puts [format "scan: chain %2d, %s, %d flops, ends on %s" $index [scan_domain_of [lindex $chain 0]] \
    [llength $chain] [[lindex $chain end] getName]]
}

foreach name $removed { puts "eco1: removed $name" }
foreach name $added { puts "eco1: added $name" }
puts [format "eco1: form %s, %d cells added, %d removed, %d nets changed" $form \
  [llength $added] [llength $removed] [dict size $touched]]
