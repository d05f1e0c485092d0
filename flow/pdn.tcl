# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 straps
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# A write-data macro draws about 8.5 mA through the M6 straps over it, so
# M7 has a pair every 5.4 um to keep an M7 strap of each rail near.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4  -offset 1.0

# M8 and M9 are held to 2 um straps, and they take the current sideways from
# the bumps, so each is a close mesh of such straps. The M8 pitch is 50/8 um,
# so that every bump row (25, 75 and 125 um) falls on the middle of the gap
# between a VSS and a VDD strap, and the V8 arrays of both rails reach
# 0.44 um under each bump. At a 6 um pitch the VSS arrays ended at the edge
# of the north row's bumps, where the sign-off solver left the M9 strap
# unjoined to the feed point.
set core_y [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.125 -pitch 6.25 -offset [expr {4.6875 - $core_y}] \
  -starts_with GROUND

# The M9 pitch is 50 um over 7, so that the bump columns of the flip-chip
# field, 50 um apart for each rail with VDD from 12.5 um and VSS from 37.5 um
# east of the die's west edge, fall on the middle of a strap of their own
# rail (signoff/power_sources.tcl gives the same field).
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.5714 -pitch 7.1428 -offset [expr {12.5 - $core_x}] \
  -starts_with POWER

# The kit's deck wants wider spacing between cuts than pdngen's default arrays
# on V6 and V8, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# Macro supplies are M4 stripes under the macro's M1-M4 blockage, so M5 straps
# cross each macro and drop onto them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
