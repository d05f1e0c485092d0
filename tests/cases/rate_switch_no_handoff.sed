# ============================================================================
# rate_switch_no_handoff.sed : ctl_clk mux legs start before the other stops
# ============================================================================
s/^\(  assign want_a = (~sel_b | rst_a)\) & ~enable_b\[1\];/\1;/
s/^\(  assign want_b = sel_b & ~rst_b\) & ~enable_a\[1\];/\1;/
