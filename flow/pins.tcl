# ============================================================================
# pins.tcl : port placement by group and edge
# ============================================================================

set vertical_pin_layer   M5
set horizontal_pin_layer M4
set pin_track            0.048
set pin_length           0.2

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
  }
  return [lsort -dictionary $found]
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Spreads ports evenly between two positions along one edge, on tracks.
proc spread_pins {ports begin end edge} {
  global vertical_pin_layer horizontal_pin_layer pin_track pin_length width height
  set count [llength $ports]
  if {$count == 0} return
  set step [expr {($end - $begin) / $count}]
  if {$step < 2 * $pin_track} {
    error "pins.tcl: $count ports do not fit between $begin and $end on the $edge edge"
  }
  set position [expr {$begin + $step / 2}]
  foreach port $ports {
    set snapped [expr {round($position / $pin_track) * $pin_track}]
    switch $edge {
      south { place_pin -pin_name $port -layer $vertical_pin_layer -location [list $snapped 0] \
                -pin_size [list 0.024 $pin_length] -force_to_die_boundary }
      north { place_pin -pin_name $port -layer $vertical_pin_layer -location [list $snapped $height] \
                -pin_size [list 0.024 $pin_length] -force_to_die_boundary }
      west  { place_pin -pin_name $port -layer $horizontal_pin_layer -location [list 0 $snapped] \
                -pin_size [list $pin_length 0.024] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# ----------------------------------------------------------------------------
# South edge: DFI
# ----------------------------------------------------------------------------
# Each DQ pin's read and write bits stand side by side, in bit order from the
# west, so that a codeword's read and write slices sit over the same cells.
set dfi_data {}
foreach read [bus dfi_rddata 288] write [bus dfi_wrdata 288] {
  lappend dfi_data $read $write
}
lappend dfi_data dfi_rddata_valid dfi_rddata_en dfi_wrdata_en

set dfi_command {}
foreach pattern {dfi_row_* dfi_col_* dfi_init_* dfi_frequency*} {
  lappend dfi_command {*}[ports_matching $pattern]
}

set south_end     [expr {$notch_x - 1.0}]
set clock_begin   [expr {$south_end - 3.0}]
set command_begin [expr {$clock_begin - [llength $dfi_command] * 0.3 - 1.0}]
spread_pins $dfi_data 1.0 $command_begin south
spread_pins $dfi_command $command_begin [expr {$clock_begin - 0.5}] south
spread_pins {hbm_b hbm_a} $clock_begin $south_end south

# ----------------------------------------------------------------------------
# North edge: NoC
# ----------------------------------------------------------------------------
# Request pins run in bit order from the west edge to the centre and response
# pins from the centre to the east edge, so that flit slice j lies over the
# macro pair that holds slices j and j+4 of the line. Headers sit toward the
# centre, where the NoC clock and reset stand.
set request_ports [concat [bus noc_req_data 256] [bus noc_req_be 32]]
foreach pattern {noc_req_addr* noc_req_id* noc_req_op* noc_req_last noc_req_valid noc_req_ready} {
  lappend request_ports {*}[ports_matching $pattern]
}
set response_ports {}
foreach pattern {noc_rsp_ready noc_rsp_valid noc_rsp_last noc_rsp_type* noc_rsp_id* noc_rsp_addr*} {
  lappend response_ports {*}[ports_matching $pattern]
}
lappend response_ports {*}[bus noc_rsp_data 256]

set centre [expr {$width / 2}]
spread_pins $request_ports 1.0 [expr {$centre - 1.5}] north
spread_pins {noc_clk noc_rst_n} [expr {$centre - 1.5}] [expr {$centre + 1.5}] north
spread_pins $response_ports [expr {$centre + 1.5}] [expr {$width - 1.0}] north

# ----------------------------------------------------------------------------
# West edge: test and controller reset
# ----------------------------------------------------------------------------
set west_ports {ctl_rst_n scan_clk scan_en scan_mode}
lappend west_ports {*}[bus scan_in 16] {*}[bus scan_out 16]
spread_pins $west_ports $::env(SOUTH_BAND) [expr {$victim_y - 2.0}] west

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins.tcl: ports left without a place: [lrange $unplaced 0 9]"
}
