# ============================================================================
# assert_slot_twice.sed : every burst hands back its response slot
# ============================================================================
s/^      rsp_slot_free_valid <= in_valid & ~uses_slot;$/      rsp_slot_free_valid <= in_valid;/
