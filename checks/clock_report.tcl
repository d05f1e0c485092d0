# ============================================================================
# clock_report.tcl : clock arrivals at every sink, one mode and corner
# ============================================================================
# Run in sta from the repository root. clock_verdict.tcl reads the table.

source checks/corner_libraries.tcl

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

foreach name {PLATFORM_DIR LAYOUT_VT MACROS SDC_DIR CLOCK_MODE CLOCK_CORNER CLOCK_NETLIST CLOCK_SPEF_DIR CLOCK_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode    $::env(CLOCK_MODE)
set corner  $::env(CLOCK_CORNER)
set macros  $::env(MACROS)
set started [clock seconds]

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# Sign-off extracts one RC set for ASAP7 and names each SPEF after the
# library corner.
array set corner_tag {slow SS fast FF typical TT}
if {![info exists corner_tag($corner)]} { fail "unknown corner $corner" }
set tag     $corner_tag($corner)
read_corner_libraries $tag

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
set spef $::env(CLOCK_SPEF_DIR)/$tag.spef
lassign [read_routed_netlist $::env(CLOCK_NETLIST) $spef] unannotated partial

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# The SDC is read before the clocks are propagated, so the port budgets are
# taken against the plain clocks. They bear on no clock arrival, and this
# saves two full timing updates per session.
set sdc $::env(SDC_DIR)/$mode.sdc
if {![file exists $sdc]} { fail "constraints $sdc are missing" }
if {[catch {source $sdc} message]} { fail "$sdc: $message" }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation

set written [file rootname $::env(CLOCK_TABLE)].sdc
write_sdc -no_timestamp $written
set masters {}
set handle [open $written]
foreach line [split [read $handle] \n] {
  if {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{?([^\]\}]+)\}?\]} $line -> generated master]} {
    lappend masters $generated $master
  }
}
close $handle

if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  puts "case $::env(CLOCK_CASE)"
  source $::env(CLOCK_CASE)
}

# ----------------------------------------------------------------------------
# Sinks and their active edges
# ----------------------------------------------------------------------------
# A sink is a register clock pin or a macro pin that clocks a check or an
# output. Clock gates are no sinks, since their outputs are clocks.
proc active_edges {pin} {
  set edges {}
  set vertex [lindex [$pin vertices] 0]
  set iterator [$vertex out_edge_iterator]
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {[$edge role] ni {"Reg Clk to Q" setup hold}} continue
    foreach arc [$edge timing_arcs] { lappend edges [$arc from_edge_name] }
  }
  $iterator finish
  lsort -unique $edges
}

# A spare register (named spare_*) whose clock pin is tied to a tie cell is
# no sink. Any other register with a tied clock stays a sink, and is then
# reported as reached by no clock.
proc tied_off {pin} {
  if {![string match spare_* [get_full_name [get_cells -of_objects $pin]]]} { return 0 }
  foreach net [get_nets -quiet -of_objects $pin] {
    if {$net eq "NULL"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
    }
  }
  return 0
}

set sinks {}
set tied {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[tied_off $pin]} {
    lappend tied [get_full_name $pin]
    continue
  }
  dict set sinks [get_full_name $pin] [list $pin register]
}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni $macros} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [active_edges $pin]]} { dict set sinks [get_full_name $pin] [list $pin macro] }
  }
}
if {![dict size $sinks]} { fail "no register or macro clock pin found" }

# ----------------------------------------------------------------------------
# DFI port registers
# ----------------------------------------------------------------------------
# Every DFI output comes straight from a register and every DFI input goes
# straight into one, so a port without a register is a fault of the netlist.
# Each register is marked with its group: read data, write data or command.
proc dfi_group {port_name} {
  if {[string match dfi_rddata* $port_name]} { return read }
  if {[string match dfi_wrdata* $port_name]} { return write }
  return command
}

set dfi {}
foreach port [get_ports dfi_*] {
  set found 0
  set group [dfi_group [get_full_name $port]]
  if {[get_property $port direction] eq "output"} {
    set pins [get_fanin -to $port -startpoints_only -flat]
  } else {
    set pins {}
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      if {![get_property $end is_port]} { lappend pins {*}[get_pins -of_objects [get_cells -of_objects $end]] }
    }
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} {
      dict set dfi $name $group
      incr found
    }
  }
  if {!$found} { fail "no DFI port register found for [get_full_name $port]" }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Early and late latency of the active edge at the pin, for each clock that
# reaches it. Source latency of a generated clock is part of the arrival.
proc latencies {pin transition} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set iterator [$vertex path_iterator $transition $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
      set edge_time [[sta::find_clock $name] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set time [expr {[$path arrival] - $edge_time}]
      if {[dict exists $found $name $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $name $side]]
      }
      dict set found $name $side $time
    }
    $iterator finish
  }
  return $found
}

sta::find_requireds

set table [open $::env(CLOCK_TABLE).new w]
puts $table "mode\t$mode"
puts $table "corner\t$corner"
puts $table "netlist\t$::env(CLOCK_NETLIST)"
puts $table "spef\t$spef"
puts $table "unannotated\t[llength $unannotated]"
puts $table "partial\t$partial"
foreach name [lrange $unannotated 0 9] { puts $table "unannotated_driver\t$name" }
foreach {generated master} $masters { puts $table "master\t$generated\t$master" }
foreach name $tied { puts $table "tied\t$name" }

set unclocked 0
dict for {name entry} $sinks {
  lassign $entry pin kind
  set edges [active_edges $pin]
  if {[llength $edges] != 1} { fail "$name has no single active edge ($edges)" }
  set found [latencies $pin $edges]
  if {![dict size $found]} {
    incr unclocked
    puts $table "unclocked\t$name\t$kind"
    continue
  }
  set at_dfi [expr {[dict exists $dfi $name] ? [dict get $dfi $name] : 0}]
  dict for {clock sides} $found {
    if {![dict exists $sides min] || ![dict exists $sides max]} { fail "$name has no early or late arrival of $clock" }
    puts $table "sink\t$name\t$kind\t$clock\t[ps [dict get $sides min]]\t[ps [dict get $sides max]]\t$at_dfi"
  }
}
puts $table "end"
close $table
file rename -force $::env(CLOCK_TABLE).new $::env(CLOCK_TABLE)

puts "$mode $corner: [dict size $sinks] sinks, [dict size $dfi] DFI port registers,\
  $unclocked without a clock, [llength $unannotated] unannotated loaded drivers,\
  [expr {[clock seconds] - $started}] s"
