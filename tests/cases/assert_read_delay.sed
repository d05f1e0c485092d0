# ============================================================================
# assert_read_delay.sed : one more read path stage before the merge
# ============================================================================
s/^  logic              stage3;$/&\n  logic              stage3_late;/
s/^      stage3    <= 1'b0;$/&\n      stage3_late <= 1'b0;/
s/^      out_valid <= stage3;$/      stage3_late <= stage3;\n      out_valid <= stage3_late;/
