# ============================================================================
# assert_close_all.sed : refresh closes every bank under a pending write-back
# ============================================================================
s/^\(  assign service_prea = all_ok\) && no_write_pending\( && all_pre_ok && !all_closed\)$/\1\2/
