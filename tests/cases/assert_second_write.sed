# ============================================================================
# assert_second_write.sed : resend copy loads beside every line write
# ============================================================================
s/^  assign copy_capture = rs_state == RS_CAPTURE;$/  assign copy_capture = (rs_state == RS_CAPTURE) | (in_valid \& uses_slot);/
