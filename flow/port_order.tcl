# ============================================================================
# port_order.tcl : RTL port order for the hand-off views
# ============================================================================

# ----------------------------------------------------------------------------
# Port list of the RTL
# ----------------------------------------------------------------------------
# Returns {name direction step} for each port, where step is -1 for a range
# written [N:0], 1 for [0:N] and 0 for a scalar.
proc rtl_ports {path top} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text

  if {![regexp -indices "\\mmodule\\s+$top\\M" $text found]} {
    error "$path has no module $top"
  }
  set at [expr {[lindex $found 1] + 1}]
  regexp -start $at -indices {\A\s*(import\s+[^;]+;\s*)*} $text skipped
  set at [expr {[lindex $skipped 1] + 1}]
  if {[regexp -start $at {\A\s*#} $text]} {
    set at [closing_paren $text [string first "(" $text $at]]
  }
  set open [string first "(" $text $at]
  set close [closing_paren $text $open]
  set body [string range $text [expr {$open + 1}] [expr {$close - 2}]]

  set ports {}
  set direction ""
  foreach entry [split $body ","] {
    set entry [string trim $entry]
    if {$entry eq ""} continue
    regexp {^(input|output|inout)\M} $entry -> direction
    if {![regexp {([A-Za-z_][A-Za-z0-9_$]*)\s*$} $entry -> name]} {
      error "$path: no port name in '$entry'"
    }
    set step 0
    if {[regexp {\[([^\]:]+):([^\]]+)\]\s*[A-Za-z_][A-Za-z0-9_$]*\s*$} $entry -> left right]} {
      set left [string trim $left]
      set right [string trim $right]
      if {[string is integer -strict $left] && [string is integer -strict $right]} {
        set step [expr {$left >= $right ? -1 : 1}]
      } elseif {$right eq "0"} {
        set step -1
      } elseif {$left eq "0"} {
        set step 1
      } else {
        error "$path: the bit order of $name can't be told from \[$left:$right\]"
      }
    }
    lappend ports [list $name $direction $step]
  }
  if {![llength $ports]} { error "$path: no ports found for $top" }
  return $ports
}

# Index just past the parenthesis that closes the one at open.
proc closing_paren {text open} {
  set depth 0
  for {set i $open} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "(" { incr depth }
      ")" { if {[incr depth -1] == 0} { return [expr {$i + 1}] } }
    }
  }
  error "unbalanced parentheses from index $open"
}

# The tool writes scalars first and then buses, each sorted by name. Pins are
# sorted back by their port's place in the RTL list, and the bits of a bus
# from the left index of its range to the right one. A name that is not in
# the RTL gets an empty key.
proc pin_key {name ports} {
  set bit 0
  set base $name
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  set position 0
  foreach port $ports {
    lassign $port port_name direction step
    if {$port_name eq $base} {
      return [list $position [expr {$step < 0 ? -$bit : $bit}]]
    }
    incr position
  }
  return {}
}

proc sort_by_key {items} {
  lsort -integer -index 0 [lsort -integer -index 1 $items]
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  return $lines
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  close $channel
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# Supply pins are not in the RTL and follow the signal pins.
proc order_lef_pins {path ports} {
  set head {}
  set tail {}
  set pins {}
  set current {}
  set name ""
  foreach line [read_lines $path] {
    if {$name ne ""} {
      lappend current $line
      if {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $name} {
        lappend pins [list $name $current]
        set name ""
      }
    } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      if {[llength $tail]} { error "$path: pin $name after the pins' end" }
      set current [list $line]
    } elseif {![llength $pins]} {
      lappend head $line
    } elseif {[llength $tail] || [string trim $line] ne ""} {
      lappend tail $line
    }
  }
  if {$name ne ""} { error "$path: pin $name has no END" }

  set signal {}
  set supply {}
  foreach pin $pins {
    lassign $pin pin_name pin_lines
    set key [pin_key $pin_name $ports]
    if {[llength $key]} {
      lappend signal [list {*}$key $pin_lines]
    } elseif {[lsearch -regexp $pin_lines {^\s*USE\s+(POWER|GROUND)\s*;}] >= 0} {
      lappend supply $pin_lines
    } else {
      error "$path: pin $pin_name is neither an RTL port nor a supply"
    }
  }
  set lines $head
  foreach pin [sort_by_key $signal] { lappend lines {*}[lindex $pin 2] }
  foreach pin_lines $supply { lappend lines {*}$pin_lines }
  write_lines $path [concat $lines $tail]
}

# ----------------------------------------------------------------------------
# Liberty timing model
# ----------------------------------------------------------------------------
# Braces inside quoted strings and comments are not counted, so a group ends
# where its own closing brace is.
proc brace_change {line} {
  regsub -all {"[^"]*"} $line "" line
  regsub -all {/\*.*?\*/} $line "" line
  expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}
}

# Sorts the pin and bus groups that are direct children of the group whose
# body is lines, the bits inside each bus as well.
proc order_groups {lines ports where} {
  set head {}
  set groups {}
  set tail {}
  set depth 0
  set current {}
  set key {}
  foreach line $lines {
    if {$depth == 0} {
      if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{} $line -> kind name]} {
        if {[llength $tail]} { error "$where: group $name after other content" }
        set key [pin_key $name $ports]
        if {![llength $key]} { error "$where: $kind $name is not an RTL port" }
        set current [list $line]
        set depth [brace_change $line]
        set group_kind $kind
        continue
      }
      if {[regexp {^\s*(pin|bus)\s*\(} $line]} { error "$where: can't read '$line'" }
      if {![llength $groups]} {
        lappend head $line
      } elseif {[string trim $line] ne ""} {
        lappend tail $line
      }
      continue
    }
    lappend current $line
    incr depth [brace_change $line]
    if {$depth == 0} {
      if {$group_kind eq "bus"} {
        set inner [order_groups [lrange $current 1 end-1] $ports "$where bus"]
        set current [concat [list [lindex $current 0]] $inner [list [lindex $current end]]]
      }
      lappend groups [list {*}$key $current]
    }
  }
  if {$depth != 0} { error "$where: unbalanced braces" }
  set sorted $head
  foreach group [sort_by_key $groups] { lappend sorted {*}[lindex $group 2] }
  concat $sorted $tail
}

proc order_liberty_pins {path ports top} {
  set lines [read_lines $path]
  set start [lsearch -regexp $lines "^\\s*cell\\s*\\(\\s*\"?$top\"?\\s*\\)"]
  if {$start < 0} { error "$path has no cell $top" }
  set depth 0
  for {set end $start} {$end < [llength $lines]} {incr end} {
    incr depth [brace_change [lindex $lines $end]]
    if {$depth == 0} break
  }
  if {$depth != 0} { error "$path: cell $top is not closed" }
  set body [order_groups [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] $ports $path]
  write_lines $path [concat [lrange $lines 0 $start] $body [lrange $lines $end end]]
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
proc order_netlist_ports {path ports top} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -indices "\\mmodule\\s+$top\\s*\\(\[^;\]*\\)\\s*;" $text found]} {
    error "$path has no port list for $top"
  }
  set header [string range $text {*}$found]
  regexp {\(([^;]*)\)\s*;$} $header -> listed
  set written [lsort [lmap name [split $listed ","] { string trim $name }]]
  set names [lmap port $ports { lindex $port 0 }]
  if {$written ne [lsort $names]} {
    error "$path: the ports of $top differ from the RTL's"
  }
  set header "module $top ([join $names ",\n    "]);"
  set channel [open $path w]
  puts -nonewline $channel [string replace $text {*}$found $header]
  close $channel
}
