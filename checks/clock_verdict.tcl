# ============================================================================
# clock_verdict.tcl : clock skew, insertion and latency match
# ============================================================================
# tclsh checks/clock_verdict.tcl DIR, with the tables that clock_report.tcl
# wrote for every mode and corner in DIR.

source [file join [file dirname [info script]] settings.tcl]

set folder      [lindex $argv 0]
set modes       [setting CLOCK_MODES]
set corners     [setting CLOCK_CORNERS]
set domains     [setting CLOCK_DOMAINS]
set max_skew    [setting CLOCK_MAX_SKEW]
set skew_goals  [setting CLOCK_SKEW_GOALS]
set insertions  [setting CLOCK_INSERTION]
set max_match   [setting CLOCK_MAX_MATCH]
set sdc_files   [glob -nocomplain [setting SDC_DIR]/*.sdc]
set failures    0

proc judge {pass} {
  if {$pass} { return PASS }
  incr ::failures
  return FAIL
}

proc problem {text} {
  incr ::failures
  puts "FAIL $text"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# ----------------------------------------------------------------------------
# Session tables
# ----------------------------------------------------------------------------
# rows(MODE,CORNER,CLOCK) holds {pin kind early late at_dfi} for each sink
# that the clock reaches, in ps.
array set rows {}
array set master {}
array set read_ok {}
foreach mode $modes {
  foreach corner $corners {
    set key $mode,$corner
    set path $folder/$mode.$corner.tsv
    set read_ok($key) 0
    if {![file exists $path]} {
      problem "session $mode $corner: no table $path"
      continue
    }
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines end] ne "end"} {
      problem "session $mode $corner: table $path is cut short"
      continue
    }
    set unclocked {}
    foreach line $lines {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        mode - corner - netlist - spef - end {}
        unannotated {
          if {[lindex $fields 1] != 0} { problem "session $mode $corner: [lindex $fields 1] loaded drivers without parasitics" }
        }
        partial {
          if {[lindex $fields 1] != 0} { problem "session $mode $corner: [lindex $fields 1] drivers with partial parasitics" }
        }
        unannotated_driver {
          puts "      unannotated [lindex $fields 1]"
        }
        master {
          set master($key,[lindex $fields 1]) [lindex $fields 2]
        }
        unclocked {
          lappend unclocked [lindex $fields 1]
        }
        tied {
          incr tied($key)
        }
        sink {
          lassign [lrange $fields 1 end] pin kind clock early late at_dfi
          lappend rows($key,$clock) [list $pin $kind $early $late $at_dfi]
        }
        default {
          problem "session $mode $corner: unread line '$line'"
        }
      }
    }
    if {[llength $unclocked]} {
      problem "session $mode $corner: [llength $unclocked] register or macro clock pins reached by no clock, first [lindex $unclocked 0]"
    }
    if {[info exists tied($key)]} {
      puts "session $mode $corner: $tied($key) register clock pins tied off (spare cells), not counted as sinks"
    }
    set read_ok($key) 1
  }
}

# ----------------------------------------------------------------------------
# Skew in each domain
# ----------------------------------------------------------------------------
# Skew is the spread of one kind of arrival over the domain's registers and
# macros, late and early taken apart, so the 5% derate on the shared path
# from the pin through the mux does not count as skew. The range from the
# earliest to the latest arrival is printed beside it for reference.
set main [lindex $modes 0]
foreach corner $corners {
  set tree_of($corner) {}
  foreach name [array names rows $main,$corner,*] {
    set tree [lindex [split $name ,] 2]
    foreach row $rows($name) { dict set tree_of($corner) [lindex $row 0] $tree }
  }
}

set rule [string repeat - 112]
puts ""
puts [format "%-10s %-10s %-6s %-13s %6s %9s %9s %9s %7s  %s" item mode corner clock sinks "min ps" "max ps" "value" limit result]
puts $rule

foreach {mode clocks} $domains {
  if {$mode ni $modes} continue
  foreach corner $corners {
    if {!$read_ok($mode,$corner)} continue
    foreach clock $clocks {
      if {![info exists rows($mode,$corner,$clock)]} {
        problem "skew $mode $corner: $clock reaches no register"
        continue
      }
      set early {}
      set late {}
      set register_late {}
      foreach row $rows($mode,$corner,$clock) {
        lassign $row pin kind at_early at_late
        lappend early $at_early
        lappend late $at_late
        if {$kind eq "register"} { lappend register_late $at_late }
      }
      set skew [expr {max([spread $late], [spread $early])}]

      # A clock that serves several trees in one mode (scan_clk in shift) is
      # judged over all its sinks, since shift also times capture paths
      # between the trees. Each tree's own spread is shown below it.
      set trees {}
      foreach row $rows($mode,$corner,$clock) {
        set pin [lindex $row 0]
        if {[dict exists $tree_of($corner) $pin]} {
          dict lappend trees [dict get $tree_of($corner) $pin] [lrange $row 2 3]
        }
      }
      set per_tree [expr {[dict size $trees] > 1}]
      set verdict [judge [expr {$skew <= $max_skew}]]
      puts [format "%-10s %-10s %-6s %-13s %6d %9.1f %9.1f %9.1f %7s  %s" skew $mode $corner $clock [llength $late] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $skew $max_skew $verdict]
      if {[dict exists $skew_goals $clock]} {
        set goal [dict get $skew_goals $clock]
        puts [format "%-10s %-10s %-6s %-13s %6s %9s %9s %9.1f %7s  %s" "  goal" "" "" "" "" "" "" $skew $goal \
          [judge [expr {$skew <= $goal}]]]
      }
      puts [format "%-10s %-10s %-6s %-13s %6s %9.1f %9.1f %9.1f" "  range" "" "" "" "" \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
      if {[llength $register_late] && [llength $register_late] < [llength $late]} {
        puts [format "%-10s %-10s %-6s %-13s %6d %9.1f %9.1f %9.1f" "  flops" "" "" "" [llength $register_late] \
          [tcl::mathfunc::min {*}$register_late] [tcl::mathfunc::max {*}$register_late] [spread $register_late]]
      }
      if {$per_tree} {
        dict for {tree values} $trees {
          set tree_early [lmap value $values { lindex $value 0 }]
          set tree_late  [lmap value $values { lindex $value 1 }]
          set tree_skew  [expr {max([spread $tree_late], [spread $tree_early])}]
          puts [format "%-10s %-10s %-6s %-13s %6d %9.1f %9.1f %9.1f %7s  %s" "  tree" $mode $corner $tree [llength $values] \
            [tcl::mathfunc::min {*}$tree_late] [tcl::mathfunc::max {*}$tree_late] $tree_skew $max_skew info]
          puts [format "%-10s %-10s %-6s %-13s %6s %9.1f %9.1f %9.1f" "    range" "" "" "" "" \
            [tcl::mathfunc::min {*}$tree_early] [tcl::mathfunc::max {*}$tree_late] \
            [expr {[tcl::mathfunc::max {*}$tree_late] - [tcl::mathfunc::min {*}$tree_early]}]]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# The latest arrival at any register or macro of the clock, counted from the
# source pin. A generated clock is timed in each mode where that pin's clock
# is its master, through the mux.
puts $rule
foreach entry $insertions {
  lassign [split $entry :] source clock limit
  set measured 0
  foreach mode $modes {
    foreach corner $corners {
      if {!$read_ok($mode,$corner) || ![info exists rows($mode,$corner,$clock)]} continue
      if {$source ne $clock && (![info exists master($mode,$corner,$clock)] || $master($mode,$corner,$clock) ne $source)} continue
      set early [lmap row $rows($mode,$corner,$clock) { lindex $row 2 }]
      set late [lmap row $rows($mode,$corner,$clock) { lindex $row 3 }]
      set latest [tcl::mathfunc::max {*}$late]
      set label [expr {$source eq $clock ? $clock : "$source>$clock"}]
      puts [format "%-10s %-10s %-6s %-13s %6d %9.1f %9.1f %9.1f %7s  %s" insertion $mode $corner $label [llength $late] \
        [tcl::mathfunc::min {*}$early] $latest $latest $limit [judge [expr {$latest <= $limit}]]]
      incr measured
    }
  }
  if {!$measured} { problem "insertion: no session times $clock from $source" }
}

# ----------------------------------------------------------------------------
# Latency match at the DFI port registers
# ----------------------------------------------------------------------------
# Each functional mode runs ctl_clk from one PHY pin, so the latency from
# hbm_a is read in the mode whose ctl_clk has hbm_a as master and the one
# from hbm_b in the other, at the same corner. Every DFI port register is
# compared with itself, early against early and late against late, and the
# worst register is judged and named. Its gap bounds the gap of the means,
# which is printed beside it.
puts $rule
foreach corner $corners {
  set timed {}
  foreach source {hbm_a hbm_b} {
    foreach name [array names master *,$corner,ctl_clk] {
      if {$master($name) ne $source} continue
      set mode [lindex [split $name ,] 0]
      set at_dfi {}
      if {![info exists rows($mode,$corner,ctl_clk)]} { set rows($mode,$corner,ctl_clk) {} }
      foreach row $rows($mode,$corner,ctl_clk) {
        lassign $row pin kind early late dfi
        if {$dfi ne "0"} { dict set at_dfi $pin [list $early $late] }
      }
      if {![dict size $at_dfi]} {
        problem "match $mode $corner: no DFI port register on ctl_clk"
        continue
      }
      set early [mean [lmap times [dict values $at_dfi] { lindex $times 0 }]]
      set late [mean [lmap times [dict values $at_dfi] { lindex $times 1 }]]
      dict set timed $source [list $mode $at_dfi $early $late]
      puts [format "%-10s %-10s %-6s %-13s %6d %9.1f %9.1f" "dfi mean" $mode $corner $source [dict size $at_dfi] $early $late]
    }
  }
  if {[dict size $timed] != 2} {
    problem "match $corner: the latency from hbm_a and from hbm_b are not both timed"
    continue
  }
  lassign [dict get $timed hbm_a] mode_a registers_a early_a late_a
  lassign [dict get $timed hbm_b] mode_b registers_b early_b late_b
  set missing [lmap pin [lsort -unique [concat [dict keys $registers_a] [dict keys $registers_b]]] {
    if {[dict exists $registers_a $pin] && [dict exists $registers_b $pin]} continue
    set pin
  }]
  if {[llength $missing]} {
    problem "match $corner: [llength $missing] DFI port registers timed in one mode only, first [lindex $missing 0]"
    continue
  }
  set worst -1
  dict for {pin times_a} $registers_a {
    set times_b [dict get $registers_b $pin]
    set apart [expr {max(abs([lindex $times_a 0] - [lindex $times_b 0]), abs([lindex $times_a 1] - [lindex $times_b 1]))}]
    if {$apart > $worst} {
      set worst $apart
      set worst_pin $pin
    }
  }
  set means_apart [expr {max(abs($early_a - $early_b), abs($late_a - $late_b))}]
  puts [format "%-10s %-10s %-6s %-13s %6d %9s %9s %9.1f %7s  %s" match "both" $corner hbm_a/b [dict size $registers_a] \
    "" "" $worst $max_match [judge [expr {$worst <= $max_match}]]]
  lassign [dict get $registers_a $worst_pin] pin_early_a pin_late_a
  lassign [dict get $registers_b $worst_pin] pin_early_b pin_late_b
  puts [format "%-10s %s, %.2f ps" "  worst" $worst_pin $worst]
  puts [format "%-10s %-10s %-6s %-13s %6s %9.1f %9.1f" "" $mode_a $corner hbm_a "" $pin_early_a $pin_late_a]
  puts [format "%-10s %-10s %-6s %-13s %6s %9.1f %9.1f" "" $mode_b $corner hbm_b "" $pin_early_b $pin_late_b]
  puts [format "%-10s %-10s %-6s %-13s %6s %9s %9s %9.1f" "  means" "" $corner hbm_a/b "" "" "" $means_apart]
}

# ----------------------------------------------------------------------------
# DFI port register groups
# ----------------------------------------------------------------------------
# The PHY takes one DFI latency for read data, write data and commands, so
# the three groups' arrivals are shown side by side in each functional mode.
# The gap of the group means is reported, not judged.
puts $rule
foreach name [lsort [array names master *,ctl_clk]] {
  lassign [split $name ,] mode corner
  set groups {}
  foreach row $rows($mode,$corner,ctl_clk) {
    lassign $row pin kind early late dfi
    if {$dfi ne "0"} { dict lappend groups $dfi $late }
  }
  if {[dict size $groups] != 3} {
    problem "dfi groups $mode $corner: [lsort [dict keys $groups]] found, not read, write and command"
    continue
  }
  set means {}
  foreach group {read write command} {
    set values [dict get $groups $group]
    lappend means [mean $values]
    puts [format "%-10s %-10s %-6s %-13s %6d %9.1f %9.1f %9.1f" "dfi group" $mode $corner $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
  }
  puts [format "%-10s %-10s %-6s %-13s %6s %9s %9s %9.1f %7s  %s" "  means" $mode $corner "apart" "" "" "" [spread $means] "" info]
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
# Only a limit set in the SDC is measured. A limit found there fails the
# check until this script measures it.
puts $rule
set limited {}
if {![llength $sdc_files]} { problem "slew: no SDC found to read the clock-path limits from" }
foreach file $sdc_files {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} { lappend limited [file tail $file] }
  }
  close $handle
}
if {[llength $limited]} {
  problem "slew: [join [lsort -unique $limited] {, }] limit clock-path slew, which this check does not measure yet"
} else {
  puts "not checked: clock-path slew, since no SDC sets set_max_transition -clock_path"
}

puts "left to signoff: a built and propagated tree, clock-pin slew at typical (60 ps), Liberty and SDC slew limits,"
puts "  and port registers within the larger of 5% of the period and 30 ps of their mean arrival, in its clocks and"
puts "  electrical checks. Its skew and latency figures are held to no limit, so skew, insertion and the match are judged here."
puts ""

if {$failures} {
  puts "clock check: FAIL ($failures items)"
  exit 1
}
puts "clock check: PASS"
