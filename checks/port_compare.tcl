# ============================================================================
# port_compare.tcl : timing models against the block's own port timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set folder  [lindex $argv 0]
set modes   [setting PORT_MODES]
set corners [setting PORT_CORNERS]
set run     [setting PORT_RUN]
set problems 0

proc problem {text} {
  incr ::problems
  puts "FAIL $text"
}

# ----------------------------------------------------------------------------
# Session tables
# ----------------------------------------------------------------------------
# value(SIDE,MODE,CORNER,PORT) holds {kind group clock late early};
# latency(SIDE,MODE,CORNER,CLOCK) holds {early late}.
array set value {}
array set latency {}
array set groups {}
foreach mode $modes {
  foreach corner $corners {
    foreach side {flat model} {
      set path $folder/$side.$mode.$corner.tsv
      if {![file exists $path]} {
        problem "$side $mode $corner: no table $path"
        continue
      }
      set handle [open $path]
      set lines [split [string trimright [read $handle] \n] \n]
      close $handle
      if {[lindex $lines end] ne "end"} {
        problem "$side $mode $corner: table $path is cut short"
        continue
      }
      foreach line $lines {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
          side - mode - corner - end {}
          input - output {
            lassign $fields kind port group clock late early
            set value($side,$mode,$corner,$port) [list $kind $group $clock $late $early]
            dict lappend groups($mode) $group $port
          }
          latency {
            lassign $fields - clock early late
            set latency($side,$mode,$corner,$clock) [list $early $late]
          }
          unlatched {}
          unconstrained {
            problem "$side $mode $corner: [lindex $fields 1] has no slack"
          }
          default {
            problem "$side $mode $corner: unread line '$line'"
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# One table per mode
# ----------------------------------------------------------------------------
# Inputs give the setup time before and the hold time after the clock edge at
# the clock pin, the larger the worse. Outputs give the latest and the
# earliest arrival after that edge. Each figure is the worst over the group's
# ports, and the last column is the largest difference of one port between
# model and block over both corners.
set titles {
  dfi_in   "DFI inputs"
  dfi_out  "DFI outputs"
  noc_in   "NoC inputs"
  noc_out  "NoC outputs"
  scan_in  "Scan inputs"
  scan_out "Scan outputs"
}
set figures {
  input  {{setup late max} {hold early max}}
  output {{"late out" late max} {"early out" early min}}
}

proc rule {widths} {
  join [lmap width $widths { string repeat = $width }] "  "
}

proc row {widths cells} {
  set text ""
  foreach width $widths cell $cells { append text [format "%-*s  " $width $cell] }
  string trimright $text
}

proc number {text} {
  if {$text eq ""} { return "" }
  format %.1f $text
}

set widths [list 18 9 {*}[lrepeat [expr {2 * [llength $corners]}] 8] 28]
array set corner_tag {slow SS fast FF}
foreach mode $modes {
  if {![info exists groups($mode)]} continue
  set head [list Ports Figure]
  foreach corner $corners { lappend head "$corner_tag($corner) block" "$corner_tag($corner) model" }
  lappend head "Largest port difference"
  puts ""
  puts "$mode, run $run, block and model in ps"
  puts ""
  puts [rule $widths]
  puts [row $widths $head]
  puts [rule $widths]

  dict for {group ports} $groups($mode) {
    set ports [lsort -unique $ports]
    set kind [lindex $value(flat,$mode,[lindex $corners 0],[lindex $ports 0]) 0]
    foreach figure [dict get $figures $kind] {
      lassign $figure label field pick
      set index [dict get {late 3 early 4} $field]
      set cells [list [expr {$label eq [lindex [dict get $figures $kind] 0 0] ? [dict get $titles $group] : ""}] $label]
      set largest 0.0
      set largest_port ""
      foreach corner $corners {
        foreach side {flat model} {
          set values {}
          foreach port $ports {
            if {![info exists value($side,$mode,$corner,$port)]} {
              problem "$side $mode $corner: no figure for $port"
              continue
            }
            lappend values [lindex $value($side,$mode,$corner,$port) $index]
          }
          lappend cells [expr {[llength $values] ? [number [tcl::mathfunc::$pick {*}$values]] : "none"}]
        }
        foreach port $ports {
          if {![info exists value(flat,$mode,$corner,$port)] || ![info exists value(model,$mode,$corner,$port)]} continue
          set apart [expr {[lindex $value(model,$mode,$corner,$port) $index] - [lindex $value(flat,$mode,$corner,$port) $index]}]
          if {abs($apart) > abs($largest)} {
            set largest $apart
            set largest_port "$port, $corner_tag($corner)"
          }
        }
      }
      lappend cells [format "%+.1f %s" $largest $largest_port]
      puts [row $widths $cells]
    }
  }

  set clocks {}
  foreach name [array names latency flat,$mode,*] { lappend clocks [lindex [split $name ,] 3] }
  foreach clock [lsort -unique $clocks] {
    foreach {label index} {"early" 0 "late" 1} {
      set cells [list [expr {$index ? "" : "Insertion $clock"}] $label]
      foreach corner $corners {
        foreach side {flat model} {
          set cells [concat $cells [expr {[info exists latency($side,$mode,$corner,$clock)] ? \
            [number [lindex $latency($side,$mode,$corner,$clock) $index]] : "none"}]]
        }
      }
      lappend cells ""
      puts [row $widths $cells]
    }
  }
  puts [rule $widths]
}

puts ""
if {$problems} {
  puts "port comparison: FAIL ($problems problems)"
  exit 1
}
puts "port comparison: done, [llength $modes] modes at [llength $corners] corners"
