# ============================================================================
# cts.tcl : clock trees, port budgets and repair in every mode
# ============================================================================

source flow/libraries.tcl

set result_dir $::env(RESULT_DIR)
read_db $result_dir/placed.odb
define_mode_scenes
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock mux by the PHY clock pins
# ----------------------------------------------------------------------------
# Placement pulls the clock mux towards the middle of its sinks, and each PHY
# clock then crosses half the die before its leg gate. The mux, its legs and
# the leg reset synchronizers are moved next to the hbm_a and hbm_b pins, so
# that both legs stay short and alike and the tree starts from one trunk.
set dbu [$block getDbUnitsPerMicron]
set pin_x 0
set pin_y 0
foreach port {hbm_a hbm_b} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 4}]
  set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 4}]
}
set mux_y [expr {$pin_y + round($::env(CORE_MARGIN) * $dbu) + 2 * round(0.27 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_clock_mux\.|u_leg_[ab]_reset_sync\.)} [$inst getName]]} continue
  $inst setOrigin $pin_x $mux_y
  $inst setPlacementStatus PLACED
  incr moved
}

# The static selects of the ctl_clk test mux come from cells that placement
# put by the mux's first place: in run 16 an INVx1 drove A2 over 140 um and
# read 0.328 ns of slew at SS, and the mux is kept from repair below. Each
# select gets a buffer next to the mux here; the long net ahead of it has no
# kept cell on it and is left to repair.
set select_x [expr {$pin_x / double($dbu)}]
set select_y [expr {$mux_y / double($dbu)}]
foreach pin {A2 B2} {
  insert_buffer -load_pins [get_pins u_clock_mux.u_scan_mux/$pin] -buffer_cell $::env(TEST_SELECT_BUFFER) \
    -location [list $select_x $select_y] -buffer_name test_select -net_name test_select_net
}
detailed_placement
puts [format "clock mux: %d cells moved to %.1f %.1f um, select buffers ahead of u_clock_mux.u_scan_mux/A2 and B2" \
  $moved $select_x $select_y]

# ----------------------------------------------------------------------------
# Clock path cells
# ----------------------------------------------------------------------------
# The RTL instantiates the clock mux legs, the test clock muxes and the clock
# gates at their smallest size. They are given the drive of the tree and the
# low threshold before it is built, because the legs and the muxes lie in
# every path from the PHY pins and the insertion budget has no room for them.
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[string match {u_clock_mux.u_icg_?} $name]} {
    set new_master $::env(CTS_LEG_GATE)
  } elseif {$name eq "u_clock_mux.u_or"} {
    set new_master $::env(CTS_LEG_OR)
  } elseif {[string match {u_*clock_mux.u_scan_mux} $name]} {
    set new_master $::env(CTS_TEST_MUX)
  } elseif {[string match ICG* $master_name]} {
    set new_master $::env(CTS_CLOCK_GATE)
  } else {
    continue
  }
  $inst swapMaster [$db findMaster $new_master]
}

# The tree builder resized the two legs apart (ICGx2 and ICGx1 in runs 12
# and 14) and moved the ctl_clk test mux 60 um from the legs, so the legs,
# their OR and both test muxes are kept from every later step.
set mux_cells {u_clock_mux.u_icg_a u_clock_mux.u_icg_b u_clock_mux.u_or u_clock_mux.u_scan_mux u_noc_clock_mux.u_scan_mux}
foreach name $mux_cells {
  [$block findInst $name] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers, and the hold buffers at the macro inputs then multiply. The
# macro clock pins are taken off their root nets here and hung on the
# register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set root_driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set root_driver $other }
    }
    lappend macro_clocks [list $iterm $root_driver]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Clock wires are priced as the M5 that they are routed on, not as the
# platform's average signal wire.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Trunks, the clock nets that reach no register, go on the wide M6 and M7,
# which have about 60% of the resistance of M5, to keep the insertion delay
# from the PHY pins within its budget. Leaf nets keep to the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)

clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------
# The tree is walked from the root net down through buffers only, so that no
# macro lands behind a clock gate.
proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]]
}

proc ungated_tree {root_net} {
  set nets {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        incr registers
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
    if {$net ne $root_net} { lappend nets [list $net [expr {$registers > 0}]] }
  }
  return $nets
}

# A macro pin gets a buffer of its own beside it, driven from the branch net
# nearest to it, so that it sits at the level of the register leaves. A leaf
# net stretched out to a macro pin would clock it far later than the
# registers next to it. The north macro row lies nearest to few branches: in
# the release layout one level-5 buffer drove 7 leaf buffers and 11 macro
# buffers on 94 fF, and its leaves and macro pins were the latest shift sinks
# by 12 ps. A branch net therefore takes macro buffers only while it drives
# fewer than CTS_BRANCH_FANOUT cells.
proc branch_nets {tree} {
  foreach entry $tree {
    lassign $entry net is_leaf
    if {$is_leaf} { set leaf([$net getName]) 1 }
  }
  set branches {}
  foreach entry $tree {
    lassign $entry net is_leaf
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [info exists leaf([$output getName])]} {
        lappend branches $net
        break
      }
    }
  }
  return $branches
}

set macro_buffer [$db findMaster $::env(CTS_MACRO_BUFFER)]
set count 0
foreach entry $macro_clocks {
  lassign $entry iterm root_driver
  set root_net [$root_driver getNet]
  if {![info exists branches_of($root_net)]} {
    set branches_of($root_net) [branch_nets [ungated_tree $root_net]]
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach net $branches_of($root_net) {
    set loads [llength [lsearch -all -not [lmap other [$net getITerms] { $other isOutputSignal }] 1]]
    if {$loads >= $::env(CTS_BRANCH_FANOUT)} continue
    foreach other [$net getITerms] {
      if {[string match clkmacro_* [[$other getInst] getName]]} continue
      lassign [[$other getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts.tcl: no ungated branch with room below [[$root_driver getInst] getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # The buffer stands just outside the macro's halo on the pin's side.
  set macro_box [[$iterm getInst] getBBox]
  set offset [expr {round(($::env(MACRO_HALO) + 0.5) * $dbu)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $offset - [$macro_buffer getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $offset}]
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkmacro_$count]
  set output [odb::dbNet_create $block clkmacro_net_$count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setOrigin $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "macro clock %s/%s from %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr count
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# scan_clk branch to the noc_clk tree
# ----------------------------------------------------------------------------
# In shift, scan_clk reaches the noc_clk tree about 35 ps earlier than the
# ctl_clk tree, which is deeper (run 11: 291 to 345 ps against 319 to 388 ps
# at SS, a spread of 97 ps over both). Buffers ahead of the noc_clk test
# mux's scan input take that branch later; they carry no functional clock.
# Two of them made the noc_clk tree the later one by 24 ps at SS in release
# run 1.3c (73.7 ps over both trees); one gave 50.5 ps in run 23.
set noc_mux [$block findInst u_noc_clock_mux.u_scan_mux]
$noc_mux setDoNotTouch 0
set scan_input [get_pins u_noc_clock_mux.u_scan_mux/B1]
for {set index 0} {$index < $::env(SCAN_DELAY_BUFFERS)} {incr index} {
  set buffer [insert_buffer -load_pins $scan_input -buffer_cell $::env(SCAN_DELAY_BUFFER) \
    -buffer_name scan_delay -net_name scan_delay_net]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
}
$noc_mux setDoNotTouch 1
puts "scan_clk: $::env(SCAN_DELAY_BUFFERS) delay buffers ahead of u_noc_clock_mux.u_scan_mux/B1"

# ----------------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------------
source flow/scan.tcl
source flow/scan_order.tcl
scan_restitch_by_tree

# The SLVT cells serve the tree alone, so repair may not take them.
set_dont_use $::env(CLOCK_ONLY_CELLS)

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
# The constraints are read again with the tree in place, so that every port
# budget counts from the mean clock arrival at the port registers.
estimate_parasitics -placement
set ::clock_tree_built 1
foreach mode $::env(MODES) {
  read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
}

# ----------------------------------------------------------------------------
# Repair in every mode and corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# The tree builder picks each clock gate's threshold with its size, and gave
# the gate of the NoC response egress, whose enable comes from noc_rsp_ready
# through five gates, the LVT flavour in run 23a: 83 ps of setup time at SS
# against 63 ps, and 6 ps of slack after repair. A gate whose enable keeps
# less setup slack than CTS_GATE_SETUP_SLACK after repair takes the SLVT
# flavour of its own size, which has the same footprint, ahead of hold repair.
set gates_swapped {}
foreach inst [$block getInsts] {
  if {![regexp {^(ICG[^_]+_ASAP7_75t)_(R|L)$} [[$inst getMaster] getName] -> size]} continue
  set slack ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin lib_pin_name] eq "ENA"} { set slack [get_property $pin slack_max] }
  }
  if {$slack eq ""} { error "cts.tcl: clock gate [$inst getName] has no ENA pin" }
  if {$slack < $::env(CTS_GATE_SETUP_SLACK)} {
    $inst swapMaster [$db findMaster ${size}_SL]
    lappend gates_swapped [$inst getName]
  }
}
puts [format "clock gates: %d on enables under %s ps of setup slack take the SLVT flavour: %s" \
  [llength $gates_swapped] $::env(CTS_GATE_SETUP_SLACK) $gates_swapped]

unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach mode $::env(MODES) {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    puts "==== scene $scene"
    report_checks -scenes $scene -path_delay max -format slack_only
    report_checks -scenes $scene -path_delay min -format slack_only
    report_clock_latency -scenes $scene
    report_clock_skew -scenes $scene
    report_clock_skew -hold -scenes $scene
  }
}
foreach group {ctl_clk noc_clk} {
  report_checks -scenes [lindex $::env(MODES) 0]_slow -path_delay max -path_group $group -fields {slew cap fanout}
}
report_checks -path_delay min -fields {slew cap fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $result_dir/cts.odb
write_def $result_dir/cts.def
