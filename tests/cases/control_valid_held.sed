# ============================================================================
# control_valid_held.sed : CONTROL request held after its acknowledgement
# ============================================================================
# A hand-written mutant beside mutant 8 of the release 1.2 draw: the
# acknowledgement no longer clears u_req_decode.control_valid.
/end else if (cfg_ack) begin/,/end/s/^      control_valid <= 1'b0;/      \/\/ control_valid kept/
