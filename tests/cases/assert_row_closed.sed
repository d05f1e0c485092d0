# ============================================================================
# assert_row_closed.sed : row commands ignore a pending write-back
# ============================================================================
s/^\(    assign row_elig\[b\] = row_valid\[b\] && !row_recent\[b\]\) && !write_pending\[b\]$/\1/
