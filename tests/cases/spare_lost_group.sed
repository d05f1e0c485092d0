# ============================================================================
# spare_lost_group.sed : one spare group taken out of a DEF
# ============================================================================
# Mid-core every site reaches two groups, so the group taken out is the one
# at the south-west corner (grid point c0r0), which alone reaches the
# corner's sites. Its tie net goes first, wiring and all, then its cells.
/^ *- spare_c0r0_low /{
  :wire
  /;[[:space:]]*$/!{
    N
    b wire
  }
  d
}
/^ *- spare_c0r0_[a-z]* [A-Za-z0-9_]* + \(PLACED\|FIXED\)/d
