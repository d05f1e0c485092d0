# ============================================================================
# scan_shift_cut_chain.sed : ties one chain flop's scan input to scan_mode
# ============================================================================
/\\u_scheduler\.wb_entry\[1\]\[0\]\$_DFFE_PP_ /,/;/s/\.SI([^)]*)/.SI(scan_mode)/
