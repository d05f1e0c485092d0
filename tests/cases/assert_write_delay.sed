# ============================================================================
# assert_write_delay.sed : response RAM write one cycle late
# ============================================================================
s/^  logic rsram_clk;$/&\n  logic rsram_late;/
s/^      rsram_wen <= 1'b0;$/&\n      rsram_late <= 1'b0;/
s/^      rsram_wen <= rsram_load;$/      rsram_late <= rsram_load;\n      rsram_wen <= rsram_late;/
