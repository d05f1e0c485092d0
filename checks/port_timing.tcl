# ============================================================================
# port_timing.tcl : port timing of the block or its model
# ============================================================================

source checks/corner_libraries.tcl

proc ps {value} {
  format %.2f [expr {$value * 1e12}]
}

foreach name {PLATFORM_DIR LAYOUT_VT MACROS SDC_DIR PORT_SIDE PORT_MODE PORT_CORNER PORT_NETLIST PORT_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set side    $::env(PORT_SIDE)
set mode    $::env(PORT_MODE)
set corner  $::env(PORT_CORNER)
set design  hbm_dcc
set started [clock seconds]

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
array set corner_tag {slow SS fast FF}
if {![info exists corner_tag($corner)]} { fail "unknown corner $corner" }
set tag     $corner_tag($corner)

if {$side eq "flat"} {
  read_corner_libraries $tag
} elseif {$side eq "model"} {
  # The port drivers come from the kit's buffer library.
  suppress_msg 1212
  read_cell_library INVBUF R $tag
  if {![info exists ::env(PORT_MODEL)] || ![file exists $::env(PORT_MODEL)]} { fail "no timing model given" }
  read_liberty $::env(PORT_MODEL)
} else {
  fail "PORT_SIDE is flat or model, not $side"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The model is timed as the one cell of a top level with the block's ports,
# which are read off the hand-off netlist's declarations.
if {![file exists $::env(PORT_NETLIST)]} { fail "netlist $::env(PORT_NETLIST) is missing" }
if {$side eq "flat"} {
  read_verilog $::env(PORT_NETLIST)
  set top $design
} else {
  set declarations {}
  set connections {}
  set channel [open $::env(PORT_NETLIST)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    } elseif {[regexp {^\s*(wire|[A-Za-z0-9_]+_ASAP7|endmodule)} $line]} {
      break
    }
  }
  close $channel
  if {![llength $declarations]} { fail "no port declarations in $::env(PORT_NETLIST)" }
  set top ${design}_top
  set wrapper [file rootname $::env(PORT_TABLE)]_top.v
  set channel [open $wrapper w]
  puts $channel "module $top ([join [lmap entry $connections { string range [lindex [split $entry (] 0] 1 end }] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
}
if {[catch {link_design $top} message]} { fail "$top does not link: $message" }

# ----------------------------------------------------------------------------
# Clocks of the mode
# ----------------------------------------------------------------------------
# The mode file's settings are read without sourcing it, since its crossing
# bounds would also cover a port path timed from a PHY pin.
set sdc $::env(SDC_DIR)/$mode.sdc
if {![file exists $sdc]} { fail "constraints $sdc are missing" }
set settings {}
set channel [open $sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set\s+(ctl_master|ctl_period|stopped_leg)\s+(\S+)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

set periods {hbm_a 1250 hbm_b 1666.7 noc_clk 1000 scan_clk 10000}
if {[dict exists $settings ctl_master]} {
  set clocks {hbm_a hbm_b noc_clk}
  set ctl_port [dict get $settings ctl_master]
  set test_mode 0
} elseif {[regexp {create_clock -name scan_clk} [exec cat $sdc]]} {
  set clocks {scan_clk hbm_a hbm_b}
  set ctl_port scan_clk
  set test_mode 1
} else {
  fail "$sdc is neither a functional nor the scan mode"
}
foreach clock $clocks {
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
}

if {$side eq "flat"} {
  if {!$test_mode} {
    create_generated_clock -name ctl_clk -source [get_ports $ctl_port] -master_clock $ctl_port \
      -divide_by 1 -combinational [get_pins u_clock_mux.u_scan_mux/Y]
    set_case_analysis 0 [get_pins u_clock_mux.[dict get $settings stopped_leg]/ENA]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports {scan_in[*]}]
  }
  set_case_analysis $test_mode [get_ports scan_mode]
  source constraints/derates.sdc
} else {
  # The model's delay arcs carry no derate and its checks already carry the
  # block's own, so the top applies only the derates that hold for every
  # cell, and to delays only.
  set channel [open constraints/derates.sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_timing_derate\s} $line] && ![regexp {\[} $line]} { eval $line }
  }
  close $channel
}
source constraints/ports.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Ports against the clock at its pin
# ----------------------------------------------------------------------------
# Every budget is zero and there is no uncertainty, so the setup slack of an
# input is the period less its setup time at the pin, and its hold slack the
# hold time with the sign changed. An output's late arrival is the period
# less its setup slack, and its early arrival its hold slack. Slack is read
# in the libraries' unit, ps.
if {$test_mode} {
  set groups [list dfi_in $dfi_inputs dfi_out $dfi_outputs noc_in $noc_inputs noc_out $noc_outputs \
                   scan_in [get_ports {scan_in[*] scan_en}] scan_out $scan_outputs]
  set group_clock {dfi_in scan_clk dfi_out scan_clk noc_in scan_clk noc_out scan_clk scan_in scan_clk scan_out scan_clk}
} else {
  set groups [list dfi_in $dfi_inputs dfi_out $dfi_outputs noc_in $noc_inputs noc_out $noc_outputs]
  set group_clock [list dfi_in $ctl_port dfi_out $ctl_port noc_in noc_clk noc_out noc_clk]
}
foreach {group ports} $groups {
  set clock [dict get $group_clock $group]
  if {[string match *_in $group]} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}

# The parasitics are read after the loads, which a later set_load would
# leave timed wrongly.
if {$side eq "flat"} {
  if {![info exists ::env(PORT_SPEF)] || ![file exists $::env(PORT_SPEF)]} { fail "no parasitics given" }
  if {[catch {read_spef $::env(PORT_SPEF)} message]} { fail "$::env(PORT_SPEF): $message" }
}

set table [open $::env(PORT_TABLE).new w]
puts $table "side\t$side"
puts $table "mode\t$mode"
puts $table "corner\t$corner"
set unconstrained 0
foreach {group ports} $groups {
  set clock [dict get $group_clock $group]
  set period [dict get $periods $clock]
  foreach port $ports {
    set name [get_full_name $port]
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      incr unconstrained
      puts $table "unconstrained\t$name\t$group"
      continue
    }
    if {[string match *_in $group]} {
      puts $table [format "input\t%s\t%s\t%s\t%.2f\t%.2f" $name $group $clock [expr {$period - $late}] [expr {-$early}]]
    } else {
      puts $table [format "output\t%s\t%s\t%s\t%.2f\t%.2f" $name $group $clock [expr {$period - $late}] $early]
    }
  }
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# For each clock pin, the earliest and the latest arrival of the active edge
# at any register or macro that it clocks, ctl_clk counted from its master.
# The model's figure is the arrival at its clock pin plus the clock tree path
# that its Liberty gives.
if {$side eq "model"} {
  foreach clock $clocks {
    # with_output_to_variable runs its body in a scope of its own, where the
    # loop variable is unknown, and hides the error.
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -clock [get_clocks $clock] -digits 3
    set text [sta::redirect_string_end]
    set rising 0
    set latency {}
    foreach line [split $text \n] {
      if {[string match "rise -> rise*" [string trim $line]]} { set rising 1 }
      if {$rising && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
        set latency [list $early $late]
        break
      }
    }
    if {![llength $latency]} {
      puts $table "unlatched\t$clock"
      continue
    }
    puts $table "latency\t$clock\t[join $latency \t]"
  }
} else {
  proc active_edges {pin} {
    set edges {}
    set iterator [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      if {[$edge role] ni {"Reg Clk to Q" setup hold}} continue
      foreach arc [$edge timing_arcs] { lappend edges [$arc from_edge_name] }
    }
    $iterator finish
    lsort -unique $edges
  }

  set sinks [all_registers -edge_triggered -clock_pins]
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $::env(MACROS)} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [active_edges $pin]]} { lappend sinks $pin }
    }
  }
  set found {}
  foreach pin $sinks {
    set edges [active_edges $pin]
    if {[llength $edges] != 1} continue
    set vertex [lindex [$pin vertices] 0]
    foreach extreme {min max} {
      set paths [$vertex path_iterator $edges $extreme]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        if {$clock eq "ctl_clk"} { set clock $ctl_port }
        if {[dict exists $found $clock $extreme]} {
          set time [tcl::mathfunc::$extreme $time [dict get $found $clock $extreme]]
        }
        dict set found $clock $extreme $time
      }
      $paths finish
    }
  }
  foreach clock $clocks {
    if {![dict exists $found $clock min] || ![dict exists $found $clock max]} {
      puts $table "unlatched\t$clock"
      continue
    }
    puts $table "latency\t$clock\t[ps [dict get $found $clock min]]\t[ps [dict get $found $clock max]]"
  }
}

puts $table "end"
close $table
file rename -force $::env(PORT_TABLE).new $::env(PORT_TABLE)
puts "$side $mode $corner: $unconstrained ports without a slack, [expr {[clock seconds] - $started}] s"
