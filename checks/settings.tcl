# ============================================================================
# settings.tcl : required settings from the environment
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is not set"
    exit 1
  }
  return $::env($name)
}
