# ============================================================================
# assert_merge_gap.sed : read record valid for two cycles
# ============================================================================
s/^      out_valid <= stage3;$/      out_valid <= stage3 | stage2;/
