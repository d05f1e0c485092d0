# ============================================================================
# write_sdf.tcl : cell and wire delays of one corner for simulation
# ============================================================================
# Run in sta from the repository root.

foreach name {SDF_CORNER SDF_NETLIST SDF_SPEF SDF_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set corner  $::env(SDF_CORNER)
set netlist $::env(SDF_NETLIST)
set spef    $::env(SDF_SPEF)
source checks/rate_switch/libraries.tcl

# The ports get their drivers and loads only. No clock, case or derate is
# set, so no arc is left out of the file and the delays are nominal.
source $::env(SDC_DIR)/ports.sdc

file mkdir [file dirname $::env(SDF_FILE)]
write_sdf -no_timestamp -digits 4 $::env(SDF_FILE)
puts "sdf: $::env(SDF_FILE) for corner $corner from $netlist and $spef"
